#!/usr/bin/env python3
# Seed summary of a whole-chip run
import json
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
CLOCK_ORDER = ["lane_clk[0]", "lane_clk[1]", "core_clk", "gbe_tx_clk", "rgmii_rxc", "core.sdram_clk", "host_clk"]


def clock_name(key):
    return key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def run_check(arguments):
    result = subprocess.run([sys.executable] + arguments, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: pnr_summary.py FLOW_BUILD SEED...")
    flow_build = Path(sys.argv[1])
    seeds = sys.argv[2:]
    constraints = FLOW.parent / "constraints" / "hub_top.lpf"
    failed = False
    figures = {}
    notes = []

    # collect each seed
    for seed in seeds:
        folder = flow_build / f"seed{seed}"
        report_path = folder / "report.json"
        log_path = folder / "pnr.log"
        print(f"pnr_summary: reading seed {seed}", file=sys.stderr)
        if not report_path.is_file() or not log_path.is_file():
            tail = log_path.read_text().splitlines()[-3:] if log_path.is_file() else ["no log"]
            notes.append(f"seed {seed}: FAIL no routed report ({' / '.join(line.strip() for line in tail)})")
            failed = True
            continue
        report = json.loads(report_path.read_text())
        log = log_path.read_text()
        figures[seed] = {clock_name(clock): value for clock, value in report.get("fmax", {}).items()}
        usage = re.findall(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW):\s+(\d+)/\s*(\d+)\s+(\d+)%", log)
        usage = ", ".join(f"{kind} {used}/{total} ({share}%)" for kind, used, total, share in usage[:4])
        times = re.findall(r"(HeAP Placer Time|Placer time|Router2 time|Routing complete)[^\n]*", log)
        timing_status, timing_lines = run_check([str(FLOW / "check_timing.py"), str(report_path), str(log_path),
                                                 "--lpf", str(constraints)])
        hold = next((line for line in timing_lines if line.startswith("hold:")), "hold: not found")
        crossing_status, crossing_lines = run_check([str(FLOW / "check_crossings.py"), str(report_path),
                                                     str(FLOW / "crossings.tsv")])
        crossing = crossing_lines[-1] if crossing_lines else "check_crossings: no output"
        notes.append(f"seed {seed}: {usage}")
        notes.append(f"seed {seed}: {hold}")
        notes.append(f"seed {seed}: {crossing}")
        failed |= timing_status != 0 or crossing_status != 0
        if "hold: not found" in hold:
            failed = True

    # one table of clocks
    clocks = [clock for clock in CLOCK_ORDER if any(clock in row for row in figures.values())]
    clocks += sorted({clock for row in figures.values() for clock in row} - set(clocks))
    print("| Clock | Target | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |")
    print("|---|---|" + "---|" * len(seeds))
    for clock in clocks:
        target = next((row[clock]["constraint"] for row in figures.values() if clock in row), None)
        cells = []
        for seed in seeds:
            value = figures.get(seed, {}).get(clock)
            if value is None:
                cells.append("none")
            else:
                verdict = "meets" if value["achieved"] >= value["constraint"] else "fails"
                cells.append(f"{value['achieved']:.2f} ({verdict})")
        print(f"| {clock} | {target:.2f} MHz | " + " | ".join(cells) + " |")
    print()
    for note in notes:
        print(f"- {note}")
    if failed:
        print("pnr_summary: FAIL at least one seed misses a clock, a hold check, a crossing or its report")
        sys.exit(1)
    print("pnr_summary: every seed meets every clock, no hold violation, every crossing within bound")


if __name__ == "__main__":
    main()
