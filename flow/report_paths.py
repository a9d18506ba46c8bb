#!/usr/bin/env python3
# Worst path summary
import json
import re
import sys


def short(name):
    name = re.sub(r"(_(TRELLIS_FF|LUT4|CCU2C|TRELLIS_COMB|DPR16X4)\w*|\$\w+)$", "", name)
    return name if len(name) < 90 else name[:87] + "..."


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_paths.py report.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"report_paths: FAIL cannot read the critical paths: {error}")

    # summarize the worst path of every clock
    for path in paths:
        steps = path.get("path", [])
        if not steps or path.get("from") != path.get("to"):
            continue
        logic = sum(step["delay"] for step in steps if step["type"] in ("clk-to-q", "logic", "setup"))
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        cells = [steps[0]["from"]] + [step["to"] for step in steps]
        columns = [cell["loc"][0] for cell in cells]
        rows = [cell["loc"][1] for cell in cells]
        levels = sum(1 for step in steps if step["type"] == "logic")
        longest = max((step for step in steps if step["type"] == "routing"), key=lambda step: step["delay"])
        print(f"{path['from']} -> {path['to']}: {logic + routing:.2f} ns, {logic:.2f} logic, {routing:.2f} routing, "
              f"{levels} logic steps, columns {min(columns)}-{max(columns)}, rows {min(rows)}-{max(rows)}")
        print(f"    from {short(steps[0]['from']['cell'])} at {tuple(steps[0]['from']['loc'])}")
        print(f"    to   {short(steps[-1]['to']['cell'])} at {tuple(steps[-1]['to']['loc'])}")
        print(f"    longest net {longest['delay']:.2f} ns: {short(longest['net'])} "
              f"{tuple(longest['from']['loc'])} -> {tuple(longest['to']['loc'])}")


if __name__ == "__main__":
    main()
