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
    for name, target, path, original, planted in rows:
        print(f"plant {name}: {path}: '{original}' -> '{planted}', expecting {target} to fail", flush=True)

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

        # Run the bench on the copy
        result = subprocess.run(
            ["make", "--no-print-directory", target,
             f"UNIT_RTL={work}/rtl/core", f"UNIT_BUILD={work}/build"],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, "make.log"), "w") as log:
            log.write(result.stdout)
        failures = [line for line in result.stdout.splitlines()
                    if line.startswith("FAIL") or "passed," in line]
        for line in failures[:6]:
            print(f"  {line}")
        if result.returncode == 0:
            print(f"plant {name}: NOT CAUGHT")
            missed.append(name)
        else:
            print(f"plant {name}: caught")

    print(f"{len(rows) - len(missed)} passed, {len(missed)} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
