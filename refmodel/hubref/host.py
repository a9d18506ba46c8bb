# Host port model

import re
from collections import deque

from . import constants as k
from .constants import DAT, HDR, TRM, SLOW, TYPE_NAMES
from . import packets as pk
from .hub import Hub

HOST_SOURCE = 0x0002
READ, WRITE = 0x01, 0x02

# Bytes move over the FT232H bus at one per host cycle when reading and one per five
# when writing (PIN_STAGES + 3 with I/O registers), so a reply is far slower than its request.
HOST_CYCLE_NS = 16.667
READ_BYTE_NS = {"nominal": 2 * HOST_CYCLE_NS, "behaviour": 6 * HOST_CYCLE_NS}
REQUEST_LATENCY_NS = {"nominal": 400, "behaviour": 3000}
WRITE_BYTE_NS = 5 * HOST_CYCLE_NS
REPLY_GAP_NS = 2000

# Trace registers whose value depends on the hub's timing, checked by the trace check instead
TRACE_READ_ADDRESS = 0x0106
TRACE_DATA = (0x0107, 0x0108, 0x0109, 0x010A)
TIMING_REGISTERS = (0x0105, 0x0107, 0x0108, 0x0109, 0x010A, 0x010C, 0x010D)

EVENT_KINDS = ("host", "readback")


class HostTransfer(list):
    pass


def expand(scenario, item, time):
    # Build the host events of one scenario item
    source = pk.MASK16 & int(str(item.get("source", HOST_SOURCE)), 0)
    target = int(str(item.get("target", "0xFFFF")), 0)
    number = int(str(item["number"]), 0)
    if item["do"] == "readback":
        per_request = int(item.get("records_per_request", 12))
        return [{"time": time, "port": "host", "event": "trace_readback", "source": source, "target": target,
                 "number": number, "per_request": per_request}]
    accesses = []
    for access in item.get("accesses", []):
        command = WRITE if access[0] == "write" else READ
        data = int(str(access[2]), 0) if len(access) > 2 else 0
        accesses.append(pk.slow_access(command, int(str(access[1]), 0), data))
    packets = pk.slow_request(source, target, number, accesses)
    return [{"time": time, "port": "host", "event": "host", "packets": packets, "number": number}]


def stimulus_lines(scenario, order):
    # Host lines of the stimulus, as (time, order, text)
    lines = []
    for index, event in enumerate(scenario.events):
        if event["event"] == "host":
            for ptype, payload in event["packets"]:
                lines.append((event["time"], order + index, "%d host send %s %016x" % (
                    event["time"], TYPE_NAMES[ptype], payload)))
        elif event["event"] == "trace_readback":
            lines.append((event["time"], order + index, "%d host readback %04x %04x %04x %d" % (
                event["time"], event["source"], event["target"], event["number"], event["per_request"])))
    return lines


class HostPort:
    """The FT232H, the host bridge and the crossbar's routing of host replies."""

    def __init__(self, run):
        self.run = run
        self.sim = run.sim
        self.hub = run.hub
        speed = "behaviour" if run.corner["name"] == "behaviour" else "nominal"
        self.read_byte_ns = READ_BYTE_NS[speed]
        self.latency_ns = REQUEST_LATENCY_NS[speed]
        self.log = []
        self.readback_log = []
        self.owed = []
        self.sent = []
        self.reset_until = -1
        self.write_free = 0
        self.readback_at = None
        self.pending_entry = None
        self.problems = []
        self.install()

    # Route the merged reply of a host request to the host instead of the uplink
    def install(self):
        hub = self.hub
        forward = Hub.forward_slow.__get__(hub)
        open_merge = Hub.open_merge.__get__(hub)
        close_merge = Hub.close_merge.__get__(hub)

        def forward_slow():
            transfer = None
            if not hub.merges[SLOW] and hub.slow_waiting and not hub.in_reset:
                transfer = hub.slow_waiting[0]
            self.pending_entry = getattr(transfer, "entry", None)
            forward()
            self.pending_entry = None

        def open_wrapper(channel):
            merge = hub.merges[channel][0]
            if channel == SLOW and not hasattr(merge, "origin"):
                merge.origin = self.pending_entry
            open_merge(channel)

        def close_wrapper(channel):
            entry = getattr(hub.merges[channel][0], "origin", None) if channel == SLOW else None
            if entry is None:
                close_merge(channel)
                return
            saved = hub.__dict__.get("send_up")
            hub.send_up = lambda _, reply: self.reply(entry, reply)
            try:
                close_merge(channel)
            finally:
                if saved is None:
                    del hub.send_up
                else:
                    hub.send_up = saved

        hub.forward_slow = forward_slow
        hub.open_merge = open_wrapper
        hub.close_merge = close_wrapper

    # A request reaches the crossbar once its bytes are read
    def request(self, event):
        start = max(self.sim.now, self.reset_until)
        taken = start + 10 * len(event["packets"]) * self.read_byte_ns + self.latency_ns
        entry = {"number": event["number"], "sent": self.sim.now, "taken": taken, "discarded": False}
        self.sent.append(entry)
        self.sim.at(taken, self.taken, entry, event["packets"])

    def taken(self, entry, packets):
        if self.hub.in_reset or self.sim.now < self.reset_until:
            self.problems.append("host request %d read during a reset" % entry["number"])
            return
        transfer = HostTransfer(packets)
        transfer.entry = entry
        self.owed.append(entry)

        # A request for the hub alone may wait for an open merge, because no front end answers it
        target = pk.hdr_fields(packets[0][1])["target"]
        if target == self.hub.address and self.hub.merges[SLOW]:
            self.hub.slow_waiting.append(transfer)
            self.hub.forward_slow()
            return
        self.hub.request_in(SLOW, transfer)

    def reply(self, entry, packets):
        if self.hub.in_reset:
            return
        if entry in self.owed:
            self.owed.remove(entry)
        if entry["discarded"]:
            self.run.recorder.note("host reply %d discarded after a host reset" % entry["number"])
            return
        start = max(self.sim.now, self.write_free)
        done = start + 10 * len(packets) * WRITE_BYTE_NS
        self.write_free = done
        entry["replied"] = done
        self.log.append((done, [(ptype, payload) for ptype, payload in packets]))

    def reset(self, length):
        now = self.sim.now
        if self.write_free > now:
            self.problems.append("host reset at %d ns while a reply is being sent" % now)
        for entry in self.sent:
            if entry["sent"] < now < entry["taken"]:
                self.problems.append("host reset at %d ns while request %d is being read" % (now, entry["number"]))
        for entry in self.owed:
            entry["discarded"] = True
        self.reset_until = now + length

    def readback(self, event):
        # The model's own readback, for its observation; the check matches it with a wildcard
        from .trace import readback_replies
        self.readback_at = self.sim.now
        start = max(self.sim.now, self.write_free)
        for transfer in readback_replies(self.run.trace, self.hub.address, event["source"], event["number"],
                                         event["per_request"]):
            start += 10 * len(transfer) * (WRITE_BYTE_NS + self.read_byte_ns) + REPLY_GAP_NS
            self.readback_log.append((start, transfer))


def reply_texts(transfer, address):
    # Write a reply as packet texts, leaving the timing-dependent trace values free
    texts = []
    for ptype, payload in transfer:
        text = "%s %016x" % (TYPE_NAMES[ptype], payload)
        if ptype == DAT and payload >> 48 == address and (payload >> 32) & 0xFFFF in TIMING_REGISTERS:
            text = text[:12] + "_" * 8
        texts.append(text)
    return texts


def expected(scenario, runs):
    # Alternative reply sequences over the corners, then the spacing rules of the case
    alternatives = []
    for run, _ in runs:
        host = run.host
        if host.problems:
            raise ValueError("%s: %s" % (scenario.name, host.problems[0]))
        sequence = [reply_texts(transfer, run.hub.address) for _, transfer in host.log]
        if host.readback_at is not None:
            sequence.append("*")
        if sequence not in alternatives:
            alternatives.append(sequence)

        # The host waits for each reply before its next request
        for before, after in zip(host.sent, host.sent[1:]):
            if "replied" in before and after["sent"] < before["replied"] + REPLY_GAP_NS:
                raise ValueError("%s: host request %d at %d ns before the reply to %d is in (%d ns)" % (
                    scenario.name, after["number"], after["sent"], before["number"], before["replied"]))
    if not any(run.host.sent or run.host.readback_at is not None for run, _ in runs):
        return []
    return alternatives


# Observation lines of the host port
LINE_HOST = re.compile(r"^(\d+) host rx (HDR|DAT|TRM) ([0-9a-fA-F]{16})$")


def group(packets):
    transfers = []
    current = []
    for _, text in packets:
        if text.startswith("HDR") and current:
            transfers.append(current)
            current = []
        current.append(text)
        if text.startswith("TRM"):
            transfers.append(current)
            current = []
    if current:
        transfers.append(current)
    return transfers


def same(pattern, text):
    return len(pattern) == len(text) and all(want in ("_", got) for want, got in zip(pattern, text))


def same_transfer(pattern, transfer):
    return len(pattern) == len(transfer) and all(same(want, got) for want, got in zip(pattern, transfer))


def match(expected_items, observed):
    # Track every observed position that the expected items so far can reach
    positions = {0}
    for index, item in enumerate(expected_items):
        reached = set()
        for position in positions:
            if item == "*":
                reached.update(range(position, len(observed) + 1))
            elif isinstance(item, dict):
                reached.add(position)
                if position < len(observed) and same_transfer(item["optional"], observed[position]):
                    reached.add(position + 1)
            elif position < len(observed) and same_transfer(item, observed[position]):
                reached.add(position + 1)
        if not reached:
            return False, index, max(positions)
        positions = reached
    return len(observed) in positions, len(expected_items), max(positions)


def check(checker, alternatives, packets):
    # Compare the host's replies with the model's, when the case has host traffic
    observed = group(packets)
    if not alternatives:
        checker.result("host replies", not observed, "%d replies with no host request" % len(observed))
        return
    best = None
    for alternative in alternatives:
        good, expected_index, observed_index = match(alternative, observed)
        if good:
            checker.result("host replies", True)
            return
        if best is None or expected_index > best[1]:
            best = (alternative, expected_index, observed_index)
    alternative, expected_index, observed_index = best
    want = alternative[expected_index] if expected_index < len(alternative) else "end"
    got = observed[observed_index] if observed_index < len(observed) else "end"
    checker.result("host replies", False, "reply %d expected %s, observed %s (%d expected, %d observed)" % (
        observed_index, " | ".join(want[:3]) if isinstance(want, list) else want,
        " | ".join(got[:3]) if isinstance(got, list) else got, len(alternative), len(observed)))
