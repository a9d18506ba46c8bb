#!/usr/bin/env python3
# Seed summary of a whole-chip run
import json
import re
import subprocess
import sys
from pathlib import Path

import check_clocks

FLOW = Path(__file__).resolve().parent
CLOCK_ORDER = ["lane_clk[0]", "lane_clk[1]", "core_clk", "gbe_tx_clk", "rgmii_rxc", "core.sdram_clk", "host_clk"]


def clock_name(key):
    return key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def run_check(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines


def main():
    arguments = sys.argv[1:]
    committed = None
    if len(arguments) >= 2 and arguments[-2] == "--committed":
        committed = arguments[-1]
        arguments = arguments[:-2]
    if len(arguments) < 2 or (committed is not None and committed not in arguments[1:]):
        sys.exit("usage: pnr_summary.py FLOW_BUILD SEED... [--committed SEED]")
    flow_build = Path(arguments[0])
    seeds = arguments[1:]
    constraints = FLOW.parent / "constraints" / "hub_top.lpf"
    failed = False
    figures = {}
    notes = []
    met = []

    # collect each seed
    for seed in seeds:
        folder = flow_build / f"seed{seed}"
        report_path = folder / "report.json"
        log_path = folder / "pnr.log"
        print(f"pnr_summary: reading seed {seed}", file=sys.stderr)
        if not report_path.is_file() or not log_path.is_file():
            tail = log_path.read_text().splitlines()[-3:] if log_path.is_file() else ["no log"]
            notes.append(f"seed {seed}: FAIL no routed report ({' / '.join(line.strip() for line in tail)})")
            continue
        report = json.loads(report_path.read_text())
        log = log_path.read_text()
        figures[seed] = {clock_name(clock): value for clock, value in report.get("fmax", {}).items()}
        usage = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/\s*(\d+)\s+(\d+)%", log)
        usage = ", ".join(f"{kind} {used}/{total} ({share}%)" for kind, used, total, share in usage[:4])
        times = re.findall(r"(HeAP Placer Time|Placer time|Router2 time|Routing complete)[^\n]*", log)
        timing_status, timing_lines = run_check([str(FLOW / "check_timing.py"), str(report_path), str(log_path),
                                                 "--lpf", str(constraints), "--clocks", str(FLOW / "clocks.tsv")])
        hold = next((line for line in timing_lines if line.startswith("hold:")), "hold: not found")
        crossing_status, crossing_lines = run_check([str(FLOW / "check_crossings.py"), str(report_path),
                                                     str(FLOW / "crossings.tsv")])
        crossing = crossing_lines[-1] if crossing_lines else "check_crossings: no output"
        timing_failures = [line for line in timing_lines if line.startswith("check_timing: FAIL")]
        notes.append(f"seed {seed}: {usage or 'no utilization in the log'}")
        notes.append(f"seed {seed}: {hold}")
        notes.append(f"seed {seed}: {crossing}")
        if timing_failures:
            notes.append(f"seed {seed}: {len(timing_failures)} timing failures, first {timing_failures[0]}")
        if timing_status == 0 and crossing_status == 0 and "hold: not found" not in hold:
            met.append(seed)

    # one table of clocks, each against the specification's figure
    specified = {net: row["frequency_mhz"] for row in check_clocks.read_table(FLOW / "clocks.tsv") for net in row["nets"]}
    clocks = [clock for clock in CLOCK_ORDER if any(clock in row for row in figures.values())]
    clocks += sorted({clock for row in figures.values() for clock in row} - set(clocks))
    print("| Clock | Target | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    for clock in clocks:
        target = specified.get(clock)
        cells = []
        for seed in seeds:
            value = figures.get(seed, {}).get(clock)
            if value is None:
                cells.append("none")
            else:
                meets = value["achieved"] >= value["constraint"] and target is not None and value["achieved"] >= target
                cells.append(f"{value['achieved']:.2f} ({'meets' if meets else 'fails'})")
        label = f"{target:.2f} MHz" if target is not None else "not specified"
        print(f"| {clock} | {label} | " + " | ".join(cells) + " |")
    print()
    for note in notes:
        print(f"- {note}")
    print(f"pnr_summary: seeds meeting every clock, hold and crossing: {' '.join(met) or 'none'} of {' '.join(seeds)}")

    # A release needs the committed seed and one other, a plain run every seed.
    if committed is None:
        failed = len(met) < len(seeds)
        if failed:
            print("pnr_summary: FAIL at least one seed misses a clock, a hold check, a crossing or its report")
    else:
        others = [seed for seed in met if seed != committed]
        if committed not in met:
            print(f"pnr_summary: FAIL the committed seed {committed} misses a clock, a hold check, a crossing or its report")
            failed = True
        if not others:
            print("pnr_summary: FAIL no seed besides the committed one meets every clock, hold and crossing")
            failed = True
    if failed:
        sys.exit(1)
    print("pnr_summary: passed")


if __name__ == "__main__":
    main()
