#!/usr/bin/env python3
# Picture of the cells that the ECO changed

import re
import struct
import sys
import zlib

WIDTH = 1600
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Return the die box and each component's master and place."""
    die = None
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if die is None:
                match = DIE.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    if not master.startswith("sg13g2_fill"):
                        components[name] = (master, int(x), int(y))
    if die is None or not components:
        sys.exit(f"change_image: FAIL no die area or no placed component in {path}")
    return die, components


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: change_image.py START_DEF ECO_DEF PNG")
    start_path, eco_path, png_path = sys.argv[1:]
    print(f"change_image: reading {start_path} and {eco_path}")
    die, start = read_def(start_path)
    _, eco = read_def(eco_path)
    x0, y0, x1, y1 = die
    height = max(1, round(WIDTH * (y1 - y0) / (x1 - x0)))
    pixels = bytearray([255] * (WIDTH * height * 3))

    # Mark each cell's origin, unchanged cells first
    def mark(x, y, colour, size):
        column = int((x - x0) * (WIDTH - 1) / (x1 - x0))
        row = height - 1 - int((y - y0) * (height - 1) / (y1 - y0))
        for dy in range(size):
            for dx in range(size):
                c, r = column + dx, row - dy
                if 0 <= c < WIDTH and 0 <= r < height:
                    pixels[(r * WIDTH + c) * 3:(r * WIDTH + c) * 3 + 3] = bytes(colour)

    changed = {"added": 0, "resized": 0, "moved": 0}
    for name, (master, x, y) in eco.items():
        if name in start and start[name] == (master, x, y):
            mark(x, y, (200, 200, 200), 1)
    for name, (master, x, y) in eco.items():
        if name not in start:
            changed["added"] += 1
            mark(x, y, (220, 30, 30), 2)
        elif start[name][0] != master:
            changed["resized"] += 1
            mark(x, y, (30, 60, 220), 2)
        elif start[name][1:] != (x, y):
            changed["moved"] += 1
            mark(x, y, (30, 160, 60), 2)
    removed = sum(1 for name in start if name not in eco)
    write_png(png_path, pixels, WIDTH, height)
    print(f"change_image: {changed['added']} added (red), {changed['resized']} resized (blue), "
          f"{changed['moved']} moved (green), {removed} removed; wrote {png_path}")


main()
