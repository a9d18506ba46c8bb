# Trace capture model and record check

from . import constants as k
from .constants import HDR, DAT, TRM, EOB, ACK, TRIGGER
from .hub import Hub
from . import packets as pk

READ, WRITE = 0x01, 0x02
STATUS_READ_ONLY = 0x4

CONTROL, PORTS, PRE, POST, STATUS, POINTER, READ_ADDRESS = 0x0100, 0x0101, 0x0102, 0x0103, 0x0104, 0x0105, 0x0106
READ_DATA = (0x0107, 0x0108, 0x0109, 0x010A)
COMMAND, TRIGGER_INDEX, WRITTEN, LOST = 0x010B, 0x010C, 0x010D, 0x010E
SETTING_MASKS = {CONTROL: 0xFFFF0003, PORTS: 0x1F1F1F, PRE: 0x3FFFFF, POST: 0x3FFFFF}

STOPPED, RING, PRE_WINDOW, ARMED, POST_WINDOW, DONE = 0, 1, 2, 3, 4, 5
TRIGGERED, STOPPED_BY_COMMAND, REFUSED, INITIALIZED = 0x10, 0x20, 0x40, 0x100

# The SDRAM is ready 100 us after its reset. Time 0 of a case follows the power-on
# reset by the lanes' start-up, so a case reads the status only well clear of this.
SDRAM_INIT_NS = 100_000
INIT_DONE_NS = 80_000
INIT_MARGIN_NS = 20_000

# One slot of a lane in time-base counts (8 ns), and the merge's order slack between sides
SLOT_COUNTS = 27
READBACK_NS_PER_RECORD = 6500
SIDE_SLACK_COUNTS = 16
LEFT = set(range(0, 7))


class TraceModel:
    """The trace registers as the host sees them, and the records that the capture takes."""

    def __init__(self, run):
        self.run = run
        self.sim = run.sim
        self.hub = run.hub
        self.settings = {}
        self.ready_at = INIT_DONE_NS
        self.started_at = None
        self.problems = []
        self.clear()
        receive = Hub.receive.__get__(self.hub)

        def tap(port, channel, ptype, payload):
            self.take(port, channel, ptype, payload)
            receive(port, channel, ptype, payload)
        self.hub.receive = tap

    def clear(self):
        self.settings = {CONTROL: 0, PORTS: 0, PRE: 0, POST: 0}
        self.state = STOPPED
        self.flags = 0
        self.read_address = 0
        self.records = 0
        self.post = 0
        self.trigger_index = 0
        self.written = []
        self.sequence = {}
        self.sides = set()

    # Keep the model's own record words, for its observation of a readback
    def record(self, port, channel, ptype, payload, flags):
        side = port in LEFT
        if side not in self.sides:
            flags |= 0x08
            self.sides.add(side)
        sequence = self.sequence.get((port, channel), 0)
        self.sequence[(port, channel)] = (sequence + 1) & 0xFF
        header = (ptype << 12) | (channel << 8) | sequence
        self.written.append(((self.sim.now // 8) & 0xFFFFFFFF, (port << 24) | (flags << 16) | header,
                             payload >> 32, payload & 0xFFFFFFFF))

    def chosen(self):
        ports = set()
        value = self.settings[PORTS]
        for selector in range(3):
            field = (value >> (8 * selector)) & 0x1F
            if field & 0x10 and field & 0xF <= 12:
                ports.add(field & 0xF)
        return ports

    # Count the records of the chosen ports and fire on the trigger
    def take(self, port, channel, ptype, payload):
        if self.state in (STOPPED, DONE):
            return
        control = self.settings[CONTROL]
        if self.state == ARMED and port == 0 and channel == TRIGGER and ptype == HDR:
            if control & 0x2 or payload & 0xFFFF == control >> 16:
                self.trigger_index = self.records
                self.records += 1
                self.record(0, channel, ptype, payload, 0x01)
                self.flags |= TRIGGERED
                self.state = POST_WINDOW if self.settings[POST] else DONE
                return
        if port not in self.chosen():
            return
        self.records += 1
        self.record(port, channel, ptype, payload, 0)
        if self.state == PRE_WINDOW and self.records >= self.settings[PRE]:
            self.state = ARMED
        elif self.state == POST_WINDOW:
            self.post += 1
            if self.post >= self.settings[POST]:
                self.state = DONE

    def sdram_reset(self, length):
        self.clear()
        self.started_at = None
        self.ready_at = self.sim.now + length + SDRAM_INIT_NS

    def status(self):
        now = self.sim.now
        if abs(now - self.ready_at) < INIT_MARGIN_NS:
            self.problems.append("TRACE_STATUS read at %d ns, too close to the end of the SDRAM start-up" % now)
        ready = INITIALIZED if now >= self.ready_at else 0
        return self.state | self.flags | ready

    def access(self, command, register, data):
        # Return the reply data and status bits of one access to the trace registers
        if register in SETTING_MASKS:
            if command == WRITE:
                if self.state in (STOPPED, DONE):
                    self.settings[register] = data & SETTING_MASKS[register]
                else:
                    self.flags |= REFUSED
                return data, 0
            return self.settings[register], 0
        if register == READ_ADDRESS:
            if command == WRITE:
                self.read_address = data & 0x3FFFFF
                return data, 0
            return self.read_address, 0
        if register == COMMAND:
            if command == WRITE:
                self.command(data)
                return data, 0
            return 0, 0
        if command == WRITE:
            return data, STATUS_READ_ONLY
        if register == STATUS:
            return self.status(), 0
        if register == READ_DATA[3]:
            self.read_address = (self.read_address + 1) & 0x3FFFFF
        if register in (POINTER, WRITTEN):
            return self.records, 0
        if register == TRIGGER_INDEX:
            return self.trigger_index, 0
        return 0, 0

    def command(self, data):
        if data & 0x4:
            self.flags &= ~REFUSED
        if data & 0x1 and self.state in (STOPPED, DONE):
            self.flags &= REFUSED
            self.records = 0
            self.post = 0
            self.started_at = self.sim.now
            self.state = PRE_WINDOW if self.settings[CONTROL] & 0x1 else RING
            if self.state == PRE_WINDOW and self.settings[PRE] == 0:
                self.state = ARMED
        elif data & 0x2 and self.state not in (STOPPED, DONE):
            self.state = STOPPED
            self.flags |= STOPPED_BY_COMMAND


def readback_replies(trace, address, source, number, per_request):
    # The replies that the host would receive when it reads back the model's own records
    replies = []
    for first in range(0, len(trace.written), per_request):
        words = [pk.slow_reply_word(address, READ_ADDRESS, first)]
        for record in trace.written[first:first + per_request]:
            words += [pk.slow_reply_word(address, register, value) for register, value in zip(READ_DATA, record)]
        replies.append(pk.reply_transfer(address, source, number, words, 0, 0))
        number = (number + 1) & 0xFFFF
    return replies


def expected(scenario, runs):
    # What the check needs: the window, the trigger and each chosen port's packets after the start
    run, _ = runs[0]
    for other, _ in runs:
        if other.trace.problems:
            raise ValueError("%s: %s" % (scenario.name, other.trace.problems[0]))
    trace = run.trace
    control = trace.settings[CONTROL]
    if trace.started_at is None or not control & 0x1:
        return None
    packets = {}
    for port in sorted(trace.chosen()):
        for time, channel, ptype, payload in run.links[port].far_tx.sent_log:
            if time >= trace.started_at:
                packets.setdefault("%d/%d" % (port, channel), []).append("%d %016x" % (ptype, payload))
    triggers = ["%016x" % payload for time, channel, ptype, payload in run.links[0].far_tx.sent_log
                if channel == TRIGGER and ptype == HDR and time >= trace.started_at
                and (control & 0x2 or payload & 0xFFFF == control >> 16)]
    if not triggers:
        raise ValueError("%s: no trigger reaches the armed capture" % scenario.name)

    # The host reads a record in about 6 us, so leave the readback that long
    readbacks = [event["time"] for event in scenario.events if event["event"] == "trace_readback"]
    if readbacks and readbacks[0] + trace.records * READBACK_NS_PER_RECORD > scenario.end_ns:
        raise ValueError("%s: the readback of about %d records needs end_ns of at least %d" % (
            scenario.name, trace.records, readbacks[0] + trace.records * READBACK_NS_PER_RECORD))
    return {"ports": sorted(trace.chosen()), "pre": trace.settings[PRE], "post": trace.settings[POST],
            "trigger": triggers[0], "packets": packets, "model_records": trace.records}


def observed_records(packets):
    # Rebuild the records and the last value of each trace register from the host's reply DATs
    records = {}
    values = {}
    index = None
    words = []
    repeated = 0
    for _, text in packets:
        if not text.startswith("DAT"):
            continue
        word = int(text.split()[1], 16)
        register = (word >> 32) & 0xFFFF
        data = word & 0xFFFFFFFF
        values[register] = data
        if register == READ_ADDRESS:
            index = data
            words = []
        elif register in READ_DATA and index is not None:
            if register != READ_DATA[len(words)]:
                words = []
                continue
            words.append(data)
            if len(words) == 4:
                if index in records:
                    repeated += 1
                records[index] = tuple(words)
                index += 1
                words = []
    return records, values, repeated


def check(checker, want, packets):
    # Compare the records read over the host port with what crossed the chosen ports
    if want is None:
        return
    records, values, repeated = observed_records(packets)
    written = values.get(WRITTEN)
    pointer = values.get(POINTER)
    trigger_index = values.get(TRIGGER_INDEX)
    if written is None or pointer is None or trigger_index is None:
        checker.result("trace counts", False, "TRACE_RECORDS_WRITTEN, TRACE_WRITE_POINTER or "
                       "TRACE_TRIGGER_INDEX never read")
        return
    checker.result("trace counts", written == pointer == trigger_index + 1 + want["post"]
                   and trigger_index >= want["pre"],
                   "written %d, pointer %d, trigger index %d, windows %d and %d" % (
                       written, pointer, trigger_index, want["pre"], want["post"]))
    missing = [index for index in range(written) if index not in records]
    checker.result("trace readback", not missing and not repeated and len(records) == written,
                   "%d of %d records read, %d read twice, first missing %s" % (
                       len(records), written, repeated, missing[:1]))
    if not records:
        return

    # fields of every record
    # The power-on reset restarts the time base, so the first record of each side
    # carries the time-restart flag and every later one none.
    problems = []
    chosen = set(want["ports"])
    streams = {}
    order = []
    sides_seen = set()
    for index in sorted(records):
        stamp, fields, high, low = records[index]
        port, flags, header = (fields >> 24) & 0xF, (fields >> 16) & 0xFF, fields & 0xFFFF
        ptype, channel, sequence = header >> 12, (header >> 8) & 0xF, header & 0xFF
        payload = (high << 32) | low
        if index == trigger_index:
            if port != 0 or flags != 0x01 or fields >> 28 or ptype != HDR or channel != 0 \
                    or "%016x" % payload != want["trigger"]:
                problems.append("trigger record %d is %08x %08x%08x" % (index, fields, high, low))
            order.append((index, port, stamp))
            continue
        side = port in LEFT
        restart = 0x08 if side not in sides_seen else 0x00
        sides_seen.add(side)
        if fields >> 28 or flags != restart or port not in chosen or ptype > ACK or channel > 2 \
                or (ptype in (EOB, ACK) and channel != 1):
            problems.append("record %d has fields %08x" % (index, fields))
            continue
        streams.setdefault((port, channel), []).append((index, ptype, sequence, payload))
        order.append((index, port, stamp))
    checker.result("trace record fields", not problems, "; ".join(problems[:3]))

    # sequence numbers and packets of each port and channel
    for (port, channel), items in sorted(streams.items()):
        gaps = [(a[0], a[2], b[2]) for a, b in zip(items, items[1:]) if (a[2] + 1) & 0xFF != b[2]]
        model = want["packets"].get("%d/%d" % (port, channel), [])
        seen = ["%d %016x" % (ptype, payload) for _, ptype, _, payload in items if ptype in (HDR, DAT, TRM)]
        differ = next((position for position, text in enumerate(seen)
                       if position >= len(model) or model[position] != text), None)
        detail = []
        if gaps:
            detail.append("sequence %d then %d at record %d" % (gaps[0][1], gaps[0][2], gaps[0][0]))
        if differ is not None:
            detail.append("packet %d is %s, model %s" % (differ, seen[differ],
                                                          model[differ] if differ < len(model) else "none"))
        checker.result("trace port %d channel %d" % (port, channel), not gaps and differ is None,
                       "; ".join(detail))

    # timestamps: one slot apart on a port, in order on a side, close across sides
    problems = []
    last_port = {}
    last_side = {}
    latest = None
    for index, port, stamp in order:
        side = port in LEFT
        if port in last_port and stamp - last_port[port] < SLOT_COUNTS:
            problems.append("record %d of port %d only %d counts after the last" % (index, port,
                                                                                   stamp - last_port[port]))
        if side in last_side and stamp < last_side[side]:
            problems.append("record %d older than the record before it on its side" % index)
        if latest is not None and stamp + SIDE_SLACK_COUNTS < latest:
            problems.append("record %d is %d counts older than one written before it" % (index, latest - stamp))
        last_port[port] = stamp
        last_side[side] = stamp
        latest = stamp if latest is None else max(latest, stamp)
    checker.result("trace timestamps", not problems, "; ".join(problems[:3]))
