# Floorplan for hub_top
#
# Run by nextpnr-ecp5 --pre-place, after packing. Settings come from the
# environment because nextpnr passes no arguments to the script.

import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

LPF = os.environ.get("FLOORPLAN_LPF", "constraints/hub_top.lpf")
DATABASE = os.environ.get("FLOORPLAN_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
REPORT = os.environ.get("FLOORPLAN_REPORT", "")
FILL = float(os.environ.get("FLOORPLAN_FILL", "0.80"))
# Flip-flops get more room than logic sites, because a slice's two
# flip-flops share a clock enable and a tile's eight share a clock and LSR,
# and the register stages of the core have no LUT to pack with.
FILL_BY_TYPE = {"TRELLIS_FF": float(os.environ.get("FLOORPLAN_FF_FILL", str(FILL * 0.85)))}
REGIONS = os.environ.get("FLOORPLAN_REGIONS", "1") == "1"
# Setting FLOORPLAN_BY_CLUSTER=0 groups each cell by its own name only, which
# test-floorplan uses to see the split-cluster check fail.
BY_CLUSTER = os.environ.get("FLOORPLAN_BY_CLUSTER", "1") == "1"
# FLOORPLAN_GROUPS names the regions to apply, all of them by default.
CHOSEN = os.environ.get("FLOORPLAN_GROUPS", "").split()

# Each group holds the cells whose names start with its pattern. A group
# grows from the pins that its pattern names, or from the middle of its edge.
GROUPS = (
    ("gigabit", r"core\.ethernet\.", r"rgmii_(rxd|rx_ctl|txd|tx_ctl)", "top"),
    ("lanes_left", r"core\.(ports\[[0-6]\]\.(phy|link(?!\.channel\[))|trace_left)\.", r"lane_.x_p\[[0-6]\]$", "left"),
    ("lanes_right", r"core\.(ports\[([7-9]|1[0-2])\]\.(phy|link(?!\.channel\[))|trace_right)\.",
     r"lane_.x_p\[([7-9]|1[0-2])\]$", "right"),
    ("core", r"core\.(switch|builder|registers|trace)\.", None, "top"),
)

# Block RAMs are left to the placer, because their rows would stretch the
# small regions.
SITE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
FF_PER_TILE = 8

# A packed cell is tied to its neighbours through these input ports, so
# nextpnr places it as one cluster with the cell that drives the port.
CLUSTER_INPUTS = {
    "TRELLIS_COMB": ("FCI", "FXA", "FXB", "F1", "WD", "WAD0", "WAD1", "WAD2", "WAD3"),
    "TRELLIS_FF": ("DI",),
}


def fail(message):
    print(f"floorplan: FAIL {message}", flush=True)
    sys.exit(1)


def entries(mapping):
    # The nextpnr map iterators have __next__ but no __iter__.
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def net_name(cell, port):
    for name, info in entries(cell.ports):
        if name == port:
            return info.net.name if info.net is not None else None
    return None


# read pin positions from the constraints and the device database
def pin_positions():
    try:
        with open(DATABASE) as handle:
            balls = json.load(handle)["packages"][PACKAGE]
        text = open(LPF).read()
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the pin plan: {error}")
    positions = {}
    for port, site in re.findall(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', text):
        if site not in balls:
            fail(f"ball {site} of {port} is not in {PACKAGE}")
        positions[port] = (balls[site]["col"], balls[site]["row"])
    if not positions:
        fail(f"no LOCATE line in {LPF}")
    return positions


# count the logic sites of every tile
def site_grid():
    grid = defaultdict(Counter)
    bels = defaultdict(list)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in SITE_TYPES:
            location = ctx.getBelLocation(bel)
            grid[(location.x, location.y)][kind] += 1
            bels[(location.x, location.y)].append(bel)
    return grid, bels


# collect the packed cells, their clusters and their flip-flop control sets
def read_cells():
    cells = {}
    parent = {}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        cells[name] = cell
        parent[name] = name
    for name, cell in cells.items():
        for port in CLUSTER_INPUTS.get(cell.type, ()):
            for port_name, info in entries(cell.ports):
                if port_name != port or info.net is None or info.net.driver.cell is None:
                    continue
                driver = info.net.driver
                if cell.type == "TRELLIS_FF" and not (driver.cell.type == "TRELLIS_COMB" and driver.port == "F"):
                    continue
                parent[find(name)] = find(driver.cell.name)
    clusters = defaultdict(list)
    for name in cells:
        clusters[find(name)].append(name)
    cluster_size = {member: len(members) for members in clusters.values() for member in members}
    return cells, clusters, cluster_size


def control_set(cell):
    params = {key: value for key, value in entries(cell.params)}
    return (net_name(cell, "CLK"), net_name(cell, "LSR"), str(params.get("CLKMUX", "")),
            str(params.get("LSRMUX", "")), str(params.get("SRMODE", "")))


class Rectangle:
    def __init__(self, x0, x1, y0, y1):
        self.x0, self.x1, self.y0, self.y1 = x0, x1, y0, y1

    def tiles(self):
        return [(x, y) for x in range(self.x0, self.x1 + 1) for y in range(self.y0, self.y1 + 1)]

    def __str__(self):
        return f"columns {self.x0}-{self.x1}, rows {self.y0}-{self.y1}"


def capacity(rectangle, grid, claimed):
    total = Counter()
    for tile in rectangle.tiles():
        if tile not in claimed:
            total.update(grid.get(tile, {}))
    return total


def enough(need, have):
    return all(have[kind] * FILL_BY_TYPE.get(kind, FILL) >= count for kind, count in need.items() if count)


# Grow a rectangle from its anchor, one step away from the edge and then one
# step along it, until every site type it needs is at most FILL used. The
# anchor is the span of the group's pins on its edge, or the middle of the
# free part of the edge.
def grow(edge, anchor, need, grid, claimed, bounds, width):
    x_min, x_max, y_min, y_max = bounds
    low, high = anchor
    if edge == "left":
        rectangle = Rectangle(x_min, x_min, max(low, y_min), min(high, y_max))
    elif edge == "right":
        rectangle = Rectangle(x_max, x_max, max(low, y_min), min(high, y_max))
    else:
        rectangle = Rectangle(max(low, x_min), min(high, x_max), y_min, y_min)
    step = 0
    while not enough(need, capacity(rectangle, grid, claimed)) or rectangle.x1 - rectangle.x0 + 1 < width:
        whole = (rectangle.x0, rectangle.x1, rectangle.y0, rectangle.y1) == bounds
        stuck = (edge == "left" and rectangle.x1 == x_max) or (edge == "right" and rectangle.x0 == x_min) \
            or (edge == "top" and rectangle.y1 == y_max)
        if whole or stuck:
            fail(f"the device cannot hold {dict(need)} at {FILL:.0%} fill")
        deeper = step % 2 == 0
        # Stop growing along the edge where another region holds the edge tile
        # (the whole column for a top region), so no region wraps around another.
        if edge in ("left", "right"):
            column = rectangle.x0 if edge == "left" else rectangle.x1
            lower = rectangle.y0 > y_min and (column, rectangle.y0 - 1) not in claimed
            upper = rectangle.y1 < y_max and (column, rectangle.y1 + 1) not in claimed
            if deeper or not (lower or upper):
                if edge == "left" and rectangle.x1 < x_max:
                    rectangle.x1 += 1
                elif edge == "right" and rectangle.x0 > x_min:
                    rectangle.x0 -= 1
            else:
                rectangle.y0 -= 1 if lower else 0
                rectangle.y1 += 1 if upper else 0
        else:
            lower = rectangle.x0 > x_min and not any((rectangle.x0 - 1, y) in claimed for y in range(y_min, y_max + 1))
            upper = rectangle.x1 < x_max and not any((rectangle.x1 + 1, y) in claimed for y in range(y_min, y_max + 1))
            if deeper or not (lower or upper):
                rectangle.y1 = min(y_max, rectangle.y1 + 1)
            else:
                rectangle.x0 -= 1 if lower else 0
                rectangle.x1 += 1 if upper else 0
        step += 1
    return rectangle


def main():
    print(f"floorplan: reading {LPF} and {DATABASE}", flush=True)
    pins = pin_positions()
    grid, bels = site_grid()
    logic = [tile for tile, count in grid.items() if count["TRELLIS_COMB"]]
    bounds = (min(x for x, _ in logic), max(x for x, _ in logic), min(y for _, y in logic), max(y for _, y in logic))
    print(f"floorplan: logic tiles span columns {bounds[0]}-{bounds[1]}, rows {bounds[2]}-{bounds[3]}", flush=True)

    cells, clusters, cluster_size = read_cells()
    print(f"floorplan: {len(cells)} packed cells in {len(clusters)} clusters", flush=True)

    # give every cluster the group that most of its named cells belong to
    unknown = set(CHOSEN) - {name for name, _, _, _ in GROUPS}
    if unknown:
        fail(f"FLOORPLAN_GROUPS names no region {sorted(unknown)}")
    patterns = [(name, re.compile(pattern)) for name, pattern, _, _ in GROUPS if not CHOSEN or name in CHOSEN]
    group_of = {}
    disagreeing = Counter()
    for root, members in clusters.items():
        votes = Counter()
        for member in members:
            for group, pattern in patterns:
                if pattern.match(member):
                    votes[group] += 1
                    break
        if not votes:
            continue
        group, count = votes.most_common(1)[0]
        if len(votes) > 1 or count < len(members):
            disagreeing[group] += 1
        for member in members:
            if BY_CLUSTER:
                group_of[member] = group
            else:
                own = [name for name, pattern in patterns if pattern.match(member)]
                if own:
                    group_of[member] = own[0]

    # count the sites that each group needs
    need = defaultdict(Counter)
    other_types = Counter()
    for member, group in list(group_of.items()):
        if cells[member].type in SITE_TYPES:
            need[group][cells[member].type] += 1
        else:
            other_types[cells[member].type] += 1
            del group_of[member]
    for kind, count in sorted(other_types.items()):
        print(f"floorplan: {count} cells of type {kind} left to the placer", flush=True)

    # A carry chain runs along a row, eight carry halves to a tile, so a
    # region must be as wide as its longest chain.
    chain_tiles = Counter()
    for members in clusters.values():
        carry = [member for member in members if cells[member].type == "TRELLIS_COMB"
                 and {key: value for key, value in entries(cells[member].params)}.get("MODE") == "CCU2"]
        if carry and members[0] in group_of:
            group = group_of[members[0]]
            chain_tiles[group] = max(chain_tiles[group], math.ceil(len(carry) / 8) + 1)

    # place each group's region, first come first served
    claimed = set()
    regions = {}
    if not REGIONS:
        print("floorplan: regions switched off, control sets only", flush=True)
        group_of.clear()
    for group, _, pin_pattern, edge in GROUPS if REGIONS else ():
        if not need[group]:
            print(f"floorplan: group {group} has no cells, no region", flush=True)
            continue
        if pin_pattern:
            spots = [position for port, position in pins.items() if re.match(pin_pattern, port)]
            if not spots:
                fail(f"no pin matches {pin_pattern} for group {group}")
            along = [y for _, y in spots] if edge in ("left", "right") else [x for x, _ in spots]
            anchor = (min(along), max(along))
        else:
            free = [x for x in range(bounds[0], bounds[1] + 1) if (x, bounds[2]) not in claimed]
            middle = (free[0] + free[-1]) // 2
            anchor = (middle, middle)
        rectangle = grow(edge, anchor, need[group], grid, claimed, bounds, chain_tiles[group])
        tiles = [tile for tile in rectangle.tiles() if tile not in claimed]
        claimed.update(tiles)
        have = capacity(rectangle, grid, claimed - set(tiles))
        usage = ", ".join(f"{kind} {need[group][kind]}/{have[kind]}" for kind in SITE_TYPES if need[group][kind])
        box = Rectangle(min(x for x, _ in tiles), max(x for x, _ in tiles), min(y for _, y in tiles),
                        max(y for _, y in tiles))
        regions[group] = (box, tiles)
        print(f"floorplan: region {group}: {len(tiles)} tiles within {box}, {usage}, "
              f"longest carry chain {chain_tiles[group]} tiles wide with a spare", flush=True)

    # Check that the cells left to the placer fit in what the regions leave.
    # They may also use the free sites inside a region.
    rest_need = Counter(cell.type for name, cell in cells.items()
                        if name not in group_of and cell.type in SITE_TYPES and cell.bel is None)
    rest_have = Counter()
    for tile, count in grid.items():
        rest_have.update(count)
    for group in regions:
        rest_have.subtract(need[group])
    usage = ", ".join(f"{kind} {rest_need[kind]}/{rest_have[kind]}" for kind in SITE_TYPES)
    print(f"floorplan: left to the placer: {usage} free sites, {len(grid) - len(claimed)} tiles outside the regions",
          flush=True)
    if any(rest_need[kind] > rest_have[kind] for kind in SITE_TYPES):
        fail("the cells left to the placer do not fit in the free sites")

    # constrain every member of every assigned cluster to its group's region
    constrained = Counter()
    for group, (rectangle, tiles) in regions.items():
        region = f"floorplan_{group}"
        ctx.createRectangularRegion(region, tiles[0][0], tiles[0][1], tiles[0][0], tiles[0][1])
        for tile in tiles[1:]:
            for bel in bels[tile]:
                ctx.addBelToRegion(region, bel)
        for member, member_group in group_of.items():
            if member_group == group:
                ctx.constrainCellToRegion(member, region)
                constrained[group] += 1

    # Check that no cluster has members in two regions or in a region and outside.
    split = []
    for root, members in clusters.items():
        groups = {group_of.get(member) for member in members}
        if len(groups) > 1:
            split.append((root, sorted(str(group) for group in groups)))
    for group in regions:
        print(f"floorplan: constrained {constrained[group]} cells to {group}, "
              f"{disagreeing[group]} clusters with members of other names taken whole", flush=True)
    if split:
        for root, groups in split[:10]:
            print(f"floorplan: cluster of {root} is split over {groups}", flush=True)
        fail(f"{len(split)} clusters are split")

    # Pin every flip-flop control set that cannot fill a tile and has no
    # driving LUT to a tile of its own, before the placer fills the tiles.
    # ECP5 tiles share one clock and one LSR between their eight flip-flops,
    # and the analytical placer's legalizer moves one cell at a time, so it
    # can only place such a set in a tile that holds no flip-flop yet.
    sets = defaultdict(list)
    for name, cell in cells.items():
        if cell.type == "TRELLIS_FF" and cell.bel is None:
            sets[control_set(cell)].append(name)
    alone = sum(1 for members in sets.values() for member in members if cluster_size[member] == 1)
    print(f"floorplan: {sum(len(members) for members in sets.values())} flip-flops in {len(sets)} clock and LSR "
          f"sets, {alone} of them not packed with a LUT", flush=True)
    pinned = []
    used_tiles = set()
    for key, members in sorted(sets.items(), key=lambda item: sorted(item[1])[0]):
        if len(members) >= FF_PER_TILE or any(cluster_size[member] > 1 for member in members):
            continue
        groups = {group_of.get(member) for member in members}
        group = groups.pop() if len(groups) == 1 else None
        if group in regions:
            rectangle, tiles = regions[group]
            centre = ((rectangle.x0 + rectangle.x1) / 2, (rectangle.y0 + rectangle.y1) / 2)
            candidates = tiles
        else:
            centre = ((bounds[0] + bounds[1]) / 2, (bounds[2] + bounds[3]) / 2)
            candidates = [tile for tile in grid if tile not in claimed]
        free = [tile for tile in candidates if grid[tile]["TRELLIS_FF"] >= len(members) and tile not in used_tiles]
        if not free:
            fail(f"no free tile for control set {key[:2]}")
        tile = min(free, key=lambda spot: (math.hypot(spot[0] - centre[0], spot[1] - centre[1]), spot))
        used_tiles.add(tile)
        sites = sorted((bel for bel in bels[tile] if ctx.getBelType(bel) == "TRELLIS_FF"),
                       key=lambda bel: ctx.getBelLocation(bel).z)
        for member, bel in zip(sorted(members), sites):
            ctx.bindBel(bel, cells[member], STRENGTH_LOCKED)
        pinned.append((tile, group, sorted(members)))
    for tile, group, members in pinned:
        print(f"floorplan: pinned {len(members)} flip-flops at X{tile[0]}/Y{tile[1]} ({group or 'no region'}): "
              f"{members[0]}", flush=True)
    print(f"floorplan: pinned {len(pinned)} small control sets", flush=True)

    if REPORT:
        with open(REPORT, "w") as handle:
            json.dump({
                "fill": FILL,
                "regions": {group: {"x0": rectangle.x0, "x1": rectangle.x1, "y0": rectangle.y0, "y1": rectangle.y1,
                                    "tiles": len(tiles), "need": dict(need[group]), "cells": constrained[group],
                                    "tile_list": sorted(tiles)}
                            for group, (rectangle, tiles) in regions.items()},
                "members": {member: group for member, group in sorted(group_of.items()) if group in regions},
                "pinned": [{"tile": list(tile), "group": group, "cells": members} for tile, group, members in pinned],
            }, handle, indent=1)


main()
