#!/usr/bin/env python3
# Trace out-of-context seed table
import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ["lane_clk_left", "lane_clk_right", "sdram_clk", "core_clk"]


def short(name):
    name = re.sub(r"(_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_COMB|DPR16X4)\w*|\$\w+)$", "", name)
    return name if len(name) < 80 else name[:77] + "..."


def worst_path(report, clock):
    for path in report.get("critical_paths", []):
        if path.get("from") != f"posedge {clock}" or path.get("to") != f"posedge {clock}":
            continue
        steps = path.get("path", [])
        if not steps:
            return None
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        total = sum(step["delay"] for step in steps)
        levels = sum(1 for step in steps if step["type"] == "logic")
        return (f"{total:.2f} ns, {levels} logic steps, {routing / total:.0%} routing: "
                f"{short(steps[0]['from']['cell'])} -> {short(steps[-1]['to']['cell'])}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--aim", action="append", default=[], help="clock=MHz")
    parser.add_argument("--max-lut4", type=int)
    arguments = parser.parse_args()
    aims = {}
    for aim in arguments.aim:
        clock, value = aim.split("=")
        aims[clock] = float(value)
    build = Path(arguments.build)
    failed = False
    rows = {}
    notes = []

    # synthesis count
    stat = build / "ooc_stat.txt"
    match = re.search(r"^\s*(\d+)\s+LUT4\s*$", stat.read_text(), re.M) if stat.is_file() else None
    if not match:
        print(f"trace-ooc-seeds: FAIL no LUT4 count in {stat}")
        sys.exit(1)
    lut4 = int(match.group(1))
    print(f"trace-ooc-seeds: yosys LUT4 {lut4}")
    if arguments.max_lut4 is not None and lut4 > arguments.max_lut4:
        print(f"trace-ooc-seeds: FAIL LUT4 {lut4} above {arguments.max_lut4}")
        failed = True

    # read each seed
    for seed in arguments.seeds:
        report_path = build / f"seed{seed}" / "ooc_report.json"
        try:
            report = json.loads(report_path.read_text())
            rows[seed] = {clock: report["fmax"][clock]["achieved"] for clock in CLOCKS}
            cells = report["utilization"]["TRELLIS_COMB"]["used"]
        except (OSError, ValueError, KeyError) as error:
            print(f"trace-ooc-seeds: FAIL seed {seed} has no complete report: {error}")
            failed = True
            continue
        notes.append(f"seed {seed}: {cells} TRELLIS_COMB")
        for clock in CLOCKS:
            path = worst_path(report, clock)
            if path is None:
                print(f"trace-ooc-seeds: FAIL seed {seed} has no worst path for {clock}")
                failed = True
            else:
                notes.append(f"seed {seed} {clock}: {path}")

    # table against the aims
    print("| Seed | " + " | ".join(CLOCKS) + " |")
    print("|---|" + "---|" * len(CLOCKS))
    for seed, row in rows.items():
        cells = []
        for clock in CLOCKS:
            value = row[clock]
            short_of = clock in aims and value < aims[clock]
            failed |= short_of
            cells.append(f"{value:.2f}" + (" MISS" if short_of else ""))
        print(f"| {seed} | " + " | ".join(cells) + " |")
    for note in notes:
        print(f"- {note}")
    if failed:
        print("trace-ooc-seeds: FAIL " + ", ".join(f"{clock} {value:g} MHz" for clock, value in aims.items())
              + " not met on every seed, or a report is missing")
        sys.exit(1)
    print("trace-ooc-seeds: every seed meets " + ", ".join(f"{clock} {value:g} MHz" for clock, value in aims.items()))


if __name__ == "__main__":
    main()
