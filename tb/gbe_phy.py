#!/usr/bin/env python3
# PHY model test against the gigabit port
import re
import subprocess
import sys


def main():
    binary, stimulus = sys.argv[1], sys.argv[2]
    with open(stimulus, "w") as handle:
        handle.write("30000 gbe pause 20\n")
    print("gbe-phy: running %s" % binary, flush=True)
    output = subprocess.run([binary, "+stim=" + stimulus], capture_output=True, text=True, timeout=600).stdout
    results = []

    def verdict(name, passed, detail=""):
        results.append(passed)
        print("%s %s%s" % ("PASS" if passed else "FAIL", name, (": " + detail) if detail and not passed else ""), flush=True)

    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    verdict("no PHY model errors", not errors, "; ".join(errors[:3]))

    sent = {}
    for line in output.splitlines():
        match = re.match(r"SENT (\d+) ([0-9a-f]{16})$", line)
        if match:
            sent.setdefault(int(match.group(1)), []).append(match.group(2))
    datagrams = [re.match(r"OBS \d+ gbe udp ([0-9a-f]+)$", line).group(1)
                 for line in output.splitlines() if re.match(r"OBS \d+ gbe udp ", line)]
    frames = [line for line in output.splitlines() if " gbe frame " in line]
    verdict("four datagrams", len(datagrams) == 4, "%d" % len(datagrams))
    verdict("one frame line per datagram", len(frames) == len(datagrams))

    # rebuild the sub-events from the fragment headers
    rebuilt = {}
    for index, data in enumerate(datagrams):
        sequence, fragment, flags, version = int(data[0:8], 16), int(data[8:12], 16), int(data[12:14], 16), int(data[14:16], 16)
        words = [data[k:k + 16] for k in range(16, len(data), 16)]
        entry = rebuilt.setdefault(sequence, {"fragments": [], "words": [], "flags": []})
        entry["fragments"].append(fragment)
        entry["words"].extend(words)
        entry["flags"].append(flags)
        verdict("datagram %d version 1 and at most 183 words" % index, version == 1 and len(words) <= 183)
    for sequence, words in sent.items():
        entry = rebuilt.get(sequence)
        verdict("sub-event %d rebuilt" % sequence, entry is not None and entry["words"] == words)
        if entry:
            verdict("sub-event %d fragment indices" % sequence, entry["fragments"] == list(range(len(entry["fragments"]))))
            last = [bool(flag & 0x80) for flag in entry["flags"]]
            verdict("sub-event %d last flag only at the end" % sequence, last == [False] * (len(last) - 1) + [True])
            late = {bool(flag & 0x40) for flag in entry["flags"]}
            verdict("sub-event %d late flag" % sequence, late == {sequence == 8})
    verdict("ARP reply seen", "ARP reply received" in output)
    verdict("PAUSE frame counted", "pause_frames=1" in output)

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
