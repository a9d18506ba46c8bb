#!/usr/bin/env python3
"""Check nextpnr's timing report: every clock meets its constraint, no hold violation."""

import json
import re
import sys


def crossing_groups(report):
    """Every net that leaves one clock for another, grouped by the driving instance."""
    groups = {}
    for net in report.get("detailed_net_timings", []):
        source = net.get("event", "")
        for endpoint in net.get("endpoints", []):
            destination = endpoint.get("event", "")
            if not source or not destination or source == destination or "async" in source + destination:
                continue
            instance = re.sub(r"\[\d+\]", "[*]", net.get("driver", "?"))
            instance = instance.split("_TRELLIS")[0].split("$")[0]
            instance = instance.rsplit(".", 1)[0] if "." in instance else instance
            key = (source, destination, instance)
            worst = max(endpoint.get("delay", [0.0]))
            count, previous = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, max(previous, worst))
    return groups


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_timing.py report.json pnr.log")
    report_path, log_path = sys.argv[1], sys.argv[2]
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(log_path) as handle:
            log = handle.read()
    except (OSError, ValueError) as error:
        sys.exit(f"check_timing: FAIL cannot read the reports: {error}")

    fmax = report.get("fmax")
    if not fmax:
        sys.exit("check_timing: FAIL no clock figures in the report")
    if "Max frequency for clock" not in log:
        sys.exit("check_timing: FAIL the log holds no timing summary")

    # setup, per clock
    failures = []
    print(f"{'clock':60s} {'achieved':>10s} {'target':>8s}  result")
    for clock, figures in sorted(fmax.items()):
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            failures.append(f"{clock}: figure missing")
            continue
        result = "meets" if achieved >= constraint else "FAILS"
        print(f"{clock:60s} {achieved:8.2f} MHz {constraint:6.2f} MHz  {result}")
        if achieved < constraint:
            failures.append(f"{clock}: {achieved:.2f} MHz against {constraint:.2f} MHz")

    # A clock that drives logic but has no constraint is not timed at all.
    for line in log.splitlines():
        if re.search(r"no clock constraint|unconstrained clock|not constrained", line, re.IGNORECASE):
            failures.append(f"unconstrained: {line.strip()}")

    # hold, reported by nextpnr only when violated
    hold = [line.strip() for line in log.splitlines() if "Hold/min time violation" in line]
    print(f"hold: {len(hold)} violation lines in the log")
    failures += [f"hold: {line}" for line in hold]

    # crossings between clocks, listed for the record
    crossings = [path for path in report.get("critical_paths", []) if path.get("from") != path.get("to")]
    for path in crossings:
        delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
        print(f"crossing {path.get('from')} -> {path.get('to')}: {delay:.2f} ns")

    groups = crossing_groups(report)
    if groups:
        print(f"{'from':28s} {'to':28s} {'nets':>5s} {'worst':>8s}  driving instance")
    for (source, destination, instance), (count, worst) in sorted(groups.items()):
        print(f"{source[:28]:28s} {destination[:28]:28s} {count:5d} {worst:6.2f} ns  {instance}")

    for failure in failures:
        print(f"check_timing: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_timing: {len(fmax)} clocks meet their constraints")


if __name__ == "__main__":
    main()
