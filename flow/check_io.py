#!/usr/bin/env python3
"""Check that every driven pin of the packed design is registered in its I/O cell."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_io.py packed.json")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit("check_io: expected one top module in the packed design")
    cells = modules[0]["cells"]

    # map each net to the cell ports that drive it through IOLOGIC
    iologic_outputs = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            for port in ("IOLDO", "IOLTO"):
                for bit in cell["connections"].get(port, []):
                    iologic_outputs[bit] = (name, port)

    inputs = 0
    registered = 0
    failures = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        direction = cell["parameters"].get("DIR", "")
        pad = name.replace("$tr_io", "")
        if direction == "INPUT":
            inputs += 1
            continue
        data = cell["connections"].get("IOLDO", [])
        fabric = cell["connections"].get("I", [])
        tristate = cell["connections"].get("T", [])
        if fabric or not data or not all(bit in iologic_outputs for bit in data):
            failures.append(f"{pad}: output data not from an I/O register")
            continue
        if direction == "BIDIR" and tristate:
            enable = cell["connections"].get("IOLTO", [])
            if not enable or not all(bit in iologic_outputs for bit in enable):
                failures.append(f"{pad}: output enable not from an I/O register")
                continue
        registered += 1

    print(f"check_io: {registered} driven pins registered in their I/O cells, {inputs} inputs")
    if registered == 0:
        failures.append("no driven pin found")
    for failure in failures:
        print(f"check_io: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
