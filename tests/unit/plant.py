#!/usr/bin/env python3
"""Planted-bug check for the unit testbenches"""

import argparse
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/unit/plants.tsv")
    parser.add_argument("--work", default="build/unit/planted")
    parser.add_argument("--only", default=None, help="run the row with this name")
    args = parser.parse_args()

    # Read the table
    rows = []
    with open(args.table) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"plant: bad row: {line!r}")
            rows.append(fields)
    if args.only:
        rows = [row for row in rows if row[0] == args.only]
    if not rows:
        sys.exit("plant: no rows")

    missed = []
    baselines = {}
    for name, target, path, original, planted in rows:
        # Run the bench once on the clean design
        if target not in baselines:
            output, status = run(target, "rtl/core", os.path.join(args.work, "baseline", target))
            baselines[target] = failing_cases(output)
            print(f"plant: {target} on the clean design fails {len(baselines[target])} case(s)", flush=True)

        print(f"plant {name}: {path}: '{original}' -> '{planted}'", flush=True)

        # Copy the design and plant the bug
        work = os.path.join(args.work, name)
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree("rtl/core", os.path.join(work, "rtl/core"))
        target_file = os.path.join(work, "rtl/core", path)
        with open(target_file) as source:
            text = source.read()
        if text.count(original) != 1:
            print(f"plant {name}: pattern found {text.count(original)} times, not once")
            missed.append(name)
            continue
        with open(target_file, "w") as source:
            source.write(text.replace(original, planted))

        # Run the bench on the copy and look for a case that passed before
        output, status = run(target, os.path.join(work, "rtl/core"), os.path.join(work, "build"))
        if "passed," not in output:
            print(f"plant {name}: bench did not run on the copy (build error)")
            missed.append(name)
            continue
        new_failures = sorted(failing_cases(output) - baselines[target])
        for case in new_failures:
            print(f"  newly failing: {case}")
        if status == 0 or not new_failures:
            print(f"plant {name}: NOT CAUGHT")
            missed.append(name)
        else:
            print(f"plant {name}: caught")

    print(f"{len(rows) - len(missed)} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


def run(target, rtl, build):
    """Run one bench target on a design tree and keep its output."""
    result = subprocess.run(
        ["make", "--no-print-directory", target, f"UNIT_RTL={rtl}", f"UNIT_BUILD={build}"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "make.log"), "w") as log:
        log.write(result.stdout)
    return result.stdout, result.returncode


def failing_cases(output):
    """Names of the failing cases in a bench's output."""
    cases = set()
    for line in output.splitlines():
        if line.startswith("FAIL "):
            cases.add(line[5:].split(" (")[0])
    return cases


if __name__ == "__main__":
    main()
