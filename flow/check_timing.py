#!/usr/bin/env python3
"""Check nextpnr's timing report: every clock meets its constraint, no hold violation."""

import argparse
import json
import re
import sys

import check_clocks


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


def clock_name(key):
    return key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def constrained_clocks(log, lpf_path):
    """Clock nets that the constraint file or nextpnr's derivation gives a frequency."""
    names = set(re.findall(r"Derived frequency constraint of [\d.]+ MHz for net (\S+)", log))
    with open(lpf_path) as handle:
        for kind, name in re.findall(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"', handle.read(), re.MULTILINE):
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(usage="check_timing.py report.json pnr.log [--lpf constraints.lpf] [--clocks clocks.tsv]")
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--lpf")
    parser.add_argument("--clocks", help="also hold every clock's constraint to the specification's figure")
    arguments = parser.parse_args()
    report_path, log_path, lpf_path = arguments.report, arguments.log, arguments.lpf
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        with open(log_path) as handle:
            log = handle.read()
        constrained = constrained_clocks(log, lpf_path) if lpf_path else None
    except (OSError, ValueError) as error:
        sys.exit(f"check_timing: FAIL cannot read the reports: {error}")

    failures = []
    fmax = report.get("fmax")
    if not fmax:
        sys.exit("check_timing: FAIL no clock figures in the report")

    # Hold each constraint to the specification, since nextpnr derives the
    # PLL clocks from the pin figures and a wrong figure would be met.
    if arguments.clocks:
        try:
            failures += check_clocks.check(arguments.clocks, [lpf_path] if lpf_path else [], [log_path], [report_path])
        except (OSError, ValueError) as error:
            failures.append(f"cannot judge the constraints against the specification: {error}")

    # Judge the report that nextpnr writes after routing. It holds the
    # critical paths and, only when there are any, the hold violations.
    final = log.rsplit("Info: Routing complete.", 1)
    if len(final) == 2:
        final = final[1]
    else:
        final = log
        failures.append("the log holds no report after routing (no 'Routing complete.')")
    for section in ("Max frequency for clock", "Critical path report for clock"):
        if section not in final:
            failures.append(f"the routed report has no '{section}' section, so setup and hold are not known")

    # setup, per clock
    print(f"{'clock':40s} {'achieved':>12s} {'target':>10s}  result")
    for clock, figures in sorted(fmax.items()):
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            failures.append(f"{clock}: figure missing")
            continue
        result = "meets" if achieved >= constraint else "FAILS"
        print(f"{clock_name(clock):40s} {achieved:8.2f} MHz {constraint:6.2f} MHz  {result}")
        if achieved < constraint:
            failures.append(f"{clock_name(clock)}: {achieved:.2f} MHz against {constraint:.2f} MHz")
        if constrained is not None and clock_name(clock) not in constrained:
            failures.append(f"{clock_name(clock)} has no frequency in the constraints "
                            f"or among nextpnr's derived clocks")

    # Every clock that times a net of the design needs its own figure.
    timed = set()
    for net in report.get("detailed_net_timings", []):
        events = [net.get("event", "")] + [endpoint.get("event", "") for endpoint in net.get("endpoints", [])]
        timed.update(event.split(" ", 1)[1] for event in events if event.startswith(("posedge ", "negedge ")))
    for start, end in re.findall(r"Critical path report for cross-domain path '([^']*)' -> '([^']*)'", final):
        timed.update(event.split(" ", 1)[1] for event in (start, end) if event.startswith(("posedge ", "negedge ")))
    if "detailed_net_timings" not in report:
        print("check_timing: the report has no net timings, clocks taken from the log's cross-domain paths only")
    for clock in sorted(timed - set(fmax)):
        failures.append(f"clock {clock_name(clock)} times nets of the design but has no figure")
    print(f"clocks timing the design: {', '.join(sorted(clock_name(clock) for clock in timed)) or 'none found'}")

    # A clock that drives logic but has no constraint is not timed at all.
    for line in log.splitlines():
        if re.search(r"no clock constraint|unconstrained clock|not constrained", line, re.IGNORECASE):
            failures.append(f"unconstrained: {line.strip()}")

    # Hold, which nextpnr prints only when a same-clock path violates it.
    counts = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", final)]
    paths = [line.strip() for line in final.splitlines() if "Hold/min time violation for" in line]
    violations = max(counts + [len(paths)])
    print(f"hold: {violations} violations after routing"
          + ("" if violations else " (nextpnr reports every same-clock path that violates hold)"))
    if violations:
        failures.append(f"hold: {violations} violations, first {paths[0] if paths else 'not listed'}")

    groups = crossing_groups(report)
    if groups:
        print(f"{'from':28s} {'to':28s} {'nets':>5s} {'worst':>8s}  driving instance")
    for (source, destination, instance), (count, worst) in sorted(groups.items()):
        print(f"{source[:28]:28s} {destination[:28]:28s} {count:5d} {worst:6.2f} ns  {instance}")

    for failure in failures:
        print(f"check_timing: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_timing: {len(fmax)} clocks meet their constraints, no hold violation")


if __name__ == "__main__":
    main()
