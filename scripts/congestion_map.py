#!/usr/bin/env python3
"""Congestion map of a global route

Draws the gcells that the global router's congestion report lists, coloured by how many
tracks they lack, over the outlines of the macros in the DEF. Written for the run records.

usage: congestion_map.py REPORT DEF OUT.png LEF...
"""
import re
import struct
import sys
import zlib

SCALE = 4


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die, macros, units = None, [], 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((x, y, x + width, y + height))
    return die, macros


def read_report(path):
    cells = []
    congestion = 0
    for line in open(path):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            congestion = int(match.group(1))
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            cells.append(tuple(float(v) for v in match.groups()) + (congestion,))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_path, out = sys.argv[1:4]
    die, macros = read_def(def_path, macro_sizes(sys.argv[4:]))
    cells = read_report(report)
    print(f"congestion_map: {len(cells)} congested gcells, {len(macros)} macros")
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Shade the macros, then the congested gcells, then outline the macros
    for x1, y1, x2, y2 in macros:
        fill(x1, y1, x2, y2, (200, 220, 255))
    for x1, y1, x2, y2, lack in cells:
        level = min(lack, 10) / 10.0
        fill(x1, y1, x2, y2, (255, int(200 * (1 - level)), 0))
    for x1, y1, x2, y2 in macros:
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            fill(*edge, (0, 0, 160))
    write_png(out, width, height, pixels)
    print(f"congestion_map: wrote {out} ({width} x {height})")


if __name__ == "__main__":
    main()
