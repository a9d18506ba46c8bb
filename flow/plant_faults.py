#!/usr/bin/env python3
# Planted-fault check
import argparse
import hashlib
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "planted_faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "planted", "checks"]

# Fixed operator list
OPERATORS = [
    ("invert-condition", re.compile(r"\bif\s*\((.+)\)"), lambda m: f"if (!({m.group(1)}))"),
    ("equal-to-unequal", re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    ("unequal-to-equal", re.compile(r"!=(?!=)"), lambda m: "=="),
    ("and-to-or", re.compile(r"&&"), lambda m: "||"),
    ("or-to-and", re.compile(r"\|\|"), lambda m: "&&"),
    ("less-to-less-equal", re.compile(r"(?<![<=])<(?![<=])"), lambda m: "<="),
    ("constant-plus-one", re.compile(r"(?<![\w'.:\[])(\d+)(?![\w'.:\]])"), lambda m: str(int(m.group(1)) + 1)),
    ("bit-one-to-zero", re.compile(r"1'b1"), lambda m: "1'b0"),
    ("bit-zero-to-one", re.compile(r"1'b0"), lambda m: "1'b1"),
    ("iotype-lvds-to-lvcmos", re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    ("frequency-halved", re.compile(r"FREQUENCY (PORT|NET) (\"[^\"]+\"|\S+) ([0-9.]+) MHZ"),
     lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} MHZ"),
    ("speed-grade-down", re.compile(r"--speed 8\b"), lambda m: "--speed 6"),
    ("clock-table-halved", re.compile(r'(?<!\w)\("(\w+)", ([0-9.]+)\)'),
     lambda m: f'("{m.group(1)}", {float(m.group(2)) / 2:g})'),
]
OPERATOR_BY_NAME = {name: (pattern, replace) for name, pattern, replace in OPERATORS}

# Files to draw from, and the checks that must catch a fault in each
DESIGN_GLOBS = ["rtl/core/*.v", "rtl/core/lib/*.v", "rtl/fpga/*.v"]
CONSTRAINT_GLOBS = ["constraints/*.lpf", "mk/flow.mk"]
CLOCK_TABLE_GLOBS = ["flow/pinplan.py"]
CHECKS = {
    "rtl/core/lane_phy": "phy-smoke",
    "rtl/core/phy_": "phy-smoke",
    "rtl/core/link_": "link-smoke",
    "rtl/core/crossbar": "unit-core core-smoke",
    "rtl/core/xbar_": "unit-core core-smoke",
    "rtl/core/subevent": "unit-core core-smoke",
    "rtl/core/sc_": "unit-core core-smoke",
    "rtl/core/core_": "unit-core core-smoke",
    "rtl/core/gbe_": "unit-gbe gbe-smoke",
    "rtl/core/host_": "host-test",
    "rtl/core/trace_": "trace-test",
    "rtl/core/sdram_": "trace-test",
    "rtl/core/lib/": "test-lib unit-fifo",
    "rtl/core/": "test-top tb-short",
    "rtl/fpga/": "test-top tb-short",
    "constraints/": "check-pins",
    "mk/flow.mk": "check-flow",
    "flow/pinplan.py": "check-clocks",
}


def checks_for(path):
    for prefix, targets in CHECKS.items():
        if path.startswith(prefix):
            return targets
    raise SystemExit(f"plant_faults: no check is assigned to {path}")


def code_part(line):
    return line.split("//", 1)[0]


CONSTRAINT_OPERATORS = {"iotype-lvds-to-lvcmos", "frequency-halved", "speed-grade-down"}
CLOCK_TABLE_OPERATORS = {"clock-table-halved"}


def operators_for(path):
    if path.endswith(".v"):
        return {name for name, _, _ in OPERATORS} - CONSTRAINT_OPERATORS - CLOCK_TABLE_OPERATORS
    if path in files_from(CLOCK_TABLE_GLOBS):
        return CLOCK_TABLE_OPERATORS
    return CONSTRAINT_OPERATORS


def candidates(path):
    allowed = operators_for(path)
    lines = (ROOT / path).read_text().splitlines()
    found = []
    for number, line in enumerate(lines, 1):
        code = code_part(line)
        if not code.strip() or code.lstrip().startswith(("`", "module", "parameter", "localparam", "input", "output", "#")):
            continue
        for name, pattern, _ in OPERATORS:
            if name not in allowed:
                continue
            if pattern.search(code):
                found.append((number, name))
    return found


def apply(line, operator):
    pattern, replace = OPERATOR_BY_NAME[operator]
    code = code_part(line)
    match = pattern.search(code)
    if not match:
        return None
    return line[:match.start()] + replace(match) + line[match.end():]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for text in TABLE.read_text().splitlines()[1:]:
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"plant_faults: unparsed table line: {text!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(str(row[column]) for column in COLUMNS) + "\n"
    TABLE.write_text(text)


def files_from(globs):
    return sorted(str(path.relative_to(ROOT)) for pattern in globs for path in ROOT.glob(pattern))


def draw(count, constraint_count, clock_table_count, seed):
    rows = read_table()
    generator = random.Random(seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])

    # Draw design and constraint lines
    pools = ((files_from(DESIGN_GLOBS), count), (files_from(CONSTRAINT_GLOBS), constraint_count),
             (files_from(CLOCK_TABLE_GLOBS), clock_table_count))
    for pool, wanted in pools:
        if wanted and not pool:
            raise SystemExit("plant_faults: no file to draw from")
        drawn = 0
        attempts = 0
        while drawn < wanted:
            attempts += 1
            if attempts > 1000:
                raise SystemExit("plant_faults: could not draw enough lines")
            path = generator.choice(pool)
            options = [option for option in candidates(path) if (path, str(option[0])) not in taken]
            if not options:
                continue
            number, operator = generator.choice(options)
            original = (ROOT / path).read_text().splitlines()[number - 1]
            rows.append({
                "id": f"F{next_id}", "file": path, "line": number, "operator": operator,
                "original": original.strip(), "planted": apply(original, operator).strip(),
                "checks": checks_for(path),
            })
            taken.add((path, str(number)))
            next_id += 1
            drawn += 1
            print(f"plant_faults: drew F{next_id - 1} {path}:{number} {operator}")
    write_table(rows)


def locate(path, row):
    lines = path.read_text().splitlines()
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1].strip() == row["original"]:
        return number
    matches = [index + 1 for index, line in enumerate(lines) if line.strip() == row["original"]]
    return matches[0] if len(matches) == 1 else None


def run(selected, jobs, build):
    rows = read_table()
    if not rows:
        raise SystemExit("plant_faults: the table is empty")
    results = []
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "HEAD"], check=True, capture_output=True).stdout
    for row in rows:
        if selected and row["id"] not in selected:
            continue
        work = Path(build).resolve() / "faults" / row["id"]
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Copy the committed tree
        subprocess.run(["tar", "-x", "-C", str(work)], input=archive, check=True)
        target = work / row["file"]
        number = locate(target, row) if target.exists() else None
        if number is None:
            print(f"plant_faults: {row['id']} line gone from {row['file']}")
            results.append((row["id"], "line gone"))
            continue

        # Plant the fault
        lines = target.read_text().splitlines()
        planted = apply(lines[number - 1], row["operator"])
        if planted is None or planted.strip() != row["planted"]:
            print(f"plant_faults: {row['id']} operator no longer applies")
            results.append((row["id"], "line gone"))
            continue
        lines[number - 1] = planted
        target.write_text("\n".join(lines) + "\n")
        digest = hashlib.sha1(planted.encode()).hexdigest()[:8]
        print(f"plant_faults: {row['id']} planted {row['operator']} at {row['file']}:{number} ({digest})", flush=True)

        # Drop a fault that no longer parses
        parse = 0
        if target.suffix == ".v":
            parse = subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {target}"],
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        if target.suffix == ".py":
            parse = subprocess.run([sys.executable, "-m", "py_compile", str(target)],
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
        if parse != 0:
            print(f"plant_faults: {row['id']} does not build")
            results.append((row["id"], "does not build"))
            continue

        # Run the checks that must catch it
        caught = False
        for check in ["lint"] * (target.suffix == ".v") + row["checks"].split():
            status = subprocess.run(["make", "-C", str(work), f"-j{jobs}", check, f"BUILD={work}/build"],
                                    stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
            print(f"plant_faults: {row['id']} {check} exit {status}", flush=True)
            if status != 0:
                caught = True
                break
        results.append((row["id"], "caught" if caught else "MISSED"))

    # Summarize
    missed = [identity for identity, verdict in results if verdict == "MISSED"]
    for identity, verdict in results:
        print(f"plant_faults: {identity} {verdict}")
    caught = sum(1 for _, verdict in results if verdict == "caught")
    print(f"{caught} passed, {len(missed)} failed")
    if missed or caught < 3:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and check that the checks catch them")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=2)
    draw_parser.add_argument("--constraints", type=int, default=1)
    draw_parser.add_argument("--clock-table", type=int, default=0)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--build", default=str(ROOT / "build"))
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.constraints, arguments.clock_table, arguments.seed)
    else:
        run(arguments.ids, arguments.jobs, arguments.build)


if __name__ == "__main__":
    main()
