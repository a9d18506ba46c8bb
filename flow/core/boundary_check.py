#!/usr/bin/env python3
# Port boundary register check
import argparse
import codecs
import json
import shutil
import subprocess
import sys
from pathlib import Path

CENTER = ("switch", "builder", "registers")
EDGE_PREFIX = "ports["
STAGE = "xbar_port"
PORTS = 13
CREDIT_PIN = "core_rx_credit"
CREDITS = PORTS * 3
BLACKBOXES = ("lane_phy.v", "link_layer.v", "gbe_port.v", "trace_tap.v", "trace_capture.v", "lib/lib_sync.v",
              "lib/lib_sram_sdp.v")
SEQUENTIAL_BLACKBOXES = ("lib_sram_sdp",)
UNITS = ("crossbar.v", "xbar_skid.v", "xbar_hold.v", "xbar_fanout.v", "xbar_busy_merge.v", "xbar_sc_merge.v",
         "xbar_port.v", "xbar_queue.v", "core_reg_fifo.v", "subevent_builder.v", "sc_endpoint.v", "hub_core.v")


def synthesize(rtl, work):
    """Synthesize hub_core with the lane and Ethernet units as black boxes, keeping the hierarchy."""
    netlist = work / "hub_core_boundary.json"
    if netlist.exists():
        netlist.unlink()
    script = work / "boundary.ys"
    lines = [f"read_verilog -DSYNTHESIS -lib {rtl / name}" for name in BLACKBOXES]
    lines += [f"read_verilog -DSYNTHESIS {rtl / name}" for name in UNITS]
    lines += ["hierarchy -top hub_core", "synth -top hub_core -lut 4", f"write_json {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "boundary_yosys.log"), "-s", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-3000:])
        return None
    return json.loads(netlist.read_text())["modules"]


class Netlist:
    def __init__(self, design):
        self.design = design
        self.index = {}
        self.trace_memo = {}

    def is_register(self, kind):
        return kind.startswith("$_DFF") or kind.startswith("$_SDFF") or kind.startswith("$_DLATCH") \
            or kind in ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$aldff")

    def is_blackbox(self, kind):
        if kind not in self.design:
            return False
        flag = self.design[kind].get("attributes", {}).get("blackbox")
        return flag is not None and int(str(flag), 2 if set(str(flag)) <= {"0", "1"} else 10) != 0

    def is_sequential(self, kind):
        return self.is_register(kind) or (self.is_blackbox(kind) and base_name(kind) in SEQUENTIAL_BLACKBOXES)

    def module_index(self, name):
        """Index the driver and the loads of every net bit of one module."""
        if name in self.index:
            return self.index[name]
        module = self.design[name]
        drivers = {}
        loads = {}
        for port, info in module["ports"].items():
            for position, bit in enumerate(info["bits"]):
                if isinstance(bit, str):
                    continue
                if info["direction"] == "input":
                    drivers[bit] = ("input", port, position)
                else:
                    loads.setdefault(bit, []).append(("output", port, position))
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise RuntimeError(f"no direction for {name}.{cell_name}.{pin}")
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        drivers[bit] = ("cell", cell_name, pin, position)
                    else:
                        loads.setdefault(bit, []).append(("cell", cell_name, pin, position))
        self.index[name] = (drivers, loads)
        return self.index[name]

    def output_source(self, name, port, position):
        """Say what drives one output bit of a module: register, constant, input, logic or nothing."""
        bit = self.design[name]["ports"][port]["bits"][position]
        if isinstance(bit, str):
            return "constant"
        drivers, _ = self.module_index(name)
        driver = drivers.get(bit)
        if driver is None:
            return "nothing"
        if driver[0] == "input":
            return f"input {driver[1]}[{driver[2]}]"
        kind = self.design[name]["cells"][driver[1]]["type"]
        if self.is_sequential(kind):
            return "register"
        if kind in self.design and not self.is_blackbox(kind):
            return self.output_source(kind, driver[2], driver[3])
        return f"logic {kind} {driver[1]}"

    def trace_input(self, name, port, position):
        """Follow one input bit through logic: most LUT levels to a register, and the outputs reached."""
        key = (name, port, position)
        if key not in self.trace_memo:
            bit = self.design[name]["ports"][port]["bits"][position]
            self.trace_memo[key] = (0, {}) if isinstance(bit, str) else self.trace_bit(name, bit, {})
        return self.trace_memo[key]

    def trace_bit(self, name, bit, seen):
        if (name, bit) in seen:
            return seen[(name, bit)]
        seen[(name, bit)] = (0, {})
        _, loads = self.module_index(name)
        deepest = 0
        reached = {}

        def merge(depth, next_bit):
            nonlocal deepest
            next_deepest, next_reached = self.trace_bit(name, next_bit, seen)
            deepest = max(deepest, depth + next_deepest)
            for target, more in next_reached.items():
                reached[target] = max(reached.get(target, 0), depth + more)

        for load in loads.get(bit, []):
            if load[0] == "output":
                reached.setdefault((load[1], load[2]), 0)
                continue
            cell = self.design[name]["cells"][load[1]]
            kind = cell["type"]
            if self.is_sequential(kind):
                continue
            if self.is_blackbox(kind):
                reached.setdefault((f"black box {load[1]}", 0), 0)
                continue
            if kind in self.design:
                inner_deepest, inner_reached = self.trace_input(kind, load[2], load[3])
                deepest = max(deepest, inner_deepest)
                for (out_port, out_position), depth in inner_reached.items():
                    if out_port.startswith("black box"):
                        reached[(out_port, out_position)] = depth
                        continue
                    out_bit = cell["connections"][out_port][out_position]
                    if not isinstance(out_bit, str):
                        merge(depth, out_bit)
                continue
            # Count a logic cell as one level
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    continue
                for out_bit in bits:
                    if not isinstance(out_bit, str):
                        merge(1, out_bit)
        seen[(name, bit)] = (deepest, reached)
        return deepest, reached


def base_name(kind):
    # Strip the parameter suffix of a specialised module
    if kind.startswith("$paramod"):
        return kind.split("\\")[1]
    return kind


def check(rtl, work, depth_limit, tag):
    """Check hub_core in one source folder and return the list of failures."""
    work.mkdir(parents=True, exist_ok=True)
    print(f"{tag}: synthesize hub_core from {rtl}", flush=True)
    design = synthesize(rtl, work)
    if design is None:
        return ["yosys did not produce the netlist"]
    netlist = Netlist(design)
    top = design["hub_core"]
    top_drivers, top_loads = netlist.module_index("hub_core")

    def kind_of(cell_name):
        return base_name(top["cells"][cell_name]["type"])

    def side(cell_name):
        if cell_name.split(".")[0] in CENTER:
            return "center"
        if cell_name.startswith(EDGE_PREFIX):
            return "edge"
        return None

    stages = sorted(name for name in top["cells"] if kind_of(name) == STAGE)
    print(f"{tag}: {len(stages)} port-end stages ({', '.join(stages)})", flush=True)
    failures = []
    if len(stages) != PORTS:
        failures.append(f"{len(stages)} port-end stages, expected one on each of the {PORTS} ports")

    # Check every net bit between a port's edge and a centre unit
    crossings = 0
    deepest_seen = 0
    credits = 0
    for bit, driver in top_drivers.items():
        if driver[0] != "cell":
            continue
        source = driver[1]
        for load in top_loads.get(bit, []):
            if load[0] != "cell":
                continue
            target = load[1]
            sides = (side(source), side(target))
            if set(sides) != {"edge", "center"}:
                continue
            crossings += 1
            edge = source if sides[0] == "edge" else target
            label = f"{source}.{driver[2]}[{driver[3]}] -> {target}.{load[2]}[{load[3]}]"
            if kind_of(edge) != STAGE:
                failures.append(f"{label}: the port side is {kind_of(edge)}, not a port-end stage")
                continue
            origin = netlist.output_source(top["cells"][source]["type"], driver[2], driver[3])
            if origin not in ("register", "constant"):
                failures.append(f"{label}: driven by {origin}, not by a register")
            deepest, reached = netlist.trace_input(top["cells"][target]["type"], load[2], load[3])
            deepest_seen = max(deepest_seen, deepest)
            if reached:
                outputs = ", ".join(f"{port}[{position}]" for port, position in sorted(reached)[:3])
                failures.append(f"{label}: reaches {outputs} of {target} before any register")
            if deepest > depth_limit:
                failures.append(f"{label}: {deepest} LUT levels before the first register, limit {depth_limit}")
            # A returned credit must be registered at the port end before it is counted
            if target == edge and load[2] == CREDIT_PIN:
                credits += 1
                if deepest != 0:
                    failures.append(f"{label}: credit passes {deepest} LUT levels before its port-end register")

    print(f"{tag}: {crossings} net bits between the port edges and the centre units", flush=True)
    print(f"{tag}: {credits} credit bits returned to the port ends", flush=True)
    if credits != CREDITS:
        failures.append(f"{credits} credit bits reach a port-end stage, expected {CREDITS}")
    print(f"{tag}: at most {deepest_seen} LUT levels from a boundary input to its first register", flush=True)
    if crossings == 0:
        failures.append("no net found between a port edge and a centre unit")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with the rtl/core sources")
    parser.add_argument("--work", required=True, help="folder for netlists and logs")
    parser.add_argument("--depth", type=int, default=2, help="most LUT levels from a boundary input to a register")
    parser.add_argument("--plants", help="table of planted faults, each of which must fail the check")
    args = parser.parse_args()
    rtl = Path(args.rtl)
    work = Path(args.work)

    failures = check(rtl, work / "design", args.depth, "core-boundary")
    for line in failures[:20]:
        print(f"core-boundary: {line}")
    if failures:
        print(f"core-boundary: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("core-boundary: design passed, every boundary bit leaves a register and enters one", flush=True)
    if not args.plants:
        return

    # Apply each planted fault to a copy of the sources and require the check to fail
    escaped = 0
    rows = [line.split("\t") for line in Path(args.plants).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        sys.exit("core-boundary: FAIL (no planted fault in the table)")
    for row in rows:
        if len(row) < 4 or len(row) % 2:
            sys.exit(f"core-boundary: FAIL (unparsed plant row {row[0]})")
        name, filename, pairs = row[0], row[1], row[2:]
        copy = work / "planted" / name / "rtl"
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(rtl, copy)
        text = (copy / filename).read_text()
        for original, planted in zip(pairs[0::2], pairs[1::2]):
            original = codecs.decode(original, "unicode_escape")
            planted = codecs.decode(planted, "unicode_escape")
            if text.count(original) != 1:
                sys.exit(f"core-boundary: FAIL (plant {name}: pattern not found once in {filename})")
            text = text.replace(original, planted)
        (copy / filename).write_text(text)
        print(f"core-boundary: planted fault {name} in {filename}", flush=True)
        findings = check(copy, work / "planted" / name, args.depth, f"core-boundary: {name}")
        if findings:
            print(f"core-boundary: {name} caught: {findings[0]}", flush=True)
        else:
            print(f"core-boundary: {name} NOT caught", flush=True)
            escaped += 1
    if escaped:
        print(f"core-boundary: FAIL ({escaped} planted faults not caught)")
        sys.exit(1)
    print(f"core-boundary: passed, and all {len(rows)} planted faults caught")


if __name__ == "__main__":
    main()
