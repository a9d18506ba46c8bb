#!/usr/bin/env python3
"""Pin and bank plan for hub_top."""

import argparse
import json
import os
import re
import sys

DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# Configuration pins stay with the SPI flash, in quad mode with its hold pin.
CONFIG_FUNCTIONS = ("SN/CSN", "D0/MOSI", "D1/MISO", "D2/IO2", "D3/IO3", "HOLDN")

LEFT_LANE_ROWS = [50, 53, 71, 74, 77, 80, 83]
RIGHT_LANE_ROWS = [50, 53, 71, 74, 77, 80]

LVDS = "IO_TYPE=LVDS"
TERMINATED_LVDS = "IO_TYPE=LVDS DIFFRESISTOR=100"
FAST_OUTPUT = "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST"
SLOW_OUTPUT = "IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW"
INPUT = "IO_TYPE=LVCMOS33 PULLMODE=NONE"
PULLED_INPUT = "IO_TYPE=LVCMOS33 PULLMODE=UP"
BIDIR = "IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE"
PULLED_BIDIR = "IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP"


def fail(message):
    print(f"pinplan: error: {message}", file=sys.stderr)
    sys.exit(1)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# groups kept together along an edge
SDRAM_LANES = [bus("sdram_dq", 32)[8 * lane:8 * lane + 8] + [f"sdram_dqm[{lane}]"] for lane in range(4)]
SDRAM_COMMAND = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
                 + bus("sdram_ba", 2) + bus("sdram_a", 13))
RGMII = bus("rgmii_rxd", 4) + ["rgmii_rx_ctl", "rgmii_txc"] + bus("rgmii_txd", 4) + ["rgmii_tx_ctl", "phy_reset_n"]
MANAGEMENT = ["mdc", "mdio"]
HOST_BUS = bus("ft_data", 8) + ["ft_rxf_n", "ft_txe_n", "ft_rd_n", "ft_wr_n", "ft_siwu_n", "ft_oe_n"]

# A run must lie along one edge with no other port's ball inside it, except
# a clock input on its PCLK ball.
RUNS = ([("SDRAM", SDRAM_COMMAND + sum(SDRAM_LANES, []))]
        + [(f"SDRAM byte lane {lane}", ports) for lane, ports in enumerate(SDRAM_LANES)]
        + [("SDRAM command and address", SDRAM_COMMAND), ("Ethernet PHY", RGMII), ("PHY management", MANAGEMENT),
           ("host bus", HOST_BUS)])


def load_pins(path):
    if not os.path.isfile(path):
        fail(f"device database {path} not found (give --database)")
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        fail(f"{path} has no package {PACKAGE}")
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}
    pins = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            fail(f"ball {ball} has no I/O metadata")
        entry = metadata[key]
        pins[ball] = {
            "ball": ball,
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "bank": entry["bank"],
            "function": entry.get("function", ""),
        }
    return pins


def ball_at(pins, bank, row, col, pio):
    for pin in pins.values():
        if (pin["bank"], pin["row"], pin["col"], pin["pio"]) == (bank, row, col, pio):
            return pin["ball"]
    fail(f"no bonded ball in bank {bank} at row {row}, column {col}, PIO {pio}")


def side_column(pins, bank):
    columns = {pin["col"] for pin in pins.values() if pin["bank"] == bank}
    if len(columns) != 1:
        fail(f"bank {bank} is not a side bank")
    return columns.pop()


def plan(pins):
    """Return a list of (port, ball, settings, interface, role)."""
    rows = []

    # reference clock on the lower-left PLL input pair
    reference = [pin for pin in pins.values() if pin["function"] == "LLC_GPLL0T_IN"]
    if len(reference) != 1:
        fail("no single LLC_GPLL0T_IN ball")
    rows.append(("ref_clk_p", reference[0]["ball"], TERMINATED_LVDS, "clock", "pll_input"))

    # lanes, transmit on A/B and receive on C/D of one row
    for side, bank, lane_rows, first_port in (("left", 6, LEFT_LANE_ROWS, 0), ("right", 3, RIGHT_LANE_ROWS, 7)):
        column = side_column(pins, bank)
        for index, row in enumerate(lane_rows):
            port = first_port + index
            rows.append((f"lane_tx_p[{port}]", ball_at(pins, bank, row, column, "A"), LVDS, f"lane {side}", "lvds_output"))
            rows.append((f"lane_rx_p[{port}]", ball_at(pins, bank, row, column, "C"), TERMINATED_LVDS, f"lane {side}",
                         "lvds_input"))

    # 3.3 V banks in order along their edge, configuration balls left out
    free = {bank: sorted((p for p in pins.values() if p["bank"] == bank
                          and not any(function in p["function"] for function in CONFIG_FUNCTIONS)),
                         key=lambda p: (p["col"], p["pio"]))
            for bank in (0, 1, 4, 8)}
    used = {row[1] for row in rows}

    def take_pclk(bank, function):
        for pin in free[bank]:
            if pin["function"] == function and pin["ball"] not in used:
                used.add(pin["ball"])
                return pin["ball"]
        fail(f"no free {function} ball in bank {bank}")

    def take(banks, ports, settings, interface):
        for port in ports:
            ball = next((pin["ball"] for bank in banks for pin in free[bank] if pin["ball"] not in used), None)
            if ball is None:
                fail(f"no free ball in banks {banks} for {port}")
            used.add(ball)
            rows.append((port, ball, settings, interface, "single"))

    # Place both clock inputs on top PCLK balls. Banks 4 and 8 have no PCLK
    # input, so the host clock stays on top and reaches the host's I/O
    # registers at the bottom over the global network.
    rows.append(("rgmii_rxc", take_pclk(0, "PCLKT0_0"), INPUT, "rgmii", "pclk_input"))
    rows.append(("ft_clkout", take_pclk(1, "PCLKT1_0"), INPUT, "host", "pclk_input"))

    # Ethernet PHY at the low columns of bank 0
    take([0], bus("rgmii_rxd", 4) + ["rgmii_rx_ctl"], INPUT, "rgmii")
    take([0], ["rgmii_txc"] + bus("rgmii_txd", 4) + ["rgmii_tx_ctl"], FAST_OUTPUT, "rgmii")
    take([0], ["phy_reset_n"], SLOW_OUTPUT, "rgmii")

    # SDRAM in one run along the top: byte lane 0, command and address, lanes 1 to 3
    for group in SDRAM_LANES[:1] + [SDRAM_COMMAND] + SDRAM_LANES[1:]:
        for port in group:
            take([0, 1], [port], BIDIR if port.startswith("sdram_dq[") else FAST_OUTPUT, "sdram")

    # The top banks hold one ball fewer than the SDRAM, the Ethernet PHY and
    # the host clock need, so the PHY management pair goes to bank 8. MDC is
    # held low and MDIO released until a management master is built.
    take([8], ["mdc"], SLOW_OUTPUT, "rgmii")
    take([8], ["mdio"], PULLED_BIDIR, "rgmii")

    # host FIFO on the bottom, in the FT232H's bus order
    take([4, 8], bus("ft_data", 8), BIDIR, "host")
    take([4, 8], ["ft_rxf_n", "ft_txe_n"], PULLED_INPUT, "host")
    take([4, 8], ["ft_rd_n", "ft_wr_n", "ft_siwu_n", "ft_oe_n"], FAST_OUTPUT, "host")

    # board reset in bank 8
    take([8], ["reset_n"], PULLED_INPUT, "reset")
    return rows


def check(pins, rows):
    """Check every ball's bank and pair role against the database."""
    bank_voltage = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
    expected_banks = {"lane left": {6, 7}, "lane right": {2, 3}, "clock": {6}, "rgmii": {0},
                      "host": {1, 4, 8}, "sdram": {0, 1}, "reset": {8}}
    port_banks = {port: {8} for port in MANAGEMENT}
    balls = set()
    ports = set()
    for port, ball, settings, interface, role in rows:
        if ball in balls:
            fail(f"ball {ball} used twice")
        if port in ports:
            fail(f"port {port} placed twice")
        balls.add(ball)
        ports.add(port)
        pin = pins.get(ball)
        if pin is None:
            fail(f"{port}: ball {ball} not in {PACKAGE}")
        allowed = port_banks.get(port, expected_banks[interface])
        if pin["bank"] not in allowed:
            fail(f"{port}: ball {ball} in bank {pin['bank']}, expected {sorted(allowed)}")
        if any(function in pin["function"] for function in CONFIG_FUNCTIONS):
            fail(f"{port}: ball {ball} is a configuration pin ({pin['function']})")
        lvds = "LVDS" in settings
        if lvds != (bank_voltage[pin["bank"]] == 2.5):
            fail(f"{port}: {settings} in a {bank_voltage[pin['bank']]} V bank")
        if role in ("lvds_output", "lvds_input", "pll_input"):
            true_pio = "A" if role == "lvds_output" else pin["pio"]
            if pin["pio"] != true_pio or pin["pio"] not in ("A", "C"):
                fail(f"{port}: ball {ball} is PIO {pin['pio']}, not the true side of a pair")
            if role == "lvds_output" and pin["bank"] not in (2, 3, 6, 7):
                fail(f"{port}: true LVDS output outside the side banks")
            if role != "lvds_output":
                check_termination(port, settings, pin["bank"])
            partner = "B" if pin["pio"] == "A" else "D"
            partners = [p for p in pins.values()
                        if (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], partner)]
            if len(partners) != 1:
                fail(f"{port}: complement of {ball} is not bonded")
            if partners[0]["ball"] in balls:
                fail(f"{port}: complement {partners[0]['ball']} is used")
            balls.add(partners[0]["ball"])
        if role == "pll_input" and not pin["function"].endswith("GPLL0T_IN"):
            fail(f"{port}: ball {ball} does not feed a PLL ({pin['function']})")
        if role == "pclk_input" and not pin["function"].startswith("PCLKT"):
            fail(f"{port}: ball {ball} is not a PCLK input ({pin['function']})")
        if interface == "host" and role != "pclk_input" and pin["bank"] not in (4, 8):
            fail(f"{port}: ball {ball} in bank {pin['bank']}, the host bus belongs in the bottom banks")

    # check that every run stays together along its edge
    ball_of = {row[0]: row[1] for row in rows}
    taken = set(ball_of.values())
    clock_balls = {row[1] for row in rows if row[4] == "pclk_input"}
    for name, members in RUNS:
        missing = [port for port in members if port not in ball_of]
        if missing:
            fail(f"{name}: {', '.join(missing)} not placed")
        group = {ball_of[port] for port in members}
        edge_rows = {pins[ball]["row"] for ball in group}
        if len(edge_rows) != 1:
            fail(f"{name} spans rows {sorted(edge_rows)}, not one edge")
        edge = [pin["ball"] for pin in sorted((p for p in pins.values() if p["row"] in edge_rows),
                                              key=lambda p: (p["col"], p["pio"]))]
        places = [edge.index(ball) for ball in group]
        inside = edge[min(places):max(places) + 1]
        others = [ball for ball in inside if ball in taken and ball not in group | clock_balls]
        if others:
            fail(f"{name} is split by {', '.join(others)}")


def check_termination(port, settings, bank):
    """Fail unless a receive pair has the on-chip 100 ohm termination."""
    if "DIFFRESISTOR=100" not in settings.split():
        fail(f"{port}: receive pair without DIFFRESISTOR=100")
    if bank not in (2, 3, 6, 7):
        fail(f"{port}: on-chip termination exists only in the side banks, not in bank {bank}")


def check_lpf(path):
    """Check the termination of every receive pair in a constraint file."""
    if not os.path.isfile(path):
        fail(f"constraint file {path} not found")
    settings = {}
    banks = {}
    with open(path) as handle:
        for line in handle:
            located = re.match(r'LOCATE COMP "([^"]+)" SITE "[^"]+";\s*# bank (\d+)', line)
            if located:
                banks[located.group(1)] = int(located.group(2))
            buffered = re.match(r'IOBUF PORT "([^"]+)" (.*);', line)
            if buffered:
                settings[buffered.group(1)] = buffered.group(2)
    receivers = [port for port in settings if port == "ref_clk_p" or port.startswith("lane_rx_p[")]
    if len(receivers) != 14:
        fail(f"{path}: {len(receivers)} receive pairs found, expected 14")
    for port in receivers:
        if port not in banks:
            fail(f"{path}: {port} has no bank")
        check_termination(port, settings[port], banks[port])
    print(f"pinplan: {len(receivers)} receive pairs in {path} terminated on chip")


def complement(pins, ball):
    pin = pins[ball]
    partner = "B" if pin["pio"] == "A" else "D"
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], partner):
            return other["ball"]
    return ""


INTERFACE_TITLES = [
    ("clock", "Reference clock"),
    ("reset", "Reset"),
    ("lane left", "Left lanes"),
    ("lane right", "Right lanes"),
    ("rgmii", "Ethernet PHY"),
    ("host", "Host FIFO"),
    ("sdram", "SDRAM"),
]

CLOCKS = [("ref_clk_p", 125), ("rgmii_rxc", 125), ("ft_clkout", 60)]


def write_lpf(path, pins, rows):
    lines = ["# Generated by flow/pinplan.py from the Trellis I/O database, do not edit", ""]
    lines.append("# Clocks")
    for port, megahertz in CLOCKS:
        lines.append(f'FREQUENCY PORT "{port}" {megahertz} MHZ;')
    for interface, title in INTERFACE_TITLES:
        lines.append("")
        lines.append(f"# {title}")
        for port, ball, settings, row_interface, role in rows:
            if row_interface != interface:
                continue
            bank = pins[ball]["bank"]
            lines.append(f'LOCATE COMP "{port}" SITE "{ball}";  # bank {bank}')
            lines.append(f'IOBUF PORT "{port}" {settings};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(headers, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for line in body:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out.append(rule)
    return ["   " + line for line in out]


def spelled(number):
    words = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")
    return words[number] if 0 <= number < len(words) else str(number)


def write_doc(path, pins, rows):
    text = ["Pins and banks", "==============", "",
            "The hub's pins follow the board: lanes and the reference clock on the left and right sides at 2.5 V, "
            "the SDRAM and the Ethernet PHY on the top and the host FIFO on the bottom at 3.3 V. "
            "The tables below and ``constraints/hub_top.lpf`` are written by ``flow/pinplan.py`` from the Trellis "
            "I/O database, and the script stops if a ball is in the wrong bank, is not the true side of a pair, "
            "is a configuration pin or is a receive pair without its termination, and if a ball of another port "
            "splits the SDRAM, one of its byte lanes, "
            "its command and address group, the Ethernet PHY group or the host bus along the edge. "
            "To change a pin, you edit the plan in the script and run ``python3 flow/pinplan.py``, "
            "never the generated files.", ""]
    use = {}
    for port, ball, settings, interface, role in rows:
        use.setdefault(pins[ball]["bank"], set()).add(interface.split()[0])
    voltages = {0: "3.3 V", 1: "3.3 V", 2: "2.5 V", 3: "2.5 V", 4: "3.3 V", 6: "2.5 V", 7: "2.5 V", 8: "3.3 V"}
    body = []
    for bank in sorted(voltages):
        count = sum(1 for pin in pins.values() if pin["bank"] == bank)
        taken = sum(1 for port, ball, *_ in rows if pins[ball]["bank"] == bank)
        paired = sum(1 for port, ball, settings, *_ in rows if pins[ball]["bank"] == bank and "LVDS" in settings)
        body.append((bank, voltages[bank], count, taken + paired, ", ".join(sorted(use.get(bank, []))) or "spare"))
    text += [".. table:: Banks", ""] + table(("Bank", "VCCIO", "Balls", "Used", "Interfaces"), body) + [""]
    text += ["Each lane is one LVDS pair per direction. Transmit pairs are A/B pairs, which have the true LVDS "
             "driver, and receive pairs are the C/D pairs of the same row. Every left-side lane sits in bank 6 and "
             "every right-side lane in bank 3, so one edge clock per side reaches all of its gearing cells. "
             "The reference clock enters on the lower-left PLL input pair. "
             "A differential port is named by its true ball, and the complement ball follows it.", "",
             "Every receive pair, the reference clock included, is terminated on chip by the 100 ohm differential "
             "resistor of its side bank (``DIFFRESISTOR=100``, shown as 100 in the settings below), so the board "
             "places no termination resistor at these receivers. The resistor exists only in the left and right "
             "banks, and the script stops if a receive pair lacks it or sits in a top or bottom bank.", ""]
    top = [pin for pin in pins.values() if pin["bank"] in (0, 1)]
    top_used = sum(1 for row in rows if pins[row[1]]["bank"] in (0, 1))
    sdram = [row for row in rows if row[3] == "sdram"]
    rgmii = [row for row in rows if row[3] == "rgmii"]
    host_bottom = [row for row in rows if row[3] == "host" and pins[row[1]]["bank"] in (4, 8)]
    text += [f"The SDRAM takes one run of {len(sdram)} balls along the top edge in banks 0 and 1, so its "
             "controller reaches all of its I/O registers along one edge. Along the edge the run holds byte "
             "lane 0 with its mask, then the clock, clock enable, commands, bank and address, then byte lanes 1 to 3, "
             "each with its mask. Only the clock inputs ``rgmii_rxc`` and ``ft_clkout`` sit inside the run, "
             "because their PCLK balls are in the middle of the top edge. The Ethernet PHY's data, control and "
             "reset pins take the lowest columns of bank 0.", ""]
    text += ["Banks 4 and 8 have no PCLK input, so ``ft_clkout`` stays on its top PCLK ball and reaches the I/O "
             f"registers of the host pins over the global clock network. The other {len(host_bottom)} host pins "
             "fill bank 4 in the FT232H's bus order.", ""]
    text += [f"The top banks hold {len(top)} balls, {spelled(len(sdram) + len(rgmii) + 1 - len(top))} fewer than "
             f"the {len(sdram)} SDRAM pins, the {len(rgmii)} Ethernet PHY pins and ``ft_clkout`` need, so the PHY "
             "management pair (``mdc``, ``mdio``) is placed in bank 8 on balls that configuration leaves free. "
             "MDC is held low and MDIO released until a management master is built, and MDC never runs faster "
             "than 2.5 MHz, so the path to the bottom edge is not critical. "
             "The reset input is placed in bank 8 too, and the flash keeps its chip select, data and hold balls. "
             f"That leaves {spelled(len(top) - top_used)} top ball spare.", ""]

    # span of each interface along each edge
    last_row = max(pin["row"] for pin in pins.values())
    last_col = max(pin["col"] for pin in pins.values())

    def edge_of(pin):
        if pin["row"] == 0:
            return "top"
        if pin["row"] == last_row:
            return "bottom"
        return "left" if pin["col"] == 0 else "right" if pin["col"] == last_col else "inside"

    def span(values):
        values = sorted(set(values))
        return str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"

    body = []
    for interface, title in INTERFACE_TITLES:
        for edge in ("top", "left", "right", "bottom"):
            placed = [pins[row[1]] for row in rows if row[3] == interface and edge_of(pins[row[1]]) == edge]
            if placed:
                banks = ", ".join(str(bank) for bank in sorted({pin["bank"] for pin in placed}))
                body.append((title, edge, banks, len(placed), span(pin["col"] for pin in placed),
                             span(pin["row"] for pin in placed)))
    text += ["The table below gives the span of each interface in the device's columns and rows, where the "
             f"Trellis I/O database places its balls. The die has columns 0 to {last_col} and rows 0 to {last_row}, "
             "with row 0 at the top.", ""]
    text += [".. table:: Span of each interface", ""] + table(
        ("Interface", "Edge", "Banks", "Ports", "Columns", "Rows"), body) + [""]
    text += [".. table:: Clock inputs", ""] + table(
        ("Port", "Frequency (MHz)", "Ball"),
        [(port, megahertz, next(ball for p, ball, *_ in rows if p == port)) for port, megahertz in CLOCKS]) + [""]
    for interface, title in INTERFACE_TITLES:
        body = []
        for port, ball, settings, row_interface, role in rows:
            if row_interface != interface:
                continue
            pair = complement(pins, ball) if "LVDS" in settings else ""
            standard = " ".join(part.split("=")[1] for part in settings.split())
            body.append((port, ball, pair, pins[ball]["bank"], standard))
        text += [title, "-" * len(title), "", f".. table:: {title} pins", ""]
        text += table(("Port", "Ball", "Complement", "Bank", "Settings"), body) + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DEFAULT_DATABASE))
    parser.add_argument("--lpf", default="constraints/hub_top.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    parser.add_argument("--check-lpf", help="only check the receive termination in this constraint file")
    arguments = parser.parse_args()

    if arguments.check_lpf:
        check_lpf(arguments.check_lpf)
        return

    print(f"pinplan: reading {arguments.database}")
    pins = load_pins(arguments.database)

    rows = plan(pins)
    print(f"pinplan: {len(rows)} ports placed")

    check(pins, rows)
    print("pinplan: banks, pair roles, configuration pins and edge runs checked")

    write_lpf(arguments.lpf, pins, rows)
    write_doc(arguments.doc, pins, rows)
    print(f"pinplan: wrote {arguments.lpf} and {arguments.doc}")


if __name__ == "__main__":
    main()
