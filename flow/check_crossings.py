#!/usr/bin/env python3
# Clock crossing check
import fnmatch
import sys
from pathlib import Path

import json

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_timing import crossing_groups


def clock_name(event):
    name = event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def matches(text, pattern):
    literal = "".join("[[]" if char == "[" else "[]]" if char == "]" else char for char in pattern)
    return fnmatch.fnmatchcase(text, literal)


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"check_crossings: FAIL unparsed line {number} of {path}: {line!r}")
        source, destination, instance, kind, bound = fields
        rows.append((source, destination, instance, kind, float(bound)))
    if not rows:
        sys.exit(f"check_crossings: FAIL {path} lists no crossing")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_crossings.py report.json crossings.tsv")
    try:
        report = json.loads(Path(sys.argv[1]).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"check_crossings: FAIL cannot read the report: {error}")
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: FAIL the report has no net timings (run nextpnr with --detailed-timing-report)")
    rows = read_table(sys.argv[2])

    # Judge every crossing group against its listed bound
    failures = []
    groups = crossing_groups(report)
    if not groups:
        failures.append("no crossing found in the report")
    for (source, destination, instance), (count, worst) in sorted(groups.items()):
        source_clock, destination_clock = clock_name(source), clock_name(destination)
        match = next((row for row in rows
                      if matches(source_clock, row[0]) and matches(destination_clock, row[1]) and matches(instance, row[2])),
                     None)
        if match is None:
            verdict = "UNLISTED"
            failures.append(f"unlisted crossing {source_clock} -> {destination_clock} from {instance}")
        elif worst > match[4]:
            verdict = "OVER"
            failures.append(f"{source_clock} -> {destination_clock} from {instance}: {worst:.2f} ns over {match[4]:.1f} ns")
        else:
            verdict = "within"
        bound = f"{match[4]:5.1f} ns" if match else "     --"
        kind = match[3] if match else "--"
        print(f"{source_clock:16s} {destination_clock:16s} {count:4d} nets {worst:6.2f} ns  bound {bound}  {verdict:8s} {kind:20s} {instance}")

    for failure in failures:
        print(f"check_crossings: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_crossings: {len(groups)} crossing groups, each listed and within its bound")


if __name__ == "__main__":
    main()
