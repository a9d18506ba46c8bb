#!/usr/bin/env python3
"""Link bench verdict: listed misses against the bench logs."""

import re
import sys

BENCH = "link-smoke"


def read_misses(path):
    misses = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            tag, _, reason = line.partition("\t")
            if not reason:
                sys.exit(f"{BENCH}: no reason given for listed miss {tag} in {path}")
            misses[tag] = reason
    return misses


def judge(path, misses):
    """Return the failed listed tags of one log, or None when it fails."""
    good = True
    summary = False
    failed = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(f"PASS {BENCH} seed") or line.startswith(f"FAIL {BENCH} seed"):
            summary = True
            continue
        tagged = re.match(r"TAGGED (\S+) (\d+)(?: first (.*))?$", line)
        if tagged:
            tag, count = tagged.group(1), int(tagged.group(2))
            if count and tag in misses:
                failed[tag] = (count, tagged.group(3) or "")
            continue
        if line.startswith("FAIL"):
            listed = re.match(r"FAIL \[(\S+)\]", line)
            if listed and listed.group(1) in misses:
                continue
            print(f"{BENCH}: {path}: {line}")
            good = False
    seen = {match.group(1) for match in (re.match(r"TAGGED (\S+) ", line) for line in lines) if match}
    for tag in misses:
        if tag not in seen:
            print(f"{BENCH}: {path}: no result for the listed check {tag}")
            good = False
    if not summary:
        print(f"{BENCH}: {path}: the run ended without its summary line")
        good = False
    for tag, (count, first) in sorted(failed.items()):
        when = f", first at {first}" if first else ""
        print(f"MISS {tag}: {count} failures{when}, listed: {misses[tag]}")
    return failed if good else None


def main():
    global BENCH
    arguments = sys.argv[1:]
    if arguments[0] == "--bench":
        BENCH = arguments[1]
        arguments = arguments[2:]
    every = arguments[0] == "--all"
    if every:
        arguments = arguments[1:]
    misses = read_misses(arguments[0])
    failed_somewhere = set()
    good = True
    for path in arguments[1:]:
        failed = judge(path, misses) if not every else judge_quiet(path, misses)
        if failed is None:
            good = False
        else:
            failed_somewhere |= set(failed)
    if every:
        for tag in misses:
            if tag not in failed_somewhere:
                print(f"{BENCH}: listed miss {tag} passed on every seed, remove it from the list")
                good = False
    sys.exit(0 if good else 1)


def judge_quiet(path, misses):
    with open("/dev/null", "w") as sink:
        stdout = sys.stdout
        sys.stdout = sink
        try:
            return judge(path, misses)
        finally:
            sys.stdout = stdout


if __name__ == "__main__":
    main()
