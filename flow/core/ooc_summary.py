#!/usr/bin/env python3
# Core units out-of-context summary
import argparse
import json
import re
import sys
from pathlib import Path

BUDGETS = {"crossbar": 7500, "subevent_builder": 4000, "sc_endpoint": 2500}


def cell_count(text, cell):
    match = re.search(r"^\s+(\d+)\s+" + cell + r"\s*$", text, re.MULTILINE)
    return int(match.group(1)) if match else 0


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--units", required=True, help="folder with unit_<name>.txt from yosys stat")
parser.add_argument("--target", type=float, required=True)
args = parser.parse_args()

failures = []

# Read the place-and-route report
report = json.loads(Path(args.report).read_text())
fmax = report.get("fmax", {})
if not fmax:
    sys.exit("core-ooc: no clock in the nextpnr report")
for clock, figures in fmax.items():
    achieved = figures.get("achieved")
    if achieved is None:
        sys.exit(f"core-ooc: no achieved frequency for {clock}")
    verdict = "met" if achieved >= args.target else "MISSED"
    print(f"core-ooc: {clock} Fmax {achieved:.1f} MHz against {args.target:.0f} MHz, {verdict}")
    if achieved < args.target:
        failures.append(f"{clock} below {args.target} MHz")

utilization = report.get("utilization", {})
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
    if cell not in utilization:
        sys.exit(f"core-ooc: {cell} missing from the nextpnr report")
    print(f"core-ooc: placed {cell} {utilization[cell]['used']} of {utilization[cell]['available']}")

# Compare each unit with its budget, counting a CCU2C as two LUTs
for unit, budget in BUDGETS.items():
    path = Path(args.units) / f"unit_{unit}.txt"
    if not path.exists():
        sys.exit(f"core-ooc: {path} missing")
    text = path.read_text()
    luts = cell_count(text, "LUT4")
    carries = cell_count(text, "CCU2C")
    rams = cell_count(text, "DP16KD")
    if luts == 0:
        sys.exit(f"core-ooc: no LUT4 count in {path}")
    total = luts + 2 * carries
    verdict = "within" if total <= budget else "OVER"
    print(f"core-ooc: {unit} {total} LUTs ({luts} LUT4, {carries} CCU2C), {rams} DP16KD, "
          f"budget {budget}, {verdict}")
    if total > budget:
        failures.append(f"{unit} over its LUT budget")

if failures:
    print("core-ooc: FAIL (" + ", ".join(failures) + ")")
    sys.exit(1)
print("core-ooc: passed")
