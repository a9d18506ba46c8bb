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
UPLINK_HDR_SENT = re.compile(r"TRACE (\d+) 0 send 12 ((?:[0-9a-f]{2} ){9}[0-9a-f]{2})\s*$")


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
    arguments = ["+stim=" + stimulus, "+start_limit_ns=%d" % start_limit_ns]
    timed = bool(scenario.get("link_checks", {}).get("slow_reply_times"))
    if timed:
        arguments.append("+trace_lanes")
    process = subprocess.Popen(binary + arguments, cwd=case_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    output = []
    for line in process.stdout:
        # Keep only the uplink's slow-control HDRs of the lane trace, which time a request leaving its far end
        if line.startswith("TRACE") and not UPLINK_HDR_SENT.match(line):
            continue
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

    # the case's own link checks and reply times
    own = link_checks(name, scenario.get("link_checks"), output, [fields for _, _, fields in observed])
    if own:
        reasons.append("%d link checks failed, first: %s" % (len(own), own[0]))
    if scenario.get("link_checks", {}).get("slow_reply_times"):
        report = slow_reply_times(stimulus, output, [fields for _, _, fields in observed], zero_ns)
        uplink, missing = uplink_reply_times(stimulus, output, [fields for _, _, fields in observed], zero_ns)
        report += uplink
        reasons += missing
        with open(os.path.join(case_dir, "reply_times.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in report))
        for line in report:
            log("tb:   %s: %s" % (name, line))
        if not report:
            reasons.append("no slow-control reply to time")

    # A reply ahead of its request fails nothing by itself but explains later failures.
    early = [line for line in output if line.startswith("NOTE") and "before its request" in line]
    notes = ["%d replies offered before their request, first: %s" % (len(early), early[0].strip())] if early else []
    return not reasons, "; ".join((reasons or [summary]) + notes), (end_ns + zero_ns) / 1000.0, wall


# Counters of the hub's LINKSTATS lines and of the far ends' STATS lines, by port
def read_counters(output):
    counters = {"hub": {}, "far_end": {}}
    for line in output:
        fields = line.split()
        if len(fields) < 3 or fields[0] not in ("LINKSTATS", "STATS") or not fields[1].isdigit():
            continue
        values = {}
        for field in fields[2:]:
            key, _, value = field.partition("=")
            if value.lstrip("-").isdigit():
                values[key] = int(value)
        counters["hub" if fields[0] == "LINKSTATS" else "far_end"][int(fields[1])] = values
    return counters


def port_list(ports):
    return ",".join(str(port) for port in ports)


# A case's own checks of the link counters and of ports that must never go down. A rule that
# cannot be judged fails.
def link_checks(name, checks, output, observed):
    if not checks:
        return []
    failures = []
    unknown = set(checks) - {"stay_up", "counters", "slow_reply_times"}
    if unknown:
        failures.append("unknown link check keys %s" % ", ".join(sorted(unknown)))

    # ports that must stay up
    stay_up = checks.get("stay_up", [])
    downs = {}
    for line in observed:
        fields = line.split()
        if len(fields) == 4 and fields[2] == "link" and fields[3] == "down" and int(fields[1]) in stay_up:
            downs.setdefault(int(fields[1]), int(fields[0]))
    if stay_up:
        log("tb:   %s: link down on ports %s: %s" % (name, port_list(stay_up), ", ".join(
            "port %d at %d ns" % item for item in sorted(downs.items())) or "none"))
    for port, moment in sorted(downs.items()):
        failures.append("port %d down at %d ns" % (port, moment))

    # counter bounds
    counters = read_counters(output)
    for rule in checks.get("counters", []):
        source, counter = rule.get("source"), rule.get("counter")
        if source not in counters or not counter or ("least" not in rule and "most" not in rule):
            failures.append("counter rule cannot be judged: %s" % json.dumps(rule))
            continue
        ports = rule.get("ports", list(range(13)))
        values = []
        for port in ports:
            value = counters[source].get(port, {}).get(counter)
            values.append(value)
            if value is None:
                failures.append("no %s counter %s for port %d" % (source, counter, port))
            elif value < rule.get("least", value) or value > rule.get("most", value):
                failures.append("%s %s of port %d is %d, bounds %s to %s" % (source, counter, port, value,
                                                                              rule.get("least", "-"),
                                                                              rule.get("most", "-")))
        log("tb:   %s: %s %s on ports %s: %s (least %s, most %s)" % (
            name, source, counter, port_list(ports), " ".join("?" if value is None else str(value)
                                                               for value in values),
            rule.get("least", "-"), rule.get("most", "-")))
    return failures


# Time each host slow-control request and its merged reply, against the link chapter's broadcast table
def slow_reply_times(stimulus, output, observed, zero_ns):
    requests = {}
    answers = {}
    with open(stimulus) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[1] == "host" and fields[2] == "send" and fields[3] == "HDR":
                payload = int(fields[4], 16)
                requests.setdefault(payload & 0xFFFF, (int(fields[0]), (payload >> 16) & 0xFFFF))
            if len(fields) == 6 and fields[2] == "send" and fields[3] == "2" and fields[4] == "HDR" \
                    and fields[1].isdigit() and fields[1] != "0":
                answers.setdefault(int(fields[5], 16) & 0xFFFF, {})[int(fields[1])] = int(fields[0])
    request_trm = {}
    host = {}
    current = None
    for line in observed:
        fields = line.split()
        if len(fields) == 6 and fields[2] == "rx" and fields[3] == "2" and fields[4] == "TRM" and fields[1] != "0":
            number = (int(fields[5], 16) >> 32) & 0xFFFF
            request_trm.setdefault(number, {}).setdefault(int(fields[1]), int(fields[0]))
        if len(fields) == 5 and fields[1] == "host" and fields[2] == "rx" and fields[3] in ("HDR", "TRM"):
            payload = int(fields[4], 16)
            number = payload & 0xFFFF if fields[3] == "HDR" else (payload >> 32) & 0xFFFF
            host.setdefault(number, {"times": []}).setdefault(fields[3], (int(fields[0]), payload))
            current = number if fields[3] == "HDR" else None
        if len(fields) == 5 and fields[1] == "host" and fields[2] == "rx" and current is not None:
            host[current]["times"].append(int(fields[0]))
    reply_trm = {}
    for line in output:
        found = re.match(r"NOTE (\d+) far_end (\d+): slow-control TRM (\d+) first sent", line)
        if found:
            reply_trm.setdefault(int(found.group(3)), {}).setdefault(int(found.group(2)),
                                                                     int(found.group(1)) // 1000 - zero_ns)

    # one report per request that the front ends answered and whose merged reply reached the host
    report = []
    for number, (sent, accesses) in sorted(requests.items()):
        if number not in request_trm or number not in reply_trm or "HDR" not in host.get(number, {}):
            continue
        trm = request_trm[number]
        replies = reply_trm[number]
        first_port, last_port = min(replies), max(replies)
        header, trailer = host[number]["HDR"], host[number].get("TRM")
        report.append("host request %d of %d accesses sent at %.2f us, its TRM at the far ends from %.2f to %.2f us"
                      % (number, accesses, sent / 1000.0, min(trm.values()) / 1000.0, max(trm.values()) / 1000.0))
        if number in answers:
            report.append("front ends offer their replies from %.2f to %.2f us" % (
                min(answers[number].values()) / 1000.0, max(answers[number].values()) / 1000.0))
        report.append("reply TRMs first sent: %s" % ", ".join(
            "port %d %.2f us" % (port, moment / 1000.0) for port, moment in sorted(replies.items())))
        report.append("merged reply at the host: HDR at %.2f us with %d DATs, %s" % (
            header[0] / 1000.0, (header[1] >> 16) & 0xFFFF, "TRM at %.2f us with status %04x" % (
                trailer[0] / 1000.0, (trailer[1] >> 16) & 0xFFFF) if "TRM" in host[number] else "no TRM"))

        # The FT232H passes the reply on in 512-byte USB packets, each once the hub has written it, and drains
        # them at 25 ns a byte, so the step between the first two packets' arrivals gives the hub's byte rate,
        # and the hub wrote the HDR 511 bytes at that rate before the first USB packet left.
        written = header[0]
        steps = [later for earlier, later in zip(host[number]["times"], host[number]["times"][1:])
                 if later - earlier > 2000]
        if steps:
            rate = (steps[0] - header[0]) / 512.0
            written = header[0] - 250 - 511 * rate
            report.append("merged HDR written to the FT232H at about %.2f us (%.1f ns a byte)" % (
                written / 1000.0, rate))

        # the table's steps for n accesses, from port 1's answer on
        packets = accesses + 2
        answer = answers.get(number, {}).get(first_port)
        if answer is not None:
            report.append("port %d reply from its offer to its TRM: %.2f us, table (n + 2) x 247.5 ns - 0.35 us "
                          "= %.2f us" % (first_port, (replies[first_port] - answer) / 1000.0,
                                         packets * 0.2475 - 0.35))
        report.append("port %d TRM to port %d TRM: %.2f us, port %d TRM to the merged HDR written: %.2f us, together "
                      "%.2f us; table for the waiting replies and the merged HDR 11 x (n + 2) x 50 ns + 0.61 us = "
                      "%.2f us" % (first_port, last_port, (replies[last_port] - replies[first_port]) / 1000.0,
                                   last_port, (written - replies[last_port]) / 1000.0,
                                   (written - replies[first_port]) / 1000.0, 11 * packets * 0.05 + 0.61))
        report.append("from the host's request to the merged HDR written: %.2f us, from the request's TRM at the "
                      "first far end: %.2f us; table total (n + 2) x 1.045 us + 2.7 us = %.2f us, of which "
                      "(n + 2) x 247.5 ns + 0.45 us = %.2f us for the request" % (
                          (written - sent) / 1000.0, (written - min(trm.values())) / 1000.0, packets * 1.045 + 2.7,
                          packets * 0.2475 + 0.45))
    return report


# Time each uplink slow-control request that the front ends answered, step by step as in the link chapter's
# broadcast table, and end with one line of the steps in ns for make broadcast-times
def uplink_reply_times(stimulus, output, observed, zero_ns):
    requests = {}
    answers = {}
    with open(stimulus) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[2] == "send" and fields[3] == "2" and fields[4] == "HDR":
                payload = int(fields[5], 16)
                if fields[1] == "0":
                    requests.setdefault(payload & 0xFFFF, (int(fields[0]), payload))
                elif fields[1].isdigit():
                    answers.setdefault(payload & 0xFFFF, {})[int(fields[1])] = int(fields[0])

    # request HDR leaving the uplink's far end, from the lane trace
    sent = {}
    for line in output:
        found = UPLINK_HDR_SENT.match(line)
        if found:
            payload = int("".join(found.group(2).split()[1:9]), 16)
            sent.setdefault(payload, int(found.group(1)) // 1000 - zero_ns)

    # request TRMs at the far ends and merged HDRs at the uplink's far end
    request_trm = {}
    merged = {}
    for line in observed:
        fields = line.split()
        if len(fields) == 6 and fields[2] == "rx" and fields[3] == "2" and fields[1].isdigit():
            payload = int(fields[5], 16)
            if fields[1] != "0" and fields[4] == "TRM":
                request_trm.setdefault((payload >> 32) & 0xFFFF, {}).setdefault(int(fields[1]), int(fields[0]))
            if fields[1] == "0" and fields[4] == "HDR":
                merged.setdefault(payload & 0xFFFF, []).append(int(fields[0]))
    reply_trm = {}
    for line in output:
        found = re.match(r"NOTE (\d+) far_end (\d+): slow-control TRM (\d+) first sent", line)
        if found:
            reply_trm.setdefault(int(found.group(3)), {}).setdefault(int(found.group(2)),
                                                                     int(found.group(1)) // 1000 - zero_ns)

    report = []
    missing = []
    for number, (given, payload) in sorted(requests.items()):
        if number not in answers:
            continue
        accesses = (payload >> 16) & 0xFFFF
        leaving = sent.get(payload)
        trm = request_trm.get(number, {})
        replies = reply_trm.get(number, {})
        back = [moment for moment in merged.get(number, []) if leaving is not None and moment > leaving]
        gaps = [what for what, absent in (("the request's HDR in the uplink's lane trace", leaving is None),
                                          ("its TRM at ports %s" % port_list(sorted(set(answers[number]) - set(trm))),
                                           set(answers[number]) - set(trm)),
                                          ("reply TRMs of ports %s" % port_list(sorted(set(answers[number]) -
                                                                                       set(replies))),
                                           set(answers[number]) - set(replies)),
                                          ("the merged HDR at the uplink's far end",
                                           leaving is not None and not back)) if absent]
        if gaps:
            missing.append("uplink request %d not timed, missing %s" % (number, ", ".join(gaps)))
            continue
        back = back[0]
        first_port = min(replies)
        last_port = max(replies, key=lambda port: (replies[port], port))
        delays = [answers[number][port] - trm[port] for port in sorted(answers[number])]
        report.append("uplink request %d of %d accesses given at %.2f us, its HDR leaving the uplink's far end at "
                      "%.2f us, its TRM at the far ends from %.2f to %.2f us" % (
                          number, accesses, given / 1000.0, leaving / 1000.0, min(trm.values()) / 1000.0,
                          max(trm.values()) / 1000.0))
        report.append("front ends answer %.3f to %.3f us after the request's TRM reached them" % (
            min(delays) / 1000.0, max(delays) / 1000.0))
        report.append("reply TRMs first sent: %s" % ", ".join(
            "port %d %.2f us" % (port, moment / 1000.0) for port, moment in sorted(replies.items())))
        report.append("merged reply's HDR at the uplink's far end at %.2f us, %.2f us after port %d's TRM, which "
                      "is the last reply TRM" % (back / 1000.0, (back - replies[last_port]) / 1000.0, last_port))
        report.append("steps accesses=%d request=%d answer_min=%d answer_max=%d first_reply=%d first_to_last=%d "
                      "last_port=%d last_to_merged=%d total=%d" % (
                          accesses, max(trm.values()) - leaving, min(delays), max(delays),
                          replies[first_port] - answers[number][first_port], replies[last_port] - replies[first_port],
                          last_port, back - replies[last_port], back - leaving))
    return report, missing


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
