#!/usr/bin/env python3
# Planted faults for the reference model tests

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# Each fault is (name, file, original text, replacement)
FAULTS = [
    ("crc polynomial", "packets.py", "^ 0x07) & 0xFF", "^ 0x09) & 0xFF"),
    ("checksum skips a half-word", "packets.py", "for shift in (48, 32, 16, 0):", "for shift in (48, 32, 16):"),
    ("trigger type and info swapped", "packets.py", "length_field = ((trigger_type & 0xFF) << 8) | (info & 0xFF)",
     "length_field = ((info & 0xFF) << 8) | (trigger_type & 0xFF)"),
    ("sub-event version misplaced", "subevent.py", "(SUBEVENT_VERSION << 16)", "(SUBEVENT_VERSION << 8)"),
    ("block cut ignores TRM", "subevent.py", "if len(current) == BLOCK_PACKETS or ptype == TRM:",
     "if len(current) == BLOCK_PACKETS:"),
    ("datagram one word too long", "constants.py", "DATAGRAM_WORDS = 183", "DATAGRAM_WORDS = 184"),
    ("last flag in the late bit", "hub.py", "flags = (0x80 if last else 0)", "flags = (0x40 if last else 0)"),
    ("rotation takes a port whole", "hub.py", "key=lambda candidate: (subevent.taken[candidate], candidate)",
     "key=lambda candidate: (candidate, subevent.taken[candidate])"),
    ("missing status bit not set", "hub.py", "status |= k.MISSING_STATUS_BIT\n        if len(words) > SLOW_REPLY_WORDS",
     "status |= 0\n        if len(words) > SLOW_REPLY_WORDS"),
    ("merge takes any number", "hub.py", "if number == merge.number:", "if True:"),
    ("drop leaves the merge waiting", "hub.py", "                if port in merge.waiting:\n                    merge.waiting.discard(port)\n                    merge.missing.add(port)\n            self.replies",
     "                pass\n            self.replies"),
    ("rejoin during an open merge", "hub.py", "            if self.channel_idle(channel):\n                self.active",
     "            if True:\n                self.active"),
    ("restart not flagged", "hub.py", "                subevent.flags |= se.TRAILER_RESTART\n            if port in self.hung:",
     "                pass\n            if port in self.hung:"),
    ("late header keeps a readout type", "hub.py", "self.emit(late, [se.header_word(self.address, late.number, 0)])",
     "self.emit(late, [se.header_word(self.address, late.number, 1)])"),
    ("hub ignores its group", "hub.py", "or target == k.GROUP_BASE + self.registers.group)", ")"),
    ("register status lost", "hub.py", "            status |= bits\n", "            status |= 0\n"),
    ("optional items always match", "check.py", "                reached.add(position)\n                if position",
     "                reached.update(range(position, len(observed) + 1))\n                if position"),
    ("latency bound too loose", "check.py", "0 <= latency <= limit", "0 <= latency <= limit + 200"),
    ("drop window too loose", "check.py", "downs[0] <= latest", "downs[0] <= latest + 5000"),
    ("readout request not held", "hub.py",
     "        while self.outstanding < OUTSTANDING_READOUTS and self.readout_waiting and not self.in_reset:",
     "        while self.readout_waiting and not self.in_reset:"),
    ("skipped readout waits for the time-out", "hub.py",
     "            if block.first and any(block.number == queued.number and port in queued.ports for queued in self.starts):",
     "            if False:"),
    ("restart leaves the queued readouts", "hub.py", "                    queued.restarted.add(port)", "                    pass"),
    ("merge queue unlimited", "hub.py", "MERGE_QUEUE = 5", "MERGE_QUEUE = 99"),
    ("TRM checksum not compared", "hub.py", 'if port in subevent.sums and trailer["checksum"] != subevent.sums[port]:',
     "if False:"),
    ("trailer length not compared", "check.py", "if last >> 32 != len(words) or", "if False and"),
    ("TTL not checked", "check.py", 'if fields["ttl"] != 64:', "if False:"),
    ("unparsed lines ignored", "check.py", "        self.result(\"parse\", not bad,", "        self.result(\"parse\", True,"),
    ("no block credit at session start", "farend.py", "        self.far_tx.awaiting_ack = True\n",
     "        self.far_tx.awaiting_ack = False\n"),
    ("no wildcard for a sub-event cut by a reset", "generate.py", 'marks = sorted(event["time"] for event in resets)',
     "marks = []"),
    ("uplink request accepted during a rejoin", "generate.py", "        if late:\n            raise ValueError",
     "        if False:\n            raise ValueError"),
    ("front ends answer at the nominal rejoin", "generate.py",
     'corner={"name": "behaviour", "rejoin_ns": k.REJOIN_BOUND_NS}', "corner=CORNERS[0]"),
    ("rejoining ports required for a trigger", "generate.py",
     '        required -= entry.get("rejoining", set())\n', ""),
    ("rejoin bound ignored", "check.py", 'latest = min(time + self.expected["rejoin_bound_ns"], self.expected["end_ns"])',
     'latest = self.expected["end_ns"]'),
    ("trigger exempt behind any corrupted packet", "generate.py", "if number_value in corrupt_in:",
     "if run.links[0].far_tx.corrupted:"),
    ("enable register unknown", "registers.py", "                       0x0048: 0x1}", "                       }"),
    ("front end answers every request at once", "farend.py", "        if self.sending is None and len(self.readouts) == 1:",
     "        if True:"),
    ("rate bound ignored", "check.py", 'rate >= want["bound_mb_s"]', "rate >= 0"),
    ("rate span not required", "check.py", 'if span < want["span_ns"]:', "if span < 0:"),
    ("reply latency unbounded", "check.py", "0 <= latency <= bound,", "0 <= latency,"),
    ("Ethernet port sends before its enable", "hub.py", "if self.busy or self.in_reset or not self.enabled or not self.queue:",
     "if self.busy or self.in_reset or not self.queue:"),
    ("core reset keeps the enable", "hub.py", "        self.gbe.enabled = False\n", ""),
    ("hung front end never dropped", "farend.py",
     "            self.detect = self.sim.at(self.sim.now + self.hang_timeouts_ns, self.hang_dropped)",
     "            self.detect = None"),
    ("hung port dropped at the sixteenth time-out", "constants.py", "HANG_TIMEOUTS = 17", "HANG_TIMEOUTS = 16"),
    ("hung port dropped 16.4 us after its first trigger while more follow", "farend.py",
     "            self.detect = self.sim.at(self.sim.now + self.hang_timeouts_ns, self.hang_dropped)\n",
     "            self.detect = self.sim.at(self.sim.now + self.hang_timeouts_ns, self.hang_dropped)\n"
     "        elif self.hung and channel == TRIGGER and self.port in self.hub.up:\n"
     "            first = self.detect[0] - self.hang_timeouts_ns\n"
     "            self.sim.cancel(self.detect)\n"
     "            self.detect = self.sim.at(max(self.sim.now, first + 16400), self.hang_dropped)\n"),
    ("hung drop bound of 16.5 us while triggers follow", "generate.py",
     "            latest = triggers[0] + k.SLOT_NS + k.LATENCY_BOUND_NS + k.HANG_TIMEOUTS_MAX_NS",
     "            latest = triggers[0] + k.SLOT_NS + k.LATENCY_BOUND_NS + (16500 if len(triggers) > 1 else "
     "k.HANG_TIMEOUTS_MAX_NS)"),
    ("hung drop expected after a resume before the earliest drop", "generate.py",
     "            if back and back[0] <= earliest:", "            if back and back[0] <= triggers[0] + 16400:"),
    ("hung port's rejoin checked from the hang plus the hold-off", "generate.py",
     "max(back, earliest + k.HANG_HOLD_OFF_NS)", "max(back, time + k.HANG_HOLD_OFF_NS)"),
    ("trigger time-outs too far apart", "constants.py", "HANG_TIMEOUT_NS = 540 * 8", "HANG_TIMEOUT_NS = 1000 * 8"),
    ("hung port rejoins without the hold-off", "farend.py", "            self.hold_until = self.sim.now + k.HANG_HOLD_OFF_NS\n",
     ""),
    ("hung drop not flagged", "hub.py", "            if port in self.hung:\n                subevent.flags |= se.TRAILER_HUNG\n        if restart:",
     "        if restart:"),
    ("trigger stalled behind another channel's error", "lane.py",
     "self.channel_stalled_until[channel] = now + k.RETRANSMIT_NS", "self.stalled_until = now + k.RETRANSMIT_NS"),
    ("slow-control replies taken out of port order", "hub.py", "if channel == SLOW and port in merge.waiting and",
     "if False and"),
    ("slow-control merge keeps the port order on a full buffer", "hub.py",
     "if channel == SLOW and port in merge.waiting and self.merge_words(merge) < SLOW_REPLY_WORDS:",
     "if channel == SLOW and port in merge.waiting:"),
    ("slow-control time-out counted from the request TRM", "hub.py",
     "start = self.sim.now if opened is None else min(opened, self.sim.now)", "start = self.sim.now"),
    ("long request keeps the endpoint reply", "hub.py", "if start + timeout <= self.sim.now:", "if False:"),
    ("gigabit buffer of 4096 words", "constants.py", "GBE_FIFO_WORDS = 512 + 4 * 183 + 4 * 129",
     "GBE_FIFO_WORDS = 4096"),
    ("gigabit buffer without the block slots", "constants.py", "GBE_FIFO_WORDS = 512 + 4 * 183 + 4 * 129",
     "GBE_FIFO_WORDS = 512 + 4 * 183"),
    ("write run to one register", "scenario.py", '(number(run["register"]) + offset) & 0xFFFF',
     'number(run["register"]) & 0xFFFF'),
    ("write run repeats its data", "scenario.py", '(number(run["data"]) + offset) & 0xFFFFFFFF',
     'number(run["data"]) & 0xFFFFFFFF'),
    ("run of sixteen code errors keeps the lock", "farend.py", "        if symbols < k.LOCK_LOSS_SYMBOLS:\n",
     "        if symbols <= k.LOCK_LOSS_SYMBOLS:\n"),
    ("port never rejoins after a run of code errors", "farend.py",
     "        self.schedule_up(max(0, end - self.sim.now) + self.rejoin_ns, False)\n", ""),
    ("packets of a garbled slot delivered", "lane.py", "spoiled = now < self.spoiled_until", "spoiled = False"),
    ("no drop expected for a run of sixteen", "generate.py",
     'event["symbols"] >= k.LOCK_LOSS_SYMBOLS and event["port"]', 'event["symbols"] > k.LOCK_LOSS_SYMBOLS and event["port"]'),
    ("drop after a run of code errors bounded by the loss timer", "constants.py", "GARBLE_DROP_BOUND_NS = 1000",
     "GARBLE_DROP_BOUND_NS = 6100"),
    ("garble on an idle lane accepted", "generate.py", "            if not busy:\n", "            if False:\n"),
    ("garble left out of the stimulus", "generate.py", 'text = "garble %d" % event["symbols"]', "text = None"),
    ("claimed packet loses one copy fewer", "lane.py", "self.copies_left[head] = claims.pop(0)",
     "self.copies_left[head] = claims.pop(0) - 1"),
    ("copy claims ignored by the lane", "lane.py", "or self.copy_hit(channel):", "or False:"),
    ("copy count left out of the stimulus", "generate.py", 'text += " %d" % event["copies"]', 'text += ""'),
    ("copies accepted towards the hub", "scenario.py", '(copies < 1 or direction != "out" or', "(copies < 1 or"),
    ("RTR round neither counts nor restarts the hung count", "lane.py",
     "        self.stall_tries += 1\n        self.most_tries = max(self.most_tries, self.stall_tries)\n"
     "        self.restart_count()\n",
     "        if not by_rtr:\n            self.stall_tries += 1\n"
     "            self.most_tries = max(self.most_tries, self.stall_tries)\n            self.restart_count()\n"),
    ("seventeenth try keeps a working far end", "lane.py", "        if self.stall_tries >= k.HANG_TIMEOUTS:\n",
     "        if False:\n"),
    ("sixteen damaged copies accepted", "generate.py", "if link.hub_tx.most_tries >= k.HANG_TIMEOUTS - 1:",
     "if link.hub_tx.most_tries >= k.HANG_TIMEOUTS:"),
    ("replay round without the cable", "lane.py", "now + k.RETRANSMIT_NS + 2 * self.wire_ns", "now + k.RETRANSMIT_NS"),
    ("far end's arrivals logged behind the cable", "farend.py", "self.sim.now - self.cable_ns)", "self.sim.now)"),
    ("cable left out of the stimulus", "generate.py", 'if scenario.front_ends[port]["cable_ns"]:', "if False:"),
]


def run_fault(index, name, filename, original, replacement, workdir):
    copy = os.path.join(workdir, "fault%02d" % index)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "refmodel"), copy, ignore=shutil.ignore_patterns("__pycache__"))
    path = os.path.join(copy, "hubref", filename)
    with open(path) as handle:
        text = handle.read()
    if original and text.count(original) != 1:
        return "not applied"

    # Plant the fault and run the unit tests against the copy
    with open(path, "w") as handle:
        handle.write(text.replace(original, replacement))
    environment = dict(os.environ, HUBREF_PATH=copy)
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", HERE],
                            capture_output=True, text=True, env=environment, cwd=HERE)
    failed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAILED")]
    if result.returncode == 0:
        return "not caught"
    if not failed:
        return "tests did not run: " + result.stdout.strip().splitlines()[-1]
    return "caught by %d: %s" % (len(failed), ", ".join(test.split("::")[-1] for test in failed[:3]))


def main():
    workdir = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "refmodel", "faults"))
    os.makedirs(workdir, exist_ok=True)

    # Require the unchanged copy to pass, so a fault is never counted as caught by a broken setup
    outcome = run_fault(99, "none", "packets.py", "", "", workdir)
    good = outcome == "not caught"
    print("%s baseline: %s" % ("PASS" if good else "FAIL", "unchanged copy passes" if good else outcome), flush=True)
    if outcome != "not caught":
        return 1
    missed = 0
    for index, (name, filename, original, replacement) in enumerate(FAULTS):
        outcome = run_fault(index, name, filename, original, replacement, workdir)
        good = outcome.startswith("caught")
        missed += 0 if good else 1
        print("%s fault %d (%s): %s" % ("PASS" if good else "FAIL", index, name, outcome), flush=True)
    print("%d faults, %d caught, %d missed" % (len(FAULTS), len(FAULTS) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
