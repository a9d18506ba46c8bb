#!/usr/bin/env python3
# Placement against the floorplan
import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py placed.json floorplan.json")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
        with open(sys.argv[2]) as handle:
            floorplan = json.load(handle)
        cells = next(iter(design["modules"].values()))["cells"]
        members = floorplan["members"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"check_floorplan: FAIL cannot read the placement or the floorplan: {error}")

    # compare each constrained cell's site with its region's tiles
    regions = {group: {tuple(tile) for tile in region["tile_list"]} for group, region in floorplan["regions"].items()}
    outside = []
    placed = 0
    for name, group in members.items():
        bel = cells.get(name, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not found:
            outside.append(f"{name} is not placed")
            continue
        placed += 1
        if (int(found.group(1)), int(found.group(2))) not in regions[group]:
            outside.append(f"{name} at {bel} is outside region {group}")
    for line in outside[:10]:
        print(f"check_floorplan: {line}")
    if outside:
        sys.exit(f"check_floorplan: FAIL {len(outside)} of {len(members)} constrained cells are outside their regions")
    print(f"check_floorplan: {placed} constrained cells placed inside their regions")


if __name__ == "__main__":
    main()
