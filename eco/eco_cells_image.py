#!/usr/bin/env python3
"""Picture of where an ECO changed a placed layout

Compares the components of the frozen DEF with those of the changed DEF, by instance name, and draws
the die with its macros and blocks, the unchanged cells in light grey, the added cells as red
squares and the removed cells as blue squares. Filler, decap and tap cells are left out. A cell that
kept its name but moved or changed master is drawn in orange.

usage: eco_cells_image.py FROZEN.def CHANGED.def OUT.png LEF...

The LEFs give the sizes of the macros and blocks; a master taller than 1 um is drawn as one.
"""
import importlib.util
import os
import re
import sys

SCALE = 3
MARK = 2.0  # half the side of a marker square, in um
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_|FILL)")


def load_floorplan_image():
    """The frozen flow's floorplan picture script, for its LEF reader and PNG writer"""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib", "floorplan_image.py")
    spec = importlib.util.spec_from_file_location("floorplan_image", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_def(path):
    """Die size and {instance: (master, x, y, orientation)} of the placed components"""
    units, die, section, placed = 1000.0, None, None, {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif line.startswith("COMPONENTS "):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not SKIPPED.match(match.group(2)):
                placed[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                          int(match.group(4)) / units, match.group(5))
    if die is None or not placed:
        sys.exit(f"eco_cells_image: no die or no placed component in {path}")
    return die, placed


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    frozen_path, changed_path, out = sys.argv[1:4]
    helper = load_floorplan_image()
    sizes = helper.lef_sizes(sys.argv[4:])
    die, frozen = read_def(frozen_path)
    changed_die, changed = read_def(changed_path)
    if changed_die != die:
        sys.exit(f"eco_cells_image: the die changed from {die} to {changed_die}")
    added = sorted(set(changed) - set(frozen))
    removed = sorted(set(frozen) - set(changed))
    altered = sorted(name for name in set(frozen) & set(changed) if frozen[name] != changed[name])
    print(f"eco_cells_image: {len(added)} added, {len(removed)} removed, {len(altered)} moved or resized")
    for label, names in (("added", added), ("removed", removed), ("moved or resized", altered)):
        if names:
            print(f"eco_cells_image: {label}: {' '.join(names)}")

    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    def outline(x1, y1, x2, y2, colour):
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            fill(*edge, colour)

    outline(0, 0, die[0], die[1], (0, 0, 0))
    for master, x, y, _ in changed.values():
        w, h = sizes.get(master, (0.0, 0.0))
        if h > 1.0:
            fill(x, y, x + w, y + h, (225, 235, 255) if master.startswith("fakeregfile") else (255, 225, 230))
            outline(x, y, x + w, y + h, (90, 90, 90))
        else:
            fill(x, y, max(x, x + w - 0.2), y, (215, 215, 215))
    for names, placed, colour in ((removed, frozen, (0, 60, 220)), (altered, changed, (240, 140, 0)),
                                  (added, changed, (220, 0, 0))):
        for name in names:
            _, x, y, _ = placed[name]
            fill(x - MARK, y - MARK, x + MARK, y + MARK, colour)
    helper.write_png(out, width, height, pixels)
    print(f"eco_cells_image: added red, removed blue, moved or resized orange; wrote {out} ({width} x {height})")


if __name__ == "__main__":
    main()
