#!/usr/bin/env python3
"""Router2 congestion map as a table and a small picture."""

import csv
import sys

from svg_to_png import write_png

BLOCK = 8
SCALE = 4


def fail(message):
    print(f"congestion_map: FAIL {message}")
    sys.exit(1)


def read_grid(path):
    # One line per column of the device, one value per row
    try:
        with open(path) as handle:
            rows = [[int(value) for value in line if value != ""] for line in csv.reader(handle)]
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows or not any(rows):
        fail(f"{path} holds no congestion figures")
    height = max(len(row) for row in rows)
    return [row + [0] * (height - len(row)) for row in rows]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py heatmap_congestion_by_coordinate_N.csv map.png")
    grid = read_grid(sys.argv[1])
    columns, rows = len(grid), len(grid[0])
    total = sum(map(sum, grid))
    print(f"congestion_map: map sum {total} over {columns} columns and {rows} rows")

    # Print the sums of blocks of 8 by 8 tiles, rows down the page
    print("rows   " + " ".join(f"x{x:<4d}" for x in range(0, columns, BLOCK)))
    for y in range(0, rows, BLOCK):
        sums = [sum(grid[x][yy] for x in range(x0, min(x0 + BLOCK, columns)) for yy in range(y, min(y + BLOCK, rows)))
                for x0 in range(0, columns, BLOCK)]
        print(f"y{y:<4d}  " + " ".join(f"{value:5d}" for value in sums))

    # Draw white for none and full red for the most congested tile
    peak = max(map(max, grid)) or 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height * 3)
    for x in range(columns):
        for y in range(rows):
            shade = 255 - int(255 * grid[x][y] / peak)
            for dy in range(SCALE):
                start = ((y * SCALE + dy) * width + x * SCALE) * 3
                pixels[start:start + SCALE * 3] = bytes((255, shade, shade)) * SCALE
    write_png(sys.argv[2], width, height, pixels)
    print(f"congestion_map: wrote {sys.argv[2]} ({width}x{height}, peak {peak} in one tile)")


if __name__ == "__main__":
    main()
