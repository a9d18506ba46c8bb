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

    # Draw empty sites pale and used sites in their fill colour, the used ones last.
    shapes = RECT.findall(text)
    if not shapes:
        sys.exit("svg_to_png: no rectangles in the picture")
    used = 0
    for pass_filled in (False, True):
        for x, y, w, h, stroke, fill in shapes:
            filled = fill != "none"
            if filled != pass_filled or float(w) > 1000:
                continue
            shade = colour(fill) if filled else (225, 225, 225)
            used += filled
            left, top = int(float(x) * scale), int(float(y) * scale)
            right = max(left + 1, int((float(x) + float(w)) * scale))
            bottom = max(top + 1, int((float(y) + float(h)) * scale))
            for row in range(max(top, 0), min(bottom, height)):
                start = (row * width + max(left, 0)) * 3
                count = min(right, width) - max(left, 0)
                if count > 0:
                    pixels[start:start + 3 * count] = bytes(shade) * count
    write_png(sys.argv[2], width, height, pixels)
    print(f"svg_to_png: {len(shapes)} sites, {used} used, {width}x{height} pixels to {sys.argv[2]}")


if __name__ == "__main__":
    main()
