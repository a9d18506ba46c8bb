#!/usr/bin/env python3
# Clock constraints against the specification
import argparse
import json
import re
import sys
from pathlib import Path

TABLE = Path(__file__).resolve().parent / "clocks.tsv"
COLUMNS = ["clock", "frequency_mhz", "constrained_by", "nets", "specification"]

# nextpnr prints derived figures to one decimal, so allow its rounding
TOLERANCE_MHZ = 0.05


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
    for text in lines[1:]:
        fields = text.split("\t")
        if len(fields) != len(COLUMNS) or fields[2] not in ("lpf", "pll"):
            raise ValueError(f"{path}: unparsed line {text!r}")
        row = dict(zip(COLUMNS, fields))
        row["frequency_mhz"] = float(row["frequency_mhz"])
        row["nets"] = row["nets"].split()
        rows.append(row)
    return rows


# Drop nextpnr's global buffer, input buffer and edge clock buffer marks
def clock_name(key):
    return re.sub(r"\$eclk\d+_\d+$", "", key.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", ""))


def lpf_figures(path):
    """Every FREQUENCY or PERIOD line of a constraint file, as (net, MHz)."""
    figures = []
    unparsed = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0].strip()
        if not re.match(r"(FREQUENCY|PERIOD)\b", code):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', code)
        if match:
            figures.append((match.group(1), float(match.group(2))))
        else:
            unparsed.append(f"{path}:{number}: unparsed clock constraint {code!r}")
    return figures, unparsed


def log_figures(path):
    """nextpnr's derived constraints, as (net, MHz)."""
    text = Path(path).read_text()
    return [(clock_name(net), float(value))
            for value, net in re.findall(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text)]


def report_figures(path):
    """The constraint of every clock in nextpnr's JSON report, as (net, MHz)."""
    report = json.loads(Path(path).read_text())
    fmax = report.get("fmax")
    if not fmax:
        raise ValueError(f"{path}: no clock figures")
    figures = []
    for clock, values in fmax.items():
        if values.get("constraint") is None:
            raise ValueError(f"{path}: {clock_name(clock)} has no constraint figure")
        figures.append((clock_name(clock), float(values["constraint"])))
    return figures


def judge(rows, source, figures, required):
    """Compare each figure with its row and require every row of one kind."""
    by_net = {net: row for row in rows for net in row["nets"]}
    failures = []
    found = set()
    for net, value in figures:
        row = by_net.get(net)
        if row is None:
            failures.append(f"{source}: {net} is constrained to {value:g} MHz but has no figure in the specification")
            continue
        found.add(row["clock"])
        expected = row["frequency_mhz"]
        verdict = "matches" if abs(value - expected) <= TOLERANCE_MHZ else "DIFFERS"
        print(f"{source}: {net:28s} {value:8.2f} MHz  {row['clock']} {expected:g} MHz  {verdict}")
        if verdict != "matches":
            failures.append(f"{source}: {net} is constrained to {value:g} MHz, the specification's {row['clock']} "
                            f"is {expected:g} MHz ({row['specification']})")
    for row in rows:
        if row["constrained_by"] in required and row["clock"] not in found:
            failures.append(f"{source}: no constraint for {row['clock']} "
                            f"(nets {', '.join(row['nets'])}, {row['frequency_mhz']:g} MHz)")
    return failures


def check(table, lpfs=(), logs=(), reports=()):
    """Return the failures of every given file against the table."""
    rows = read_table(table)
    failures = []
    for path in lpfs:
        figures, unparsed = lpf_figures(path)
        failures += unparsed + judge(rows, path, figures, {"lpf"})
    for path in logs:
        failures += judge(rows, path, log_figures(path), {"pll"})
    for path in reports:
        failures += judge(rows, path, report_figures(path), set())
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare each clock's constraint with the specification's figure")
    parser.add_argument("--table", default=str(TABLE))
    parser.add_argument("--lpf", action="append", default=[], help="constraint file, all pin clocks required")
    parser.add_argument("--log", action="append", default=[], help="nextpnr log, all PLL clocks required")
    parser.add_argument("--report", action="append", default=[], help="nextpnr JSON report")
    arguments = parser.parse_args()
    if not (arguments.lpf or arguments.log or arguments.report):
        parser.error("give at least one --lpf, --log or --report")

    try:
        failures = check(arguments.table, arguments.lpf, arguments.log, arguments.report)
    except (OSError, ValueError) as error:
        sys.exit(f"check_clocks: FAIL cannot read the inputs: {error}")

    for failure in failures:
        print(f"check_clocks: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"check_clocks: every clock constraint in {len(arguments.lpf + arguments.log + arguments.report)} "
          f"files matches the specification")


if __name__ == "__main__":
    main()
