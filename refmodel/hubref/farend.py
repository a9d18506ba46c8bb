# Links and far-end models

from . import constants as k
from .constants import HDR, DAT, TRM, TRIGGER, READOUT, SLOW
from . import packets as pk
from .lane import Transmitter


class Link:
    def __init__(self, sim, port, hub, recorder, detect_ns):
        self.sim = sim
        self.port = port
        self.hub = hub
        self.recorder = recorder
        self.detect_ns = detect_ns
        self.rejoin_ns = k.STARTUP_NS
        self.connected = True
        self.lane_ok = True
        self.listening = True
        self.hub_held = False
        self.detect = None
        self.pending_up = None
        self.session_started = False
        self.hung = False
        self.hang_timeouts_ns = k.HANG_TIMEOUTS_NS
        self.hold_until = 0
        self.garble_detect_ns = k.GARBLE_DETECT_MIN_NS
        self.garbles = []
        self.far_end = None
        self.cable_ns = 0
        self.far_tx = Transmitter(sim, port, "in%d" % port, self.to_hub, self.hub_block_end)
        self.hub_tx = Transmitter(sim, port, "out%d" % port, self.to_far, self.far_block_end)
        self.hub_tx.offered = self.hub_offered
        self.hub_tx.gave_up = self.stall_dropped

    # A cable delays both directions alike
    def set_cable(self, cable_ns):
        self.cable_ns = cable_ns
        self.far_tx.wire_ns = cable_ns
        self.hub_tx.wire_ns = cable_ns

    def to_hub(self, channel, ptype, payload):
        self.hub.receive(self.port, channel, ptype, payload)

    def hub_block_end(self):
        self.hub.readout_block_end(self.port)

    def to_far(self, channel, ptype, payload):
        if not self.listening:
            return
        # log the arrival at the hub's pin, as the testbench does
        self.recorder.rx(self.port, channel, ptype, payload, self.sim.now - self.cable_ns)
        if self.far_end is not None:
            self.far_end.receive(channel, ptype, payload)

    def far_block_end(self):
        self.sim.at(self.sim.now + k.ACK_NS, self.hub_tx.ack)

    # Start-up and loss
    def start(self):
        if self.connected and self.lane_ok:
            self.schedule_up(k.STARTUP_NS, False)

    def schedule_up(self, delay, new_session):
        self.sim.cancel(self.pending_up)
        self.pending_up = self.sim.at(self.sim.now + delay, self.bring_up, new_session)

    def bring_up(self, new_session):
        self.pending_up = None
        if not self.lane_ok or self.hub_held or self.hub.in_reset:
            return
        if new_session:
            self.far_tx.flush_started()
            self.hub_tx.flush_started()
        self.listening = True
        self.hub.port_up(self.port, new_session)
        if new_session or not self.session_started:
            self.session_started = True
            self.start_credit()
        self.far_tx.enable()
        self.hub_tx.enable()

    # Each session starts with both senders waiting for the receiver's credit ACK
    def start_credit(self):
        self.far_tx.awaiting_ack = True
        self.hub.session_credit(self.port)
        self.hub_tx.awaiting_ack = True
        self.sim.at(self.sim.now + k.ACK_NS, self.hub_tx.ack)

    def go_down(self, restart):
        self.hub.port_down(self.port, restart)
        self.far_tx.disable()
        self.hub_tx.disable()
        if restart:
            self.hub_tx.flush_started()

    # Lose the lane into the hub, keeping the session
    def drop(self, mode):
        self.lane_ok = False
        self.lose_lane(self.detect_ns, self.detected)

    # Stop the far end's sender and let the hub act on the lost lane after its detection time
    def lose_lane(self, detect_ns, action, *args):
        self.far_tx.disable()
        self.sim.cancel(self.pending_up)
        self.pending_up = None
        self.sim.cancel(self.detect)
        self.detect = self.sim.at(self.sim.now + detect_ns, action, *args)

    def detected(self):
        self.detect = None
        if not self.lane_ok and self.port in self.hub.up:
            self.go_down(False)

    # A run of code errors from the far end. A short run loses the packets of the slots it covers, which
    # are sent again. From the sixteenth symbol on the hub's lane loses lock, and the link goes down with
    # the session kept, while the lane is clean again at once, so the port rejoins as after a short drop.
    def garble(self, symbols):
        self.garbles.append((self.sim.now, symbols, self.far_tx.has_work()))
        if not self.lane_ok or self.hung or self.port not in self.hub.up:
            return
        if symbols < k.LOCK_LOSS_SYMBOLS:
            self.far_tx.spoil(self.sim.now + k.SLOT_NS + symbols * k.SYMBOL_NS)
            return
        end = self.sim.now + 2 * k.SLOT_NS + symbols * k.SYMBOL_NS
        self.lose_lane(self.garble_detect_ns, self.garble_lost, end)

    def garble_lost(self, end):
        self.detect = None
        if self.port in self.hub.up:
            self.go_down(False)
        self.schedule_up(max(0, end - self.sim.now) + self.rejoin_ns, False)

    # A hung front end keeps its lane locked but takes nothing, acknowledges nothing and sends no RTR. The
    # hub keeps what it sent for a replay. Every trigger time-out restarts the hung count, so the port is
    # dropped at the seventeenth time-out after the first trigger stored for it, however many follow.
    def hang(self):
        self.hung = True
        self.listening = False
        self.far_tx.disable()
        self.hub_tx.disable()

    def hub_offered(self, channel):
        if self.hung and channel == TRIGGER and self.detect is None and self.port in self.hub.up:
            self.detect = self.sim.at(self.sim.now + self.hang_timeouts_ns, self.hang_dropped)

    def hang_dropped(self):
        self.detect = None
        if self.hung and self.port in self.hub.up:
            self.hold_until = self.sim.now + k.HANG_HOLD_OFF_NS
            self.hub.port_down(self.port, False, hung=True)
            self.far_tx.disable()
            self.hub_tx.disable()

    # The hung count gave up on a working far end whose trigger lost too many copies in a row. The link is held
    # down for the hold-off and then rejoins with its session kept.
    def stall_dropped(self):
        if self.port not in self.hub.up:
            return
        self.hold_until = self.sim.now + k.HANG_HOLD_OFF_NS
        self.hub.port_down(self.port, False, hung=True)
        self.far_tx.disable()
        self.hub_tx.disable()
        self.schedule_up(k.HANG_HOLD_OFF_NS + self.rejoin_ns, False)

    # Resume the lane, or rejoin when the hub saw it go down
    def resume(self):
        if self.hung:
            self.hung = False
            self.listening = True
            self.sim.cancel(self.detect)
            self.detect = None
            if self.port in self.hub.up:
                self.far_tx.enable()
                self.hub_tx.enable(k.RETRANSMIT_NS)
            else:
                self.schedule_up(max(self.rejoin_ns, self.hold_until + k.STARTUP_NS - self.sim.now), False)
            return
        self.lane_ok = True
        if self.detect is not None:
            self.sim.cancel(self.detect)
            self.detect = None
        if self.port in self.hub.up:
            self.far_tx.enable(k.RETRANSMIT_NS)
        else:
            self.schedule_up(self.rejoin_ns, False)

    def restart(self):
        # Come back from a power cycle with a new session
        self.lane_ok = True
        self.sim.cancel(self.detect)
        self.detect = None
        self.far_tx.flush_all()
        self.far_tx.disable()
        self.listening = False
        if self.far_end is not None:
            self.far_end.power_on()
        if self.port in self.hub.up:
            self.sim.at(self.sim.now + k.RESTART_DETECT_NS, self.restart_seen)
        else:
            self.schedule_up(self.rejoin_ns, True)

    def restart_seen(self):
        if self.port in self.hub.up:
            self.go_down(True)
        self.schedule_up(self.rejoin_ns, True)

    # Hub-side resets
    def hub_reset_begin(self):
        self.hub_held = True
        self.far_tx.disable()
        self.hub_tx.flush_all()
        self.hub_tx.disable()
        self.sim.cancel(self.pending_up)
        self.pending_up = None

    def hub_reset_end(self):
        self.hub_held = False
        if self.connected and self.lane_ok:
            self.schedule_up(self.rejoin_ns, True)


class FrontEnd:

    def __init__(self, sim, port, config, link, sender):
        self.sim = sim
        self.port = port
        self.config = config
        self.link = link
        self.sender = sender
        self.address = config["address"]
        self.group = config.get("group", 0)
        self.registers = dict(config.get("registers", {}))
        self.parts = {channel: [] for channel in pk.CHANNELS}
        self.powered = True
        self.epoch = 0
        self.readouts = []
        self.sending = None
        link.far_tx.transfer_sent = self.transfer_sent

    def power_off(self):
        self.powered = False
        self.epoch += 1

    def power_on(self):
        self.powered = True
        self.epoch += 1
        self.registers = dict(self.config.get("registers", {}))
        self.parts = {channel: [] for channel in pk.CHANNELS}
        self.readouts = []
        self.sending = None

    def receive(self, channel, ptype, payload):
        parts = self.parts[channel]
        if ptype == HDR:
            parts.clear()
        parts.append((ptype, payload))
        if channel == TRIGGER and ptype == HDR:
            parts.clear()
            self.on_trigger(payload)
        elif ptype == TRM:
            transfer = list(parts)
            parts.clear()
            if transfer[0][0] == HDR:
                self.on_request(channel, transfer)

    def later(self, delay, channel, packets):
        if not self.powered or not self.config.get("auto", True):
            return
        self.sim.at(self.sim.now + delay, self.fire, self.epoch, channel, packets)

    def fire(self, epoch, channel, packets):
        if epoch == self.epoch and self.powered:
            self.sender(self.port, channel, packets)

    # Answer readout requests one at a time in their order, each after its response time
    def queue_readout(self, reply):
        if not self.powered or not self.config.get("auto", True):
            return
        self.readouts.append(reply)
        if self.sending is None and len(self.readouts) == 1:
            self.sim.at(self.sim.now + self.config.get("readout_ns", 3000), self.send_readout, self.epoch)

    def send_readout(self, epoch):
        if epoch != self.epoch or not self.powered or not self.readouts:
            return
        self.sender(self.port, READOUT, self.readouts.pop(0))
        self.sending = self.link.far_tx.last_transfer

    def transfer_sent(self, channel, transfer):
        if channel != READOUT or transfer != self.sending:
            return
        self.sending = None
        if self.readouts:
            self.sim.at(self.sim.now + self.config.get("readout_ns", 3000), self.send_readout, self.epoch)

    # Answer requests after the configured delays
    def on_trigger(self, payload):
        fields = pk.hdr_fields(payload)
        if fields["number"] in self.config.get("ignore_triggers", []):
            return
        status = self.config.get("busy_status", 0)
        reply = pk.busy_release(self.address, fields["source"], fields["number"], status)
        self.later(self.config.get("busy_ns", 3000), TRIGGER, reply)

    def on_request(self, channel, transfer):
        fields = pk.hdr_fields(transfer[0][1])
        number = fields["number"]
        if channel == READOUT:
            if number in self.config.get("ignore_readouts", []):
                return
            count = self.data_count(number)
            status = self.config.get("readout_status", 0)
            reply = pk.readout_data(self.address, fields["source"], number, count, status, self.port)
            self.queue_readout(reply)
            return

        # Answer every slow-control request, with data only when addressed
        target = fields["target"]
        addressed = self.address != 0 and (target == self.address or target == k.BROADCAST
                                           or target == k.GROUP_BASE + self.group)
        words = []
        if addressed:
            for ptype, access in transfer[1:-1]:
                command = access >> 56
                register = (access >> 32) & 0xFFFF
                data = access & 0xFFFFFFFF
                if command == 0x02:
                    self.registers[register] = data
                else:
                    data = self.registers.get(register, 0)
                words.append(pk.slow_reply_word(self.address, register, data))
        reply = pk.reply_transfer(self.address, fields["source"], number, words, 0)
        self.later(self.config.get("slow_ns", 2000), SLOW, reply)

    def data_count(self, number):
        counts = self.config.get("data_packets", 8)
        if isinstance(counts, dict):
            return counts.get(str(number), counts.get("default", 8))
        if isinstance(counts, list):
            return counts[number % len(counts)]
        return counts
