#!/usr/bin/env python3
"""Shrink nextpnr's placement picture to a small PNG."""

import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([-\d.]+)" y="([-\d.]+)" width="([-\d.]+)" height="([-\d.]+)" '
                  r'stroke="(#[0-9A-Fa-f]+)" fill="([^"]+)"')


def colour(text):
    text = text.lstrip("#")
    if len(text) == 3:
        text = "".join(digit * 2 for digit in text)
    return tuple(int(text[i:i + 2], 16) for i in (0, 2, 4))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: svg_to_png.py placed.svg placed.png [width]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 800
    with open(sys.argv[1]) as handle:
        text = handle.read()
    view = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not view:
        sys.exit("svg_to_png: no viewBox in the picture")
    scale = width / float(view.group(1))
    height = int(float(view.group(2)) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    # Shade each block of pixels by the share of its sites that are used.
    shapes = RECT.findall(text)
    if not shapes:
        sys.exit("svg_to_png: no rectangles in the picture")
    block = 4
    columns, rows = width // block + 1, height // block + 1
    sites = [0] * (columns * rows)
    filled = [0] * (columns * rows)
    used = 0
    for x, y, w, h, stroke, fill in shapes:
        if float(w) > 1000:
            continue
        column = int((float(x) + float(w) / 2) * scale) // block
        row = int((float(y) + float(h) / 2) * scale) // block
        index = row * columns + column
        sites[index] += 1
        if fill != "none":
            filled[index] += 1
            used += 1
    for index, count in enumerate(sites):
        if count == 0:
            continue
        share = filled[index] / count
        shade = (255 - int(90 * share), int(235 * (1 - share)), int(235 * (1 - share))) if share else (235, 235, 235)
        row, column = divmod(index, columns)
        for line in range(row * block, min((row + 1) * block, height)):
            left = column * block
            count_pixels = min(block, width - left)
            if count_pixels > 0:
                pixels[(line * width + left) * 3:(line * width + left + count_pixels) * 3] = bytes(shade) * count_pixels
    write_png(sys.argv[2], width, height, pixels)
    print(f"svg_to_png: {len(shapes)} sites, {used} used, {width}x{height} pixels to {sys.argv[2]}")


if __name__ == "__main__":
    main()
