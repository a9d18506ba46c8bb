#!/usr/bin/env python3
"""Check the I/O registers and input delays of the packed design."""

import json
import re
import sys

# Input delay of each input bus in the taps that nextpnr writes for its mode
# (SCLK_CENTERED 39, SCLK_ZEROHOLD 59), with the number of pins expected.
INPUT_DELAYS = [
    (r"rgmii_rxd\[\d\]|rgmii_rx_ctl", "SCLK_CENTERED", 39, 5),
    (r"ft_data\[\d\]|ft_rxf_n|ft_txe_n", "SCLK_ZEROHOLD", 59, 10),
    (r"sdram_dq\[\d+\]", "SCLK_ZEROHOLD", 59, 32),
]


def taps(value):
    text = str(value)
    return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(text)


def check_input_delays(design, cells):
    """Return the failures of the input registers that need their delay."""
    # name each pad by the top-level port bit on its ball
    port_of = {}
    for port, entry in design["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            port_of[bit] = port if len(bits) == 1 else f"{port}[{index}]"
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            ball = cell["connections"].get("B", [])
            if len(ball) == 1 and ball[0] in port_of:
                pads[port_of[ball[0]]] = name

    failures = []
    for pattern, mode, expected, count in INPUT_DELAYS:
        matched = sorted(port for port in pads if re.fullmatch(pattern, port))
        if len(matched) != count:
            failures.append(f"{len(matched)} pins match {pattern}, expected {count}")
            continue
        for port in matched:
            logic = cells.get(f"{pads[port]}$IOL")
            if logic is None or logic["type"] not in ("IOLOGIC", "SIOLOGIC"):
                failures.append(f"{port}: no I/O logic, so no input register and no delay")
                continue
            used = {name for name, bits in logic["connections"].items() if bits}
            if not used & {"INFF", "RXDATA0"}:
                failures.append(f"{port}: input not registered in its I/O cell")
                continue
            value = taps(logic["parameters"].get("DELAY.DEL_VALUE", "0"))
            if value != expected:
                failures.append(f"{port}: input delay {value} taps, expected {expected} ({mode})")
        print(f"check_io: {len(matched)} inputs matching {pattern} checked for {mode}")
    return failures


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

    # check the delay in front of each input register that needs one
    failures += check_input_delays(modules[0], cells)
    for failure in failures:
        print(f"check_io: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
