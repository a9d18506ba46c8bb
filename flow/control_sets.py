#!/usr/bin/env python3
# Flip-flop control sets of a synthesized netlist
import collections
import json
import re
import sys

PACKING_DRIVERS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")


def unit_of(cell, depth):
    name = re.sub(r"_TRELLIS_FF_Q.*", "", cell)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return ".".join(name.split(".")[:depth])


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: control_sets.py netlist.json [hierarchy depth]")
    depth = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    try:
        netlist = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f"control_sets: FAIL cannot read {sys.argv[1]}: {error}")
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"control_sets: FAIL expected one top module, found {len(tops)}")
    top = tops[0]

    # map each net bit to its driver
    driver = {}
    for name, cell in top["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell["type"]
    net_name = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            if isinstance(bit, int) and (bit not in net_name or len(label) < len(net_name[bit])):
                net_name[bit] = label

    # count flip-flops per clock, reset and unit
    flip_flops = 0
    lone = 0
    resets = collections.defaultdict(set)
    per_clock = collections.Counter()
    per_unit = collections.defaultdict(lambda: [0, 0, 0])
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        flip_flops += 1
        data = connections["DI"][0]
        is_lone = not (isinstance(data, int) and driver.get(data) in PACKING_DRIVERS)
        lsr = connections.get("LSR", ["0"])[0]
        clock = net_name.get(connections["CLK"][0], str(connections["CLK"][0]))
        per_clock[clock] += 1
        if isinstance(lsr, int):
            resets[clock].add(lsr)
        counts = per_unit[unit_of(name, depth)]
        counts[0] += 1
        counts[1] += is_lone
        counts[2] += isinstance(lsr, int)
        lone += is_lone

    print(f"flip-flops {flip_flops}, not packed with a LUT {lone}")
    print(f"{'clock':32s} {'flip-flops':>10s} {'LSR nets':>8s}")
    for clock, count in per_clock.most_common():
        print(f"{clock:32s} {count:10d} {len(resets[clock]):8d}")
    print(f"{'unit':48s} {'flip-flops':>10s} {'lone':>6s} {'with LSR':>8s}")
    for unit, (count, alone, with_lsr) in sorted(per_unit.items(), key=lambda item: -item[1][0])[:30]:
        print(f"{unit:48s} {count:10d} {alone:6d} {with_lsr:8d}")


if __name__ == "__main__":
    main()
