#!/usr/bin/env python3
"""Cell counts of the synthesized hub_top."""

import collections
import json
import sys

# Device capacity of the LFE5U-85F
CAPACITY = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_synth.py hub_top.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    if "hub_top" not in design.get("modules", {}):
        sys.exit("report_synth: no hub_top module in the netlist")

    cells = collections.Counter(cell["type"] for cell in design["modules"]["hub_top"]["cells"].values()
                                if cell["type"] != "$scopeinfo")

    # count every LUT, with distributed RAM as the four LUTs each one takes
    luts = cells["LUT4"] + 4 * cells["TRELLIS_DPR16X4"] + 2 * cells["CCU2C"]
    print("synth: cells in hub_top")
    for name, count in sorted(cells.items()):
        print(f"  {name:18s} {count:7d}")
    print(f"  LUTs in total      {luts:7d} of {CAPACITY['LUT4']} ({100.0 * luts / CAPACITY['LUT4']:.1f}%),"
          " counting a carry cell as two and distributed RAM as four")
    for name in ("TRELLIS_FF", "DP16KD", "EHXPLLL"):
        print(f"  {name:18s} {cells[name]:7d} of {CAPACITY[name]} ({100.0 * cells[name] / CAPACITY[name]:.1f}%)")

    # Stop on anything yosys left unmapped, such as a memory it did not place.
    unmapped = sorted(name for name in cells if name.startswith("$"))
    if unmapped:
        sys.exit(f"synth: unmapped cells left: {', '.join(unmapped)}")
    over = [name for name, limit in CAPACITY.items() if cells[name] > limit]
    if over:
        sys.exit(f"synth: over device capacity: {', '.join(over)}")
    if cells["DP16KD"] == 0:
        sys.exit("synth: no DP16KD in the netlist, the SRAM mapping is missing")


if __name__ == "__main__":
    main()
