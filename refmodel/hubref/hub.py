# Hub packet-level model

from collections import deque

from . import constants as k
from .constants import HDR, DAT, TRM, TRIGGER, READOUT, SLOW
from . import packets as pk
from . import subevent as se


class Block:
    __slots__ = ("packets", "first", "last", "number", "arrived")

    def __init__(self, packets, first, last, number, arrived):
        self.packets = packets
        self.first = first
        self.last = last
        self.number = number
        self.arrived = arrived


class Merge:
    def __init__(self, channel, number, source, ports, local_words, opened=None):
        self.channel = channel
        self.number = number
        self.source = source
        self.ports = set(ports)
        self.waiting = set(ports)
        self.missing = set()
        self.replies = {}
        self.local_words = local_words
        self.timer = None


class SubEvent:
    def __init__(self, number, readout_type, source, ports, sequence, late=False):
        self.number = number
        self.readout_type = readout_type
        self.source = source
        self.ports = sorted(ports)
        self.sequence = sequence
        self.late = late
        self.taken = {port: 0 for port in self.ports}
        self.done = set()
        self.missing = set()
        self.errors = set()
        self.flags = 0
        self.status = 0
        self.words_sent = 0
        self.pending_words = []
        self.fragment_index = 0


class Hub:
    def __init__(self, sim, settings, recorder):
        self.sim = sim
        self.settings = settings
        self.recorder = recorder
        self.address = settings["address"]
        self.group = settings["group"]
        self.registers = dict(settings.get("registers", {}))
        self.default_registers = dict(self.registers)
        self.links = {}
        self.up = set()
        self.active = {channel: set() for channel in pk.CHANNELS}
        self.pending_add = {channel: set() for channel in pk.CHANNELS}
        self.merges = {TRIGGER: deque(), SLOW: deque()}
        self.replies = {channel: {port: deque() for port in range(k.PORTS)} for channel in (TRIGGER, SLOW)}
        self.assembly = {(port, channel): [] for port in range(k.PORTS) for channel in pk.CHANNELS}
        self.readout_assembly = {port: [] for port in range(k.PORTS)}
        self.readout_number = {port: None for port in range(k.PORTS)}
        self.blocks = {port: deque() for port in range(k.PORTS)}
        self.queue_fill = {port: 0 for port in range(k.PORTS)}
        self.ack_owed = {port: False for port in range(k.PORTS)}
        self.requests = deque()
        self.lost_request_ports = {}
        self.late_port = None
        self.open = None
        self.late = None
        self.sequence = 0
        self.wait_timer = None
        self.waiting_port = None
        self.gbe = GigabitPort(sim, recorder)
        self.gbe.room_changed = self.step_builder
        self.in_reset = False
        self.forward_ns = k.HUB_FORWARD_NS
        self.merge_ns = k.HUB_MERGE_NS

    # Packets from the lanes
    def receive(self, port, channel, ptype, payload):
        if self.in_reset or port not in self.up:
            return
        if channel == READOUT and port != 0:
            self.receive_readout(port, ptype, payload)
            return
        parts = self.assembly[(port, channel)]
        if ptype == HDR and parts:
            parts.clear()
        if ptype != HDR and not parts:
            return
        parts.append((ptype, payload))
        if port == 0 and channel == TRIGGER and ptype == HDR:
            parts.clear()
            self.sim.at(self.sim.now + self.forward_ns, self.trigger_in, payload)
            return
        if ptype == TRM:
            transfer = list(parts)
            parts.clear()
            if port == 0:
                self.sim.at(self.sim.now + self.forward_ns, self.request_in, channel, transfer)
            else:
                self.reply_in(port, channel, transfer)

    def receive_readout(self, port, ptype, payload):
        self.readout_assembly[port].append((ptype, payload))
        if ptype == HDR:
            self.readout_number[port] = payload & 0xFFFF

    def readout_block_end(self, port):
        # Queue a finished block and acknowledge it when room for another remains
        if self.in_reset or port not in self.up:
            return
        packets = self.readout_assembly[port]
        self.readout_assembly[port] = []
        if port == 0:
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)
            return
        if not packets:
            return
        first = packets[0][0] == HDR
        last = packets[-1][0] == TRM
        self.blocks[port].append(Block(packets, first, last, self.readout_number[port], self.sim.now))
        self.queue_fill[port] += len(packets)
        if k.DOWNSTREAM_READOUT_QUEUE - self.queue_fill[port] >= k.BLOCK_PACKETS:
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)
        else:
            self.ack_owed[port] = True
        self.step_builder()

    def release_block(self, port, block):
        self.queue_fill[port] -= len(block.packets)
        if self.ack_owed[port] and k.DOWNSTREAM_READOUT_QUEUE - self.queue_fill[port] >= k.BLOCK_PACKETS:
            self.ack_owed[port] = False
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)

    # Requests from the uplink
    def trigger_in(self, payload):
        if self.in_reset:
            return
        fields = pk.hdr_fields(payload)
        ports = sorted(self.active[TRIGGER])
        for port in ports:
            self.links[port].hub_tx.offer(TRIGGER, [(HDR, payload)])
        self.recorder.trigger_forwarded(fields["number"], ports, self.sim.now)
        self.add_merge(Merge(TRIGGER, fields["number"], fields["source"], ports, []))

    def request_in(self, channel, transfer):
        if self.in_reset:
            return
        fields = pk.hdr_fields(transfer[0][1])
        if channel == READOUT:
            ports = sorted(self.active[READOUT])
            for port in ports:
                self.links[port].hub_tx.offer(READOUT, transfer)
            self.requests.append({"number": fields["number"], "type": (fields["length"] >> 8) & 0xFF,
                                  "source": fields["source"], "ports": ports, "lost": set()})
            self.step_builder()
            return

        # Classify the slow-control target
        target = fields["target"]
        group_hit = target == k.GROUP_BASE + self.group
        local = target == self.address or target == k.BROADCAST or group_hit
        forward = target != self.address
        accesses = [payload for ptype, payload in transfer if ptype == DAT]
        words = self.local_access(accesses) if local else []
        ports = sorted(self.active[SLOW]) if forward else []
        for port in ports:
            self.links[port].hub_tx.offer(SLOW, transfer)
        self.add_merge(Merge(SLOW, fields["number"], fields["source"], ports, words))

    def local_access(self, accesses):
        words = []
        for access in accesses:
            command = access >> 56
            register = (access >> 32) & 0xFFFF
            data = access & 0xFFFFFFFF
            if command == 0x02:
                self.registers[register] = data
            else:
                data = self.registers.get(register, 0)
            words.append(pk.slow_reply_word(self.address, register, data))
        return words

    # Merges on the trigger and slow-control channels
    def add_merge(self, merge):
        queue = self.merges[merge.channel]
        queue.append(merge)
        if len(queue) == 1:
            self.open_merge(merge.channel)

    def open_merge(self, channel):
        merge = self.merges[channel][0]
        for port in list(merge.waiting):
            if port not in self.up:
                merge.waiting.discard(port)
                merge.missing.add(port)
        timeout = self.settings["trigger_timeout"] if channel == TRIGGER else self.settings["slow_timeout"]
        merge.timer = self.sim.at(self.sim.now + timeout, self.merge_timeout, merge)
        self.try_merge(channel)

    def reply_in(self, port, channel, transfer):
        self.replies[channel][port].append(transfer)
        self.try_merge(channel)

    def try_merge(self, channel):
        queue = self.merges[channel]
        if not queue:
            return
        merge = queue[0]
        for port in sorted(merge.waiting):
            replies = self.replies[channel][port]
            while replies:
                transfer = replies.popleft()
                if pk.hdr_fields(transfer[0][1])["number"] == merge.number:
                    merge.replies[port] = transfer
                    merge.waiting.discard(port)
                    break
                self.recorder.note("discard reply port %d channel %d number %d" % (
                    port, channel, pk.hdr_fields(transfer[0][1])["number"]))
        if not merge.waiting:
            self.close_merge(channel)

    def merge_timeout(self, merge):
        queue = self.merges[merge.channel]
        if not queue or queue[0] is not merge:
            return
        merge.missing |= merge.waiting
        merge.waiting.clear()
        self.close_merge(merge.channel)

    def close_merge(self, channel):
        merge = self.merges[channel].popleft()
        self.sim.cancel(merge.timer)
        status = 0
        words = list(merge.local_words)
        for port in sorted(merge.replies):
            transfer = merge.replies[port]
            status |= pk.trm_fields(transfer[-1][1])["status"]
            if channel == SLOW:
                words += [payload for ptype, payload in transfer if ptype == DAT]
        mask = port_mask(merge.missing)
        if mask:
            status |= k.MISSING_STATUS_BIT
        if channel == TRIGGER:
            words = []
        reply = pk.reply_transfer(self.address, merge.source, merge.number, words, status, mask)
        self.sim.at(self.sim.now + self.merge_ns, self.send_up, channel, reply)
        if self.merges[channel]:
            self.open_merge(channel)
        else:
            self.readd(channel)

    def send_up(self, channel, transfer):
        if self.in_reset:
            return
        self.links[0].hub_tx.offer(channel, transfer)

    def readd(self, channel):
        # Add returning ports only while no merge is open on the channel
        for port in sorted(self.pending_add[channel]):
            if port in self.up:
                self.active[channel].add(port)
        self.pending_add[channel].clear()

    def channel_idle(self, channel):
        if channel == READOUT:
            return self.open is None and self.late is None and not self.requests
        return not self.merges[channel]

    # Port state from the links
    def port_down(self, port, restart):
        if port not in self.up:
            return
        self.up.discard(port)
        self.recorder.link(port, "down", self.sim.now)
        for channel in pk.CHANNELS:
            self.active[channel].discard(port)
            self.pending_add[channel].discard(port)
        for channel in (TRIGGER, SLOW):
            for merge in self.merges[channel]:
                if port in merge.waiting:
                    merge.waiting.discard(port)
                    merge.missing.add(port)
            self.try_merge(channel)
        self.builder_port_lost(port, restart)

    def port_up(self, port, new_session):
        if port in self.up:
            return
        self.up.add(port)
        self.recorder.link(port, "up", self.sim.now)
        if new_session:
            self.session_restart(port)
        if port == 0:
            return
        for channel in pk.CHANNELS:
            if self.channel_idle(channel):
                self.active[channel].add(port)
            else:
                self.pending_add[channel].add(port)

    def forget_port(self, port):
        # Clear what a new session makes stale
        for channel in pk.CHANNELS:
            self.assembly[(port, channel)] = []
        self.readout_assembly[port] = []
        if self.blocks[port] and not self.blocks[port][-1].last:
            while self.blocks[port] and not self.blocks[port][-1].last:
                block = self.blocks[port].pop()
                self.queue_fill[port] -= len(block.packets)
        self.ack_owed[port] = False

    def session_restart(self, port):
        if self.open is not None and port in self.open.missing and port not in self.open.done:
            self.open.errors.add(port)
            self.open.flags |= se.TRAILER_RESTART
        self.forget_port(port)

    # Sub-event builder
    def builder_port_lost(self, port, restart):
        # Flag a cut transfer at once, because the hub cannot know yet whether the session survives
        subevent = self.open
        if subevent is not None and port in subevent.taken and port not in subevent.done:
            subevent.missing.add(port)
            subevent.errors.add(port)
            subevent.flags |= se.TRAILER_RESTART
        for request in self.requests:
            if port in request["ports"]:
                request["lost"].add(port)
        if self.waiting_port == port:
            self.stop_waiting()
        self.step_builder()

    def stop_waiting(self):
        self.sim.cancel(self.wait_timer)
        self.wait_timer = None
        self.waiting_port = None

    def wait_for(self, port):
        if self.waiting_port == port:
            return
        self.stop_waiting()
        self.waiting_port = port
        self.wait_timer = self.sim.at(self.sim.now + self.settings["readout_timeout"], self.readout_timeout, port)

    def readout_timeout(self, port):
        self.wait_timer = None
        self.waiting_port = None
        if self.late is not None and self.late_port == port:
            self.late.flags |= se.TRAILER_TIMEOUT
            self.close_subevent(self.late)
            self.late = None
        elif self.open is not None and port in self.open.taken and port not in self.open.done:
            self.open.missing.add(port)
            self.open.flags |= se.TRAILER_TIMEOUT
        self.step_builder()

    def step_builder(self):
        if self.in_reset or self.gbe.in_reset:
            return
        for _ in range(100000):
            if not self.builder_move():
                return

    def builder_move(self):
        # Finish a late sub-event first
        if self.late is not None:
            port = self.late_port
            if not self.blocks[port]:
                self.wait_for(port)
                return False
            block = self.blocks[port][0]
            if block.first and self.late.taken[port] > 0:
                self.close_subevent(self.late)
                self.late = None
                return True
            if not self.take_block(self.late, port):
                return False
            if block.last:
                self.close_subevent(self.late)
                self.late = None
            return True

        if self.open is None:
            if self.requests:
                request = self.requests.popleft()
                subevent = SubEvent(request["number"], request["type"], request["source"], request["ports"],
                                    self.next_sequence())
                for port in subevent.ports:
                    if port not in self.up or port in request["lost"]:
                        subevent.missing.add(port)
                        subevent.errors.add(port)
                        subevent.flags |= se.TRAILER_RESTART
                self.open = subevent
                self.emit(subevent, [se.header_word(self.address, subevent.number, subevent.readout_type)])
                return True
            for port in range(1, k.PORTS):
                if self.blocks[port]:
                    self.start_late(port)
                    return True
            self.readd(READOUT)
            return False

        subevent = self.open
        port = self.next_port(subevent)
        if port is None:
            self.close_subevent(subevent)
            self.open = None
            self.stop_waiting()
            if not self.requests:
                self.readd(READOUT)
            return True
        if not self.blocks[port]:
            self.wait_for(port)
            return False
        block = self.blocks[port][0]
        if subevent.taken[port] == 0 and (not block.first or block.number != subevent.number):
            self.start_late(port)
            return True
        if not self.take_block(subevent, port):
            return False
        if block.last:
            subevent.done.add(port)
        return True

    @staticmethod
    def next_port(subevent):
        # Take the lowest round first, then the lowest port, skipping finished and missing ports
        live = [port for port in subevent.ports if port not in subevent.done and port not in subevent.missing]
        if not live:
            return None
        return min(live, key=lambda port: (subevent.taken[port], port))

    def start_late(self, port):
        block = self.blocks[port][0]
        number = block.number if block.number is not None else 0
        late = SubEvent(number, 0, 0, [port], self.next_sequence(), late=True)
        late.flags |= se.TRAILER_LATE
        self.late = late
        self.late_port = port
        if self.open is not None:
            self.flush_partial(self.open)
        self.emit(late, [se.header_word(self.address, number, 0)])

    def take_block(self, subevent, port):
        block = self.blocks[port][0]
        words = se.block_words(port, self.block_flags(block), block.packets)
        if not self.gbe.room(len(words) + 2 + k.DATAGRAM_WORDS):
            return False
        self.blocks[port].popleft()
        self.stop_waiting()
        self.release_block(port, block)
        subevent.taken[port] += 1
        if block.last:
            subevent.status |= pk.trm_fields(block.packets[-1][1])["status"]
        self.emit(subevent, words)
        return True

    @staticmethod
    def block_flags(block):
        flags = 0
        if block.first:
            flags |= se.FLAG_FIRST
        if block.last:
            flags |= se.FLAG_LAST
        return flags

    def next_sequence(self):
        value = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return value

    def emit(self, subevent, words):
        subevent.pending_words += words
        subevent.words_sent += len(words)
        while len(subevent.pending_words) >= k.DATAGRAM_WORDS:
            chunk = subevent.pending_words[:k.DATAGRAM_WORDS]
            subevent.pending_words = subevent.pending_words[k.DATAGRAM_WORDS:]
            self.push_datagram(subevent, chunk, False)

    def flush_partial(self, subevent):
        # Close the open sub-event's partial datagram before a late sub-event goes out
        if subevent.pending_words:
            chunk = subevent.pending_words
            subevent.pending_words = []
            self.push_datagram(subevent, chunk, False)

    def push_datagram(self, subevent, chunk, last):
        flags = (0x80 if last else 0) | (0x40 if subevent.late else 0)
        head = subevent.sequence.to_bytes(4, "big") + subevent.fragment_index.to_bytes(2, "big")
        head += bytes([flags, k.FRAGMENT_VERSION])
        data = head + b"".join(word.to_bytes(8, "big") for word in chunk)
        subevent.fragment_index += 1
        self.gbe.push(data, subevent.sequence, len(chunk))

    def close_subevent(self, subevent):
        missing = port_mask(subevent.missing)
        errors = port_mask(subevent.errors)
        length = subevent.words_sent + 2
        trailer = se.trailer_words(missing, errors, subevent.flags, length, subevent.sequence)
        subevent.pending_words += trailer
        while len(subevent.pending_words) > k.DATAGRAM_WORDS:
            chunk = subevent.pending_words[:k.DATAGRAM_WORDS]
            subevent.pending_words = subevent.pending_words[k.DATAGRAM_WORDS:]
            self.push_datagram(subevent, chunk, False)
        self.push_datagram(subevent, subevent.pending_words, True)
        subevent.pending_words = []
        self.recorder.subevent(subevent, missing, errors, length, self.sim.now)
        if not subevent.late:
            status = subevent.status | (k.MISSING_STATUS_BIT if missing else 0)
            reply = pk.reply_transfer(self.address, subevent.source, subevent.number, [], status, missing)
            self.sim.at(self.sim.now + self.merge_ns, self.send_up, READOUT, reply)

    # Resets of hub clock domains
    def core_reset(self, length):
        self.in_reset = True
        for port in sorted(self.up):
            self.port_down(port, True)
        for channel in (TRIGGER, SLOW):
            for merge in self.merges[channel]:
                self.sim.cancel(merge.timer)
            self.merges[channel].clear()
            for port in range(k.PORTS):
                self.replies[channel][port].clear()
        for port in range(k.PORTS):
            self.blocks[port].clear()
            self.queue_fill[port] = 0
            self.ack_owed[port] = False
            self.readout_assembly[port] = []
            for channel in pk.CHANNELS:
                self.assembly[(port, channel)] = []
        self.requests.clear()
        self.open = None
        self.late = None
        self.stop_waiting()
        self.sequence = 0
        self.registers = dict(self.default_registers)
        self.gbe.clear()
        for channel in pk.CHANNELS:
            self.active[channel].clear()
            self.pending_add[channel].clear()
        self.sim.at(self.sim.now + length, self.core_release)

    def core_release(self):
        self.in_reset = False

    def lane_reset(self, ports):
        for port in ports:
            self.forget_port(port)
            self.blocks[port].clear()
            self.queue_fill[port] = 0
            for channel in (TRIGGER, SLOW):
                self.replies[channel][port].clear()


def port_mask(ports):
    mask = 0
    for port in ports:
        mask |= 1 << port
    return mask


class GigabitPort:
    def __init__(self, sim, recorder):
        self.sim = sim
        self.recorder = recorder
        self.queue = deque()
        self.fill = 0
        self.busy = False
        self.paused_until = 0
        self.in_reset = False
        self.rx_reset = False
        self.room_changed = None
        self.wake = None

    def room(self, words):
        return self.fill + words <= k.GBE_FIFO_WORDS

    def push(self, data, sequence, words):
        self.queue.append((data, sequence, words))
        self.fill += words
        self.kick()

    def kick(self):
        if self.busy or self.in_reset or not self.queue:
            return
        if self.sim.now < self.paused_until:
            if self.wake is None:
                self.wake = self.sim.at(self.paused_until, self.resume)
            return
        data, sequence, words = self.queue.popleft()
        self.busy = True
        duration = (len(data) + k.GBE_FRAME_OVERHEAD) * k.GBE_NS_PER_BYTE
        self.current = self.sim.at(self.sim.now + duration, self.sent, data, sequence, words)

    def resume(self):
        self.wake = None
        self.kick()

    def sent(self, data, sequence, words):
        self.busy = False
        self.fill -= words
        self.recorder.datagram(data, sequence, self.sim.now)
        if self.room_changed:
            self.room_changed()
        self.kick()

    def pause(self, quanta):
        if self.rx_reset:
            return
        self.paused_until = self.sim.now + quanta * k.PAUSE_QUANTUM_NS
        if quanta == 0:
            self.paused_until = self.sim.now
        self.kick()

    def clear(self):
        if self.busy:
            self.sim.cancel(self.current)
            self.busy = False
        for data, sequence, words in self.queue:
            self.recorder.datagram_lost(data, sequence, self.sim.now)
        self.queue.clear()
        self.fill = 0

    def tx_reset(self, length):
        self.in_reset = True
        if self.busy:
            data, sequence, words = self.current[3]
            self.recorder.datagram_lost(data, sequence, self.sim.now)
        self.clear()
        self.sim.at(self.sim.now + length, self.tx_release)

    def tx_release(self):
        self.in_reset = False
        if self.room_changed:
            self.room_changed()
        self.kick()

    def rx_reset_start(self, length):
        self.rx_reset = True
        self.sim.at(self.sim.now + length, self.rx_release)

    def rx_release(self):
        self.rx_reset = False
