#!/usr/bin/env python3
# Pin-level testbench case runner
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Hub settings that the testbench can give are the register reset values.
CONFIG_DEFAULTS = {
    "address": "0xf000",
    "group": "0x00",
    "mac": "02:00:00:00:00:01",
    "ip": "192.168.1.2",
    "udp_port": "50000",
    "dest_mac": "02:00:00:00:00:02",
    "dest_ip": "192.168.1.1",
    "dest_udp_port": "50000",
    "trigger_timeout": "1000000",
    "readout_timeout": "1000000",
    "slow_timeout": "100000",
}

TB_SOURCES = ["tb/hub_tb.sv", "tb/far_end.sv", "tb/rgmii_phy.sv", "tb/pin_checks.sv", "tb/ft232h_model.sv",
              "tb/sdram_model.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                   "-Wno-MULTIDRIVEN", "-Wno-PINMISSING", "--top-module", "hub_tb", "-Itb"]


OUTPUT_LOCK = threading.Lock()


def log(text):
    with OUTPUT_LOCK:
        print(text, flush=True)


def same_value(name, value):
    default = CONFIG_DEFAULTS.get(name)
    if default is None:
        return False
    if default.startswith("0x") or default.isdigit():
        try:
            return int(value, 0) == int(default, 0)
        except ValueError:
            return False
    return value.lower() == default


def design_sources(design):
    sources = sorted(glob.glob(os.path.join(design, "rtl/core/*.v")))
    sources += sorted(glob.glob(os.path.join(design, "rtl/fpga/lib/*.v")))
    sources += sorted(glob.glob(os.path.join(design, "sim/ecp5/*.v")))
    sources.append(os.path.join(design, "rtl/fpga/hub_top.v"))
    return sources


def build(work, jobs, simulator, design):
    sources = [os.path.join(ROOT, source) for source in TB_SOURCES] + design_sources(design)

    # Apply host resets only to a top level that has the host domain's reset synchronizer
    defines = []
    with open(os.path.join(design, "rtl/fpga/hub_top.v")) as handle:
        if re.search(r"lib_reset_sync\s+host_reset\b", handle.read()):
            defines.append("-DHUB_HOST_RESET")
    if simulator == "icarus":
        binary = os.path.join(work, "hub_tb.vvp")
        command = ["iverilog", "-g2012", "-I" + os.path.join(ROOT, "tb"), "-s", "hub_tb", "-o", binary] + defines \
            + sources
    else:
        binary = os.path.join(work, "hub_tb")
        command = ["verilator"] + VERILATOR_FLAGS + defines + ["-j", str(jobs), "--Mdir", os.path.join(work, "obj"),
                   "-o", binary] + sources
    log("tb: building hub_tb for %s with %d design files from %s" % (simulator, len(sources) - len(TB_SOURCES),
                                                                     design))
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        with open(os.path.join(work, "build.log")) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            log("tb:   " + line)
        return None
    log("tb: built in %.0f s" % (time.time() - started))
    return ["vvp", "-n", binary] if simulator == "icarus" else [binary]


def select_cases(length, names):
    cases = []
    for path in sorted(glob.glob(os.path.join(ROOT, "tests/cases/*.json"))):
        with open(path) as handle:
            scenario = json.load(handle)
        if names and scenario.get("name") not in names and os.path.basename(path)[:-5] not in names:
            continue
        if not names and scenario.get("length", "short") != length:
            continue
        cases.append((path, scenario))
    return cases


# Run one case and return (passed, reason, simulated_us, wall_seconds).
def run_case(binary, path, scenario, work, timeout):
    name = scenario.get("name", os.path.basename(path)[:-5])
    case_dir = os.path.join(work, name)
    os.makedirs(case_dir, exist_ok=True)
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "refmodel"))

    # stimulus and expectation
    result = subprocess.run([sys.executable, "-m", "hubref", "generate", path, case_dir], env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        return False, "hubref generate failed: " + (result.stderr.strip().splitlines() or ["?"])[-1], 0, 0
    stimulus = os.path.join(case_dir, "stim.txt")
    end_ns = 0
    with open(stimulus) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[1] == "hub" and fields[2] == "config":
                if len(fields) != 5 or not same_value(fields[3], fields[4]):
                    return False, "hub setting the testbench cannot apply: " + line.strip(), 0, 0
            if len(fields) >= 3 and fields[1] == "hub" and fields[2] == "end":
                end_ns = int(fields[0])
    with open(os.path.join(case_dir, "expected.json")) as handle:
        start_limit_ns = json.load(handle)["start_limit_ns"]

    # simulation
    started = time.time()
    process = subprocess.Popen(binary + ["+stim=" + stimulus, "+start_limit_ns=%d" % start_limit_ns], cwd=case_dir,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    output = []
    for line in process.stdout:
        output.append(line)
        if line.startswith(("PROGRESS", "START", "ZERO")):
            log("tb:   %s: %s (%.0f s)" % (name, line.strip(), time.time() - started))
    process.wait()
    watchdog.cancel()
    wall = time.time() - started
    with open(os.path.join(case_dir, "sim.log"), "w") as handle:
        handle.writelines(output)
    if wall > timeout:
        return False, "time-out after %.0f s" % wall, 0, wall
    if process.returncode != 0:
        return False, "simulator exit status %d" % process.returncode, 0, wall

    # Move the observation to the scenario's time zero; the start-up is logged at 0.
    zero_ns = None
    for line in output:
        if line.startswith("ZERO "):
            zero_ns = int(line.split()[1])
    if zero_ns is None:
        errors = [line.strip() for line in output if line.startswith("ERROR")]
        return False, "links not up at the start: " + (errors[0] if errors else "no ZERO line"), 0, wall

    # observation, sorted by time
    observed = []
    errors = []
    finished = False
    for line in output:
        if line.startswith("OBS "):
            fields = line[4:].strip()
            parts = fields.split(" ", 1)
            moment = max(0, int(parts[0]) - zero_ns)
            observed.append((moment, len(observed), "%d %s" % (moment, parts[1])))
        elif line.startswith("ERROR"):
            errors.append(line.strip())
        elif line.startswith("PROGRESS"):
            fields = line.split()
            finished = len(fields) == 6 and fields[1] == fields[4]
    observed.sort()
    with open(os.path.join(case_dir, "observed.txt"), "w") as handle:
        handle.write("".join(fields + "\n" for _, _, fields in observed))
    if not finished:
        return False, "simulation ended without reaching the end time", end_ns / 1000.0, wall

    # reference check
    result = subprocess.run([sys.executable, "-m", "hubref", "check", os.path.join(case_dir, "expected.json"),
                             os.path.join(case_dir, "observed.txt")], env=environment, capture_output=True, text=True)
    with open(os.path.join(case_dir, "check.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    summary = (result.stdout.strip().splitlines() or ["no output"])[-1]
    reasons = []
    if errors:
        reasons.append("%d testbench errors, first: %s" % (len(errors), errors[0]))
    if result.returncode != 0:
        reasons.append("hubref check: %s, first: %s" % (summary, failures[0] if failures else "?"))
    # A reply ahead of its request fails nothing by itself but explains later failures.
    early = [line for line in output if line.startswith("NOTE") and "before its request" in line]
    notes = ["%d replies offered before their request, first: %s" % (len(early), early[0].strip())] if early else []
    return not reasons, "; ".join((reasons or [summary]) + notes), (end_ns + zero_ns) / 1000.0, wall


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="work directory")
    parser.add_argument("--length", choices=["short", "full"], default="short")
    parser.add_argument("--case", action="append", default=[], help="run only this case (repeatable)")
    parser.add_argument("--timeout", type=float, default=0, help="wall seconds per case")
    parser.add_argument("--jobs", type=int, default=2, help="cases run side by side, and build threads")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--design", default=ROOT, help="tree that holds rtl/ and sim/ (default: this checkout)")
    parser.add_argument("--known-misses", help="file of case names that are listed misses, each with its reason")
    arguments = parser.parse_args()
    known = read_known_misses(arguments.known_misses)
    timeout = arguments.timeout or (1800 if arguments.length == "short" else 4 * 3600)
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)

    # a missing top level or case list fails the run
    missing = []
    design = os.path.abspath(arguments.design)
    if not os.path.exists(os.path.join(design, "rtl/fpga/hub_top.v")):
        missing.append("rtl/fpga/hub_top.v")
    cases = select_cases(arguments.length, arguments.case)
    if not cases:
        missing.append("%s cases in tests/cases" % arguments.length)
    if missing:
        log("FAIL missing: " + ", ".join(missing))
        log("0 passed, 1 failed")
        sys.exit(1)

    binary = build(work, arguments.jobs, arguments.simulator, design)
    if binary is None:
        for path, scenario in cases:
            log("FAIL %s: hub_tb does not build" % scenario.get("name"))
        log("0 passed, %d failed" % len(cases))
        sys.exit(1)

    # Run the cases side by side, each in its own simulator process.
    def one(item):
        index, (path, scenario) = item
        name = scenario.get("name")
        log("tb: case %d of %d: %s" % (index + 1, len(cases), name))
        good, reason, simulated_us, wall = run_case(binary, path, scenario, work, timeout)
        speed = simulated_us / wall if wall > 0 else 0
        log("%s %s: %s (%.0f us simulated in %.0f s, %.1f us/s)" % ("PASS" if good else "FAIL", name, reason,
                                                                     simulated_us, wall, speed))
        return name, good, reason, simulated_us, wall

    started = time.time()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        rows = list(pool.map(one, enumerate(cases)))
    passed = sum(1 for row in rows if row[1] and row[0] not in known)
    misses = [row[0] for row in rows if not row[1] and row[0] in known]
    failed = [row[0] for row in rows if not row[1] and row[0] not in known]
    unexpected = [row[0] for row in rows if row[1] and row[0] in known]
    with open(os.path.join(work, "results.txt"), "w") as handle:
        for name, good, reason, simulated_us, wall in rows:
            handle.write("%s %s %.0f %.1f %s\n" % (name, "PASS" if good else "FAIL", simulated_us, wall, reason))

    # Report listed misses apart, and fail on a listed miss that now passes
    for name in misses:
        log("MISS %s: listed miss, %s" % (name, known[name]))
    for name in unexpected:
        log("FAIL %s: passes but is listed as a miss; take it off the list" % name)
    log("%d listed misses, %d unexpected passes" % (len(misses), len(unexpected)))
    log("%d passed, %d failed in %.0f s" % (passed, len(failed) + len(unexpected), time.time() - started))
    sys.exit(1 if failed or unexpected else 0)


# Listed misses: one case per line, its name, a tab and the reason
def read_known_misses(path):
    known = {}
    if not path:
        return known
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                log("FAIL unparsed line %d of %s" % (number, path))
                sys.exit(1)
            known[fields[0]] = fields[1]
    return known


if __name__ == "__main__":
    main()
