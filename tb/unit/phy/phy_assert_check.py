#!/usr/bin/env python3
# Lane PHY assertion verdicts

import argparse
import re
import sys

REPORT = re.compile(r"^phy-assert: (\S+) (\S+) checked (\d+) high (\d+) failed (\d+)$")
FAIL_ASSERT = re.compile(r"^FAIL at \S+: phy-assert (\S+) (\S+) ")
BENCH_FAIL = "look-ahead assertions failed"


def read_misses(path):
    misses = {}
    if not path:
        return misses
    with open(path) as listing:
        for line in listing:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            key, reason = line.split("\t", 1)
            misses[key] = reason
    return misses


def read_log(path):
    reports = []
    fails = []
    passed = False
    try:
        with open(path, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                match = REPORT.match(line)
                if match:
                    reports.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                                    int(match.group(5))))
                elif line.startswith("FAIL") and not line.startswith("FAILED"):
                    fails.append(line)
                elif line.startswith("PASS"):
                    passed = True
    except OSError:
        pass
    return reports, fails, passed


def key_of(path, check):
    parts = path.split(".")
    return "%s.%s %s" % (parts[0], parts[-1], check)


# Pass a log whose bench passed, or whose only failures are listed misses
def verdict(arguments):
    misses = read_misses(arguments.misses)
    reports, fails, passed = read_log(arguments.logs[0])
    if not reports:
        print("no assertion report in %s" % arguments.logs[0])
        return 1
    failing = [key_of(path, check) for path, check, _, _, failed in reports if failed]
    if passed and not failing:
        print("passed")
        return 0
    unlisted = [key for key in failing if key not in misses]
    for line in fails:
        match = FAIL_ASSERT.match(line)
        if match and key_of(match.group(1), match.group(2)) in misses:
            continue
        if line.endswith(BENCH_FAIL) and not unlisted:
            continue
        print(re.sub(r"^FAIL at [^:]*: ", "", line))
        return 1
    if unlisted or passed:
        print("unlisted assertion failure %s" % " ".join(unlisted))
        return 1
    for key in failing:
        print("MISS %s: listed miss, %s" % (key, misses[key]))
    return 0


# Sum the checks over a set of runs, and fail on a check that never ran or a listed miss that is gone
def coverage(arguments):
    misses = read_misses(arguments.misses)
    totals = {}
    seen = set()
    benches = set()
    for path in arguments.logs:
        reports, _, _ = read_log(path)
        if not reports:
            print("%s: no assertion report in %s" % (arguments.name, path))
            return 1
        for path_name, check, checked, high, failed in reports:
            benches.add(path_name.split(".")[0])
            total = totals.setdefault(check, [0, 0, 0])
            total[0] += checked
            total[1] += high
            total[2] += failed
            if failed:
                seen.add(key_of(path_name, check))
    status = 0
    for check, (checked, high, failed) in totals.items():
        print("%s: %-15s checked %9d high %9d failed %d" % (arguments.name, check, checked, high, failed))
        if checked == 0:
            print("%s: %s was never checked" % (arguments.name, check))
            status = 1
    for key in misses:
        if key.split(".")[0] in benches and key not in seen:
            print("%s: listed miss %s no longer fails, remove it from the list" % (arguments.name, key))
            status = 1
    return status


# Pass when the given check reported a mismatch in any of the logs
def caught(arguments):
    for path in arguments.logs:
        reports, fails, _ = read_log(path)
        for path_name, check, _, _, failed in reports:
            if check == arguments.check and failed:
                first = [line for line in fails if " %s " % check in line]
                print(re.sub(r"^FAIL at ", "", first[0]) if first else "%s failed %d times" % (check, failed))
                return 0
    print("%s never failed" % arguments.check)
    return 1


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["verdict", "coverage", "caught"])
parser.add_argument("--misses", help="file of assertions that fail on the design as it stands, each with its reason")
parser.add_argument("--name", default="phy-assert")
parser.add_argument("--check")
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()
sys.exit({"verdict": verdict, "coverage": coverage, "caught": caught}[arguments.mode](arguments))
