# Hub packet-level model

import itertools
from collections import deque

from . import constants as k
from .constants import HDR, DAT, TRM, TRIGGER, READOUT, SLOW
from . import packets as pk
from . import subevent as se
from .registers import HubRegisters

# The open busy-release merge and four waiting behind it, as the operation chapter gives
MERGE_QUEUE = 5
OUTSTANDING_READOUTS = 4

# The slow-control merge buffer keeps this many reply DATs and drops the rest, with status bit 14
SLOW_REPLY_WORDS = 512


class Block:
    __slots__ = ("packets", "first", "last", "number")

    def __init__(self, packets, first, last, number):
        self.packets = packets
        self.first = first
        self.last = last
        self.number = number


class Merge:
    def __init__(self, channel, number, source, ports, local_words=(), local_status=0):
        self.channel = channel
        self.number = number
        self.source = source
        self.ports = set(ports)
        self.waiting = set(ports)
        self.missing = set()
        self.replies = {}
        self.local_words = list(local_words)
        self.local_status = local_status
        self.timer = None
        self.counted = True


class SubEvent:
    serials = itertools.count()
    def __init__(self, number, readout_type, source, ports, late=False):
        self.number = number
        self.readout_type = readout_type
        self.source = source
        self.ports = sorted(ports)
        self.late = late
        self.sequence = None
        self.taken = {port: 0 for port in self.ports}
        self.passed = set()
        self.done = set()
        self.missing = set()
        self.errors = set()
        self.flags = 0
        self.status = 0
        self.words_sent = 0
        self.pending_words = []
        self.fragment_index = 0
        self.started = False
        self.sums = {}
        self.restarted = set()
        self.serial = next(SubEvent.serials)


class Hub:
    def __init__(self, sim, settings, recorder):
        self.sim = sim
        self.settings = settings
        self.recorder = recorder
        self.registers = HubRegisters(settings)
        self.links = {}
        self.up = set()
        self.hung = set()
        self.active = {channel: set() for channel in pk.CHANNELS}
        self.pending_add = {channel: set() for channel in pk.CHANNELS}
        self.in_reset = False
        self.forward_ns = k.HUB_FORWARD_NS
        self.merge_ns = k.HUB_MERGE_NS
        self.gbe = GigabitPort(sim, recorder)
        self.gbe.room_changed = self.step_builder
        self.clear_core()

    def clear_core(self):
        self.merges = {TRIGGER: deque(), SLOW: deque()}
        self.replies = {channel: {port: deque() for port in range(k.PORTS)} for channel in (TRIGGER, SLOW)}
        self.assembly = {(port, channel): [] for port in range(k.PORTS) for channel in pk.CHANNELS}
        self.readout_assembly = {port: [] for port in range(k.PORTS)}
        self.readout_number = {port: 0 for port in range(k.PORTS)}
        self.blocks = {port: deque() for port in range(k.PORTS)}
        self.queue_fill = {port: 0 for port in range(k.PORTS)}
        self.ack_owed = {port: False for port in range(k.PORTS)}
        self.readout_waiting = deque()
        self.slow_waiting = deque()
        self.header_time = {}
        self.request_header = {}
        self.slow_opened = {}
        self.outstanding = 0
        self.starts = deque()
        self.open = None
        self.late = None
        self.late_port = None
        self.sequence = 0
        self.readout_timer = None
        self.timeout_stage = 0
        self.late_timer = None

    @property
    def address(self):
        return self.registers.address

    # Packets from the lanes
    def receive(self, port, channel, ptype, payload):
        if self.in_reset or port not in self.up:
            return
        if channel == READOUT and port != 0:
            self.readout_assembly[port].append((ptype, payload))
            if ptype == HDR:
                self.readout_number[port] = payload & 0xFFFF
            return
        parts = self.assembly[(port, channel)]
        if ptype == HDR:
            parts.clear()
        elif not parts:
            return
        parts.append((ptype, payload))
        if port == 0 and channel == TRIGGER:
            parts.clear()
            if ptype == HDR:
                self.sim.at(self.sim.now + self.forward_ns, self.trigger_in, payload)
            return
        if port == 0 and ptype == HDR:
            self.header_time[channel] = self.sim.now
        if ptype == TRM:
            transfer = list(parts)
            parts.clear()
            if port == 0:
                self.request_header[id(transfer)] = self.header_time.get(channel, self.sim.now) + self.forward_ns
                self.sim.at(self.sim.now + self.forward_ns, self.request_in, channel, transfer)
            else:
                self.reply_in(port, channel, transfer)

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
        number = packets[0][1] & 0xFFFF if first else self.readout_number[port]
        self.blocks[port].append(Block(packets, first, packets[-1][0] == TRM, number))
        self.queue_fill[port] += len(packets)
        if k.DOWNSTREAM_READOUT_QUEUE - self.queue_fill[port] >= k.BLOCK_PACKETS:
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)
        else:
            self.ack_owed[port] = True
        self.step_builder()

    def session_credit(self, port):
        # Owe the new session's first ACK and send it once a whole block fits
        if port == 0 or k.DOWNSTREAM_READOUT_QUEUE - self.queue_fill[port] >= k.BLOCK_PACKETS:
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)
        else:
            self.ack_owed[port] = True

    def release_block(self, port, block):
        self.queue_fill[port] -= len(block.packets)
        if self.ack_owed[port] and k.DOWNSTREAM_READOUT_QUEUE - self.queue_fill[port] >= k.BLOCK_PACKETS:
            self.ack_owed[port] = False
            self.sim.at(self.sim.now + k.ACK_NS, self.links[port].far_tx.ack)

    # Trigger channel
    def trigger_in(self, payload):
        if self.in_reset:
            return
        fields = pk.hdr_fields(payload)
        ports = sorted(self.active[TRIGGER])
        for port in ports:
            self.links[port].hub_tx.offer(TRIGGER, [(HDR, payload)])
        self.recorder.trigger_forwarded(fields["number"], ports, self.sim.now)
        merge = Merge(TRIGGER, fields["number"], fields["source"], ports)
        queue = self.merges[TRIGGER]
        if len(queue) >= MERGE_QUEUE:
            self.recorder.note("trigger %d forwarded without a merge" % fields["number"])
            return
        queue.append(merge)
        if len(queue) == 1:
            self.open_merge(TRIGGER)

    # Requests on the readout and slow-control channels
    def request_in(self, channel, transfer):
        header = self.request_header.pop(id(transfer), None)
        if self.in_reset:
            return
        if channel == READOUT:
            self.readout_waiting.append(transfer)
            if self.outstanding >= OUTSTANDING_READOUTS:
                number = pk.hdr_fields(transfer[0][1])["number"]
                self.recorder.note("readout request %d held by the open readouts" % number)
            self.forward_readout()
        else:
            self.slow_waiting.append(transfer)
            if self.merges[SLOW]:
                number = pk.hdr_fields(transfer[0][1])["number"]
                self.recorder.note("slow-control request %d held by the open merge" % number)
            else:
                self.slow_opened[id(transfer)] = header
            self.forward_slow()

    # Forward readout requests while fewer than four are outstanding, and queue their sub-events
    def forward_readout(self):
        while self.outstanding < OUTSTANDING_READOUTS and self.readout_waiting and not self.in_reset:
            transfer = self.readout_waiting.popleft()
            fields = pk.hdr_fields(transfer[0][1])
            ports = sorted(self.active[READOUT])
            for port in ports:
                self.links[port].hub_tx.offer(READOUT, transfer)
            self.outstanding += 1
            self.starts.append(SubEvent(fields["number"], (fields["length"] >> 8) & 0xFF, fields["source"], ports))
        self.open_next()
        self.step_builder()

    # Open the oldest queued readout. A port that is down or restarted by then is missing from the start.
    def open_next(self):
        if self.open is not None or not self.starts:
            return
        subevent = self.starts.popleft()
        self.open = subevent
        for port in subevent.ports:
            if port in subevent.restarted:
                subevent.missing.add(port)
                subevent.errors.add(port)
                subevent.flags |= se.TRAILER_RESTART
            elif port not in self.up:
                subevent.missing.add(port)
                if port in self.hung:
                    subevent.flags |= se.TRAILER_HUNG
        self.timeout_stage = 0
        self.restart_readout_timer()

    def forward_slow(self):
        if self.merges[SLOW] or not self.slow_waiting or self.in_reset:
            return
        transfer = self.slow_waiting.popleft()
        fields = pk.hdr_fields(transfer[0][1])
        target = fields["target"]
        address = self.address
        local = target != 0 and (target == address or target == k.BROADCAST or target == k.GROUP_BASE + self.registers.group)
        words, status = [], 0
        if local:
            accesses = [payload for ptype, payload in transfer if ptype == DAT]
            words, status = self.local_access(address, accesses)
        ports = [] if target == address and address != 0 else sorted(self.active[SLOW])
        for port in ports:
            self.links[port].hub_tx.offer(SLOW, transfer)
        merge = Merge(SLOW, fields["number"], fields["source"], ports, words, status)
        merge.opened = self.slow_opened.pop(id(transfer), None)
        self.merges[SLOW].append(merge)
        self.open_merge(SLOW)

    def local_access(self, address, accesses):
        words = []
        status = 0
        for access in accesses:
            command = access >> 56
            register = (access >> 32) & 0xFFFF
            value, bits = self.registers.access(command, register, access & 0xFFFFFFFF, self)
            status |= bits
            words.append(pk.slow_reply_word(address, register, value))
        return words, status

    # Merges on the trigger and slow-control channels
    def open_merge(self, channel):
        merge = self.merges[channel][0]
        for port in list(merge.waiting):
            if port not in self.up:
                merge.waiting.discard(port)
                merge.missing.add(port)
        register = 0x0010 if channel == TRIGGER else 0x0012
        timeout = self.registers.timeout_ns(register)

        # Time a slow-control merge from its request HDR, which the crossbar forwards before the rest arrives.
        # A request that takes longer than the time-out to arrive leaves the endpoint's reply out as well.
        opened = getattr(merge, "opened", None)
        start = self.sim.now if opened is None else min(opened, self.sim.now)
        if start + timeout <= self.sim.now:
            merge.missing.add(0)
            merge.local_words = []
            merge.local_status = 0
        merge.timer = self.sim.at(start + timeout, self.merge_timeout, merge)
        self.try_merge(channel)

    def reply_in(self, port, channel, transfer):
        if not self.merges[channel]:
            self.recorder.note("discard reply port %d channel %d number %d with no merge" % (
                port, channel, pk.hdr_fields(transfer[0][1])["number"]))
            return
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
                number = pk.hdr_fields(transfer[0][1])["number"]
                if number == merge.number:
                    merge.replies[port] = transfer
                    merge.waiting.discard(port)
                    break
                self.recorder.note("discard reply port %d channel %d number %d" % (port, channel, number))

            # Take slow-control sources strictly in port order, so a later port's reply waits for this one,
            # until the buffer is full. Every further DAT is dropped then, and the crossbar takes any source.
            if channel == SLOW and port in merge.waiting and self.merge_words(merge) < SLOW_REPLY_WORDS:
                break
        if not merge.waiting:
            self.close_merge(channel)

    def merge_words(self, merge):
        words = len(merge.local_words)
        for transfer in merge.replies.values():
            words += sum(1 for ptype, _ in transfer if ptype == DAT)
        return words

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
        status = merge.local_status
        words = list(merge.local_words)
        for port in sorted(merge.replies):
            transfer = merge.replies[port]
            status |= pk.trm_fields(transfer[-1][1])["status"]
            if channel == SLOW:
                words += [payload for ptype, payload in transfer if ptype == DAT]
        mask = port_mask(merge.missing)
        if mask:
            status |= k.MISSING_STATUS_BIT
        if len(words) > SLOW_REPLY_WORDS:
            words = words[:SLOW_REPLY_WORDS]
            status |= k.OVERFLOW_STATUS_BIT
        if channel == TRIGGER:
            words = []
        reply = pk.reply_transfer(self.address, merge.source, merge.number, words, status, mask)
        self.sim.at(self.sim.now + self.merge_ns, self.send_up, channel, reply)
        if self.merges[channel]:
            self.open_merge(channel)
        else:
            for port in range(k.PORTS):
                self.replies[channel][port].clear()
            self.readd(channel)
            if channel == SLOW:
                self.sim.at(self.sim.now + self.merge_ns, self.forward_slow)

    def send_up(self, channel, transfer):
        # Drop replies for an uplink that is down, so a lost uplink never stalls a merge
        if self.in_reset or 0 not in self.up:
            self.recorder.note("reply on channel %d dropped, uplink down" % channel)
            return
        self.links[0].hub_tx.offer(channel, transfer)

    def readd(self, channel):
        for port in sorted(self.pending_add[channel]):
            if port in self.up:
                self.active[channel].add(port)
        self.pending_add[channel].clear()

    def channel_idle(self, channel):
        if channel == READOUT:
            return True
        return not self.merges[channel]

    # Port state from the links
    def port_down(self, port, restart, hung=False):
        if hung:
            self.hung.add(port)
        if port not in self.up:
            if restart:
                self.builder_port_lost(port, True)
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
            self.replies[channel][port].clear()
            self.try_merge(channel)
        self.builder_port_lost(port, restart)

    def port_up(self, port, new_session):
        if port in self.up:
            return
        self.up.add(port)
        self.hung.discard(port)
        self.recorder.link(port, "up", self.sim.now)
        if new_session:
            self.builder_port_lost(port, True)
            self.forget_port(port)
        if port == 0:
            return
        for channel in pk.CHANNELS:
            if self.channel_idle(channel):
                self.active[channel].add(port)
            else:
                self.pending_add[channel].add(port)
        self.step_builder()

    def forget_port(self, port):
        # Clear what a new session makes stale
        for channel in pk.CHANNELS:
            self.assembly[(port, channel)] = []
        self.readout_assembly[port] = []
        while self.blocks[port] and not self.blocks[port][-1].last:
            block = self.blocks[port].pop()
            self.queue_fill[port] -= len(block.packets)
        self.ack_owed[port] = False

    # Sub-event builder
    def builder_port_lost(self, port, restart):
        subevent = self.open
        if subevent is not None and port in subevent.taken and port not in subevent.done:
            subevent.missing.add(port)
            if restart:
                subevent.errors.add(port)
                subevent.flags |= se.TRAILER_RESTART
            if port in self.hung:
                subevent.flags |= se.TRAILER_HUNG
        if restart:
            for queued in self.starts:
                if port in queued.ports:
                    queued.restarted.add(port)
        if self.late is not None and self.late_port == port:
            self.late.missing.add(port)
            if port in self.hung:
                self.late.flags |= se.TRAILER_HUNG
            self.close_late()
        self.step_builder()

    def restart_readout_timer(self):
        self.sim.cancel(self.readout_timer)
        register_ns = self.registers.timeout_ns(0x0011)
        self.readout_timer = self.sim.at(self.sim.now + register_ns, self.readout_timeout)

    def readout_timeout(self):
        self.readout_timer = None
        subevent = self.open
        if subevent is None:
            return

        # Let the time-out wait while the Ethernet port holds the builder back
        if self.gbe.blocked:
            self.restart_readout_timer()
            return
        pending = [port for port in subevent.ports if port not in subevent.done and port not in subevent.missing]
        if self.timeout_stage == 0:
            pending = [port for port in pending if port not in subevent.passed]
            self.timeout_stage = 1
            self.restart_readout_timer()
        for port in pending:
            subevent.missing.add(port)
        if pending:
            subevent.flags |= se.TRAILER_TIMEOUT
        self.step_builder()

    def late_timeout(self):
        self.late_timer = None
        if self.late is not None:
            if self.gbe.blocked:
                self.late_timer = self.sim.at(self.sim.now + self.registers.timeout_ns(0x0011), self.late_timeout)
                return
            self.late.missing.add(self.late_port)
            self.late.flags |= se.TRAILER_TIMEOUT
            self.close_late()
            self.step_builder()

    def step_builder(self):
        if self.in_reset or self.gbe.in_reset:
            return
        for _ in range(1000000):
            if not self.builder_move():
                return

    def builder_move(self):
        if self.late is not None:
            return self.move_late()
        subevent = self.open
        if subevent is None:
            # Send data held by a port while the builder is idle as late data
            for port in range(1, k.PORTS):
                if self.blocks[port] and port in self.up:
                    self.start_late(port)
                    return True
            return False
        if not subevent.started:
            return self.move_look(subevent)
        return self.move_rotate(subevent)

    def move_look(self, subevent):
        # Look at every port's first packet before the header goes out
        for port in subevent.ports:
            if port in subevent.passed or port in subevent.missing:
                continue
            if not self.blocks[port]:
                return False
            block = self.blocks[port][0]
            if block.first and block.number == subevent.number:
                subevent.passed.add(port)
                continue

            # Leave the transfer of a later queued readout in place and count the port missing here
            if block.first and any(block.number == queued.number and port in queued.ports for queued in self.starts):
                subevent.missing.add(port)
                continue
            self.start_late(port)
            return True
        subevent.started = True
        subevent.sequence = self.next_sequence()
        self.recorder.subevent_start(subevent, self.sim.now)
        self.emit(subevent, [se.header_word(self.address, subevent.number, subevent.readout_type)])
        return True

    def move_rotate(self, subevent):
        live = [port for port in subevent.ports if port not in subevent.done and port not in subevent.missing]
        if not live:
            self.close_open()
            return True
        port = min(live, key=lambda candidate: (subevent.taken[candidate], candidate))
        if not self.blocks[port]:
            return False
        block = self.blocks[port][0]
        if not self.take_block(subevent, port):
            return False
        if block.last:
            subevent.done.add(port)
        if self.timeout_stage == 1:
            self.restart_readout_timer()
        return True

    def move_late(self):
        port = self.late_port
        if not self.blocks[port]:
            return False
        block = self.blocks[port][0]
        if block.first and self.late.taken[port] > 0:
            self.close_late()
            return True
        if not self.take_block(self.late, port):
            return False
        if block.last:
            self.close_late()
        return True

    def start_late(self, port):
        block = self.blocks[port][0]
        late = SubEvent(block.number, 0, 0, [port], late=True)
        late.flags |= se.TRAILER_LATE
        late.started = True
        late.sequence = self.next_sequence()
        self.recorder.subevent_start(late, self.sim.now)
        self.late = late
        self.late_port = port
        self.late_timer = self.sim.at(self.sim.now + self.registers.timeout_ns(0x0011), self.late_timeout)
        self.emit(late, [se.header_word(self.address, late.number, 0)])

    def close_late(self):
        self.sim.cancel(self.late_timer)
        self.late_timer = None
        self.close_subevent(self.late)
        self.late = None
        self.late_port = None

    def close_open(self):
        subevent = self.open
        self.sim.cancel(self.readout_timer)
        self.readout_timer = None
        self.close_subevent(subevent)
        self.open = None
        missing = port_mask(subevent.missing)
        status = subevent.status | (k.MISSING_STATUS_BIT if missing else 0)
        reply = pk.reply_transfer(self.address, subevent.source, subevent.number, [], status, missing)
        self.sim.at(self.sim.now + self.merge_ns, self.readout_closed, reply)
        self.open_next()

    def readout_closed(self, reply):
        if self.in_reset:
            return
        self.send_up(READOUT, reply)
        self.outstanding -= 1
        self.readd(READOUT)
        self.forward_readout()
        self.step_builder()

    def take_block(self, subevent, port):
        block = self.blocks[port][0]
        words = se.block_words(port, self.block_flags(block), block.packets)
        if not self.gbe.room(len(words) + 2 + k.DATAGRAM_WORDS):
            self.gbe.blocked = True
            return False
        self.gbe.blocked = False
        self.blocks[port].popleft()
        self.release_block(port, block)
        subevent.taken[port] += 1

        # Compare the TRM checksum with the DAT half-words of the whole transfer
        if block.first:
            subevent.sums[port] = 0
        if port in subevent.sums:
            dats = [payload for ptype, payload in block.packets if ptype == DAT]
            subevent.sums[port] = (subevent.sums[port] + pk.dat_checksum(dats)) & 0xFFFF
        if block.last:
            trailer = pk.trm_fields(block.packets[-1][1])
            subevent.status |= trailer["status"]
            if port in subevent.sums and trailer["checksum"] != subevent.sums[port]:
                subevent.errors.add(port)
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
        while len(subevent.pending_words) > k.DATAGRAM_WORDS:
            self.push_datagram(subevent, subevent.pending_words[:k.DATAGRAM_WORDS], False)
            subevent.pending_words = subevent.pending_words[k.DATAGRAM_WORDS:]

    def push_datagram(self, subevent, chunk, last):
        flags = (0x80 if last else 0) | (0x40 if subevent.late else 0)
        head = subevent.sequence.to_bytes(4, "big") + subevent.fragment_index.to_bytes(2, "big")
        head += bytes([flags, k.FRAGMENT_VERSION])
        data = head + b"".join(word.to_bytes(8, "big") for word in chunk)
        subevent.fragment_index += 1
        self.gbe.push(data, (subevent.sequence, subevent.serial), len(chunk))

    def close_subevent(self, subevent):
        if subevent.sequence is None:
            subevent.sequence = self.next_sequence()
            self.recorder.subevent_start(subevent, self.sim.now)
            self.emit(subevent, [se.header_word(self.address, subevent.number, subevent.readout_type)])
        missing = port_mask(subevent.missing)
        errors = port_mask(subevent.errors)
        length = subevent.words_sent + 2
        self.emit(subevent, se.trailer_words(missing, errors, subevent.flags, length, subevent.sequence))
        self.push_datagram(subevent, subevent.pending_words, True)
        subevent.pending_words = []
        self.recorder.subevent(subevent, missing, errors, length, self.sim.now)

    # Resets of hub clock domains
    def core_reset(self, length):
        self.in_reset = True
        for port in sorted(self.up):
            self.port_down(port, False)
        for channel in (TRIGGER, SLOW):
            for merge in self.merges[channel]:
                self.sim.cancel(merge.timer)
        self.sim.cancel(self.readout_timer)
        self.sim.cancel(self.late_timer)
        self.clear_core()
        self.registers.reset()
        self.gbe.clear()
        self.gbe.enabled = False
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
        self.blocked = False
        self.current = None
        self.paused_until = 0
        self.in_reset = False
        self.rx_reset = False
        self.room_changed = None
        self.wake = None
        self.enabled = False

    def room(self, words):
        return self.fill + words <= k.GBE_FIFO_WORDS

    def push(self, data, sequence, words):
        self.queue.append((data, sequence, words))
        self.fill += words
        self.kick()

    # Start no frame until ETHERNET_CONTROL enables the port
    def set_enable(self, value):
        self.enabled = value
        self.kick()

    def kick(self):
        if self.busy or self.in_reset or not self.enabled or not self.queue:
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
        self.current = None
        self.fill -= words
        self.recorder.datagram(data, sequence, self.sim.now)
        if self.room_changed:
            self.room_changed()
        self.kick()

    def pause(self, quanta):
        if self.rx_reset:
            return
        self.paused_until = self.sim.now + quanta * k.PAUSE_QUANTUM_NS
        if self.wake is not None:
            self.sim.cancel(self.wake)
            self.wake = None
        self.kick()

    def clear(self):
        if self.busy:
            data, sequence, words = self.current[3]
            self.sim.cancel(self.current)
            self.recorder.datagram_lost(data, sequence, self.sim.now)
            self.busy = False
        for data, sequence, words in self.queue:
            self.recorder.datagram_lost(data, sequence, self.sim.now)
        self.queue.clear()
        self.fill = 0

    def tx_reset(self, length):
        self.in_reset = True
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
