#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF

Macros, hardened blocks, placed cells and pins, without routing. Pins are coloured by the
interface that they belong to, as the legend that the script prints says.

usage: floorplan_image.py DEF OUT.png LEF...

The LEFs give the sizes of the cells, macros and blocks; a master taller than 1 um is drawn as a
macro or block.
"""
import re
import struct
import sys
import zlib

SCALE = 3
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_|FILL)")
PIN_COLOURS = [
    ("lead_", (0, 150, 0), "leading copy"),
    ("trail_", (150, 0, 150), "trailing copy"),
    ("out_", (220, 100, 0), "outbound port"),
    ("fill_", (0, 150, 200), "fill bus"),
    ("", (200, 0, 0), "AHB, clocks, resets, test, BIST and fault"),
]


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, out = sys.argv[1:3]
    sizes = lef_sizes(sys.argv[3:])
    units, die = 1000.0, None
    cells, blocks, pins = [], [], []
    section, pin = None, None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif re.match(r"(COMPONENTS|PINS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or SKIPPED.match(match.group(2)):
                continue
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = sizes.get(match.group(2), (0.0, 0.0))
            if height > 1.0:
                blocks.append((x, y, x + width, y + height, match.group(2)))
            else:
                cells.append((x, y, x + width, y + height))
        elif section == "PINS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                pin = match.group(1)
            match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin and pin not in ("VDD", "VSS"):
                pins.append((int(match.group(1)) / units, int(match.group(2)) / units, pin))
    print(f"floorplan_image: {len(cells)} cells, {len(blocks)} macros and blocks, {len(pins)} pins")

    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Draw the die, the placed cells, the macros and blocks, then the pins
    for edge in ((0, 0, die[0], 0), (0, die[1], die[0], die[1]), (0, 0, 0, die[1]), (die[0], 0, die[0], die[1])):
        fill(*edge, (0, 0, 0))
    for x1, y1, x2, y2 in cells:
        fill(x1, y1, max(x1, x2 - 0.2), y1, (150, 150, 150))
    for x1, y1, x2, y2, master in blocks:
        colour = (170, 200, 255) if master.startswith("fakeregfile") else (255, 190, 200)
        fill(x1, y1, x2, y2, colour)
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            fill(*edge, (40, 40, 40))
    for x, y, name in pins:
        colour = next(c for prefix, c, _ in PIN_COLOURS if name.startswith(prefix))
        fill(x - 1.0, y - 1.0, x + 1.0, y + 1.0, colour)
    write_png(out, width, height, pixels)
    print("floorplan_image: SRAMs blue, lsc_crc blocks pink, placed cells grey; pins: " +
          ", ".join(f"{label} {colour}" for _, colour, label in PIN_COLOURS))
    print(f"floorplan_image: wrote {out} ({width} x {height})")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
