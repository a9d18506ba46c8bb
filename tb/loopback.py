#!/usr/bin/env python3
# Far-end loopback test
import argparse
import random
import re
import shlex
import subprocess
import sys

END_NS = 360000
RESTART_QUIET_NS = 240000
RESTART_BUSY_NS = 275000
LOSS_UNTIL_NS = 285000
KINDS = ["pkt0", "pkt1", "pkt2", "IDL", "RTR", "RSM", "STU"]

# End A is the uplink far end (port 0), so it logs trig_first, and end B is port 2.
PORT_NUMBER = {1: 0, 2: 2}
END_OF_PORT = {0: 1, 2: 2}
WIRE_LATENCY_NS = (220, 228)


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.transfers = []
        self.planted = {1: 0, 2: 0}
        self.triggers = []

    def add(self, time_ns, port, text):
        self.lines.append((time_ns, port, text))

    # Queue one transfer and remember it for the delivery check.
    def transfer(self, time_ns, port, channel, data_count, trigger=False):
        index = len(self.transfers)
        if trigger:
            number = len(self.triggers) + 1
            self.triggers.append((time_ns, number))
            packets = [("HDR", (port << 48) | (0xFFFF << 32) | (0x11 << 24) | number)]
        else:
            packets = [("HDR", (port << 48) | (0x0001 << 32) | (data_count << 16) | (index & 0xFFFF))]
            for k in range(data_count):
                packets.append(("DAT", (port << 60) | (channel << 56) | (index << 24) | k))
            packets.append(("TRM", (port << 48) | ((index & 0xFFFF) << 32) | 0x5A5A))
        for kind, payload in packets:
            self.add(time_ns, port, "send %d %s %016x" % (channel, kind, payload))
        self.transfers.append({"time": time_ns, "port": port, "channel": channel, "packets": packets})

    def corrupt(self, time_ns, port, kind, direction):
        self.add(time_ns, port, "corrupt %s %s" % (kind, direction))
        self.planted[port] += 1

    def text(self):
        ordered = sorted(self.lines, key=lambda line: line[0])
        return "".join("%d %d %s\n" % (time_ns, PORT_NUMBER[port], text) for time_ns, port, text in ordered) \
            + "%d hub end\n" % END_NS


# Build the scenario: errors, drops, a quiet restart and a restart in mid-traffic.
def build_stimulus(seed):
    stimulus = Stimulus(seed)
    pick = stimulus.random

    # traffic with planted errors
    for step in range(30):
        time_ns = 5000 + step * 5000
        stimulus.transfer(time_ns, 1, 0, 0, trigger=True)
        stimulus.transfer(time_ns + 400, 2, 0, 0)
        stimulus.transfer(time_ns + 500, 1, 1, 0)
        stimulus.transfer(time_ns + 700, 2, 1, 140 if step == 3 else pick.randint(0, 8))
        stimulus.transfer(time_ns + 900, 1, 2, pick.randint(1, 3))
        stimulus.transfer(time_ns + 900, 2, 2, pick.randint(0, 3))
        if step % 2 == 0:
            port = 1 + (step // 2) % 2
            stimulus.corrupt(time_ns + 1200, port, pick.choice(KINDS[:4]), pick.choice(["in", "out"]))
    for time_ns in (20000, 21000, 22000):
        stimulus.transfer(time_ns, 1, 1, 80)

    # errors on the retransmit request and the resend marker
    for port in (1, 2):
        for direction in ("in", "out"):
            base = 60000 + port * 12000 + (3000 if direction == "out" else 0)
            other = 3 - port
            if direction == "in":
                stimulus.corrupt(base, other, "pkt1", "in")
                stimulus.corrupt(base, port, "RTR", "in")
                stimulus.corrupt(base + 1500, other, "pkt2", "out")
                stimulus.corrupt(base + 1500, port, "RSM", "in")
            else:
                stimulus.corrupt(base, port, "pkt0", "in")
                stimulus.corrupt(base, port, "RTR", "out")
                stimulus.corrupt(base + 1500, port, "pkt1", "in")
                stimulus.corrupt(base + 1500, port, "RSM", "out")

    # lane drops with the session kept
    stimulus.corrupt(169000, 1, "STU", "in")
    stimulus.corrupt(169000, 1, "STU", "out")
    stimulus.add(170000, 1, "drop noise")
    stimulus.transfer(172000, 1, 2, 5)
    stimulus.transfer(172000, 1, 0, 0, trigger=True)
    stimulus.transfer(172500, 2, 1, 60)
    stimulus.add(180000, 1, "resume")
    stimulus.transfer(199000, 2, 1, 40)
    stimulus.add(200000, 2, "drop low")
    stimulus.transfer(201000, 2, 2, 2)
    stimulus.add(210000, 2, "resume")

    # quiet restart, then a restart in mid-traffic
    stimulus.add(RESTART_QUIET_NS, 2, "restart")
    for step in range(20):
        time_ns = 250000 + step * 2500
        stimulus.transfer(time_ns, 1, 0, 0, trigger=True)
        stimulus.transfer(time_ns + 300, 2, 1, pick.randint(2, 8))
        stimulus.transfer(time_ns + 600, 1, 2, 2)
        stimulus.transfer(time_ns + 600, 2, 2, 1)
    stimulus.add(RESTART_BUSY_NS, 1, "restart")
    return stimulus


def run(binary, stimulus_path, seed):
    command = shlex.split(binary) + ["+stim=" + stimulus_path, "+end_ns=%d" % END_NS, "+error_from_ns=10000",
               "+error_to_ns=150000", "+error_interval_ns=15000", "+seed=%d" % seed]
    print("loopback: running %s" % " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def is_subsequence(part, whole):
    position = 0
    for item in part:
        while position < len(whole) and whole[position] != item:
            position += 1
        if position == len(whole):
            return False
        position += 1
    return True


def check(stimulus, output):
    results = []

    def verdict(name, passed, detail=""):
        results.append(passed)
        print("%s %s%s" % ("PASS" if passed else "FAIL", name, (": " + detail) if detail and not passed else ""), flush=True)

    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    verdict("no protocol errors reported", not errors, "; ".join(errors[:5]))

    received = {}
    trig_last = {}
    for line in output.splitlines():
        match = re.match(r"OBS (\d+) (\d+) rx (\d) (HDR|DAT|TRM) ([0-9a-f]{16})$", line)
        if match:
            key = (END_OF_PORT[int(match.group(2))], int(match.group(3)))
            kind = match.group(4)
            received.setdefault(key, []).append((kind, int(match.group(5), 16)))
        match = re.match(r"OBS (\d+) (\d+) (trig_first|trig_last) (\d+)$", line)
        if match:
            key = (match.group(3), END_OF_PORT[int(match.group(2))])
            trig_last.setdefault(key, {}).setdefault(int(match.group(4)), int(match.group(1)))

    # delivery in order, complete outside the loss window
    for sender in (1, 2):
        for channel in range(3):
            receiver = 3 - sender
            sent = []
            required = []
            for transfer in sorted(stimulus.transfers, key=lambda item: item["time"]):
                if transfer["port"] != sender or transfer["channel"] != channel:
                    continue
                sent.extend(transfer["packets"])
                if not (RESTART_QUIET_NS + 10000 <= transfer["time"] < LOSS_UNTIL_NS):
                    required.extend(transfer["packets"])
            got = received.get((receiver, channel), [])
            verdict("stream %d->%d channel %d in order" % (sender, receiver, channel), is_subsequence(got, sent),
                    "%d received, %d sent" % (len(got), len(sent)))
            verdict("stream %d->%d channel %d complete" % (sender, receiver, channel), is_subsequence(required, got),
                    "%d received, %d required" % (len(got), len(required)))
            verdict("stream %d->%d channel %d no duplicates" % (sender, receiver, channel), len(set(got)) == len(got))

    required_triggers = [number for time_ns, number in stimulus.triggers
                         if not (RESTART_QUIET_NS + 10000 <= time_ns < LOSS_UNTIL_NS)]
    first = trig_last.get(("trig_first", 1), {})
    last = trig_last.get(("trig_last", 2), {})
    verdict("trig_first for every trigger", all(number in first for number in required_triggers),
            "missing %s" % [n for n in required_triggers if n not in first])
    verdict("trig_last for every trigger", all(number in last for number in required_triggers),
            "missing %s" % [n for n in required_triggers if n not in last])

    # an undisturbed trigger takes one slot plus the wire
    latencies = [last[number] - first[number] for number in required_triggers if number in first and number in last]
    inside = [value for value in latencies if WIRE_LATENCY_NS[0] <= value <= WIRE_LATENCY_NS[1]]
    verdict("trigger latency of one slot plus the wire", latencies and min(latencies) >= WIRE_LATENCY_NS[0]
            and len(inside) >= 0.8 * len(latencies), "latencies %s" % sorted(latencies)[:10])

    # counters that show each mechanism ran
    stats = {}
    for line in output.splitlines():
        if line.startswith("STATS "):
            fields = line.split()
            stats[END_OF_PORT[int(fields[1])]] = {key: int(value) for key, value in (field.split("=") for field in fields[2:])}
    verdict("counters reported", set(stats) == {1, 2})
    if set(stats) != {1, 2}:
        return results
    for port in (1, 2):
        counters = stats[port]
        verdict("port %d retransmit requests sent" % port, counters["rtr_sent"] > 0)
        verdict("port %d packets replayed" % port, counters["replayed"] > 0)
        verdict("port %d resend markers received" % port, counters["rsm_received"] > 0)
        verdict("port %d blocks acknowledged" % port,
                counters["blocks_sent"] > 0 and counters["acks_received"] >= counters["blocks_sent"] - 1,
                "%d blocks, %d ACKs" % (counters["blocks_sent"], counters["acks_received"]))
        verdict("port %d session resumed after drop" % port, counters["resumed"] >= 1)
        verdict("port %d new sessions" % port, counters["new_sessions"] >= 3, "%d" % counters["new_sessions"])
        verdict("port %d links up" % port, counters["link_ups"] >= 5, "%d" % counters["link_ups"])
        verdict("port %d planted errors applied" % port, counters["corruptions"] == stimulus.planted[port],
                "%d applied, %d planted" % (counters["corruptions"], stimulus.planted[port]))
    verdict("port 2 ACKs held back by a full queue", stats[2]["acks_deferred"] > 0)
    verdict("wire errors planted", "WIRE errors planted 0" not in output)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    stimulus = build_stimulus(arguments.seed)
    stimulus_path = arguments.work + "/stim.txt"
    with open(stimulus_path, "w") as handle:
        handle.write(stimulus.text())
    print("loopback: %d transfers, %d planted errors" % (len(stimulus.transfers), sum(stimulus.planted.values())), flush=True)

    status, output = run(arguments.binary, stimulus_path, arguments.seed)
    with open(arguments.work + "/sim.log", "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("PROGRESS") or line.startswith("LINK"):
            print("loopback: " + line, flush=True)
    results = check(stimulus, output)
    if status != 0:
        print("FAIL simulator exit status %d" % status)
        results.append(False)
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
