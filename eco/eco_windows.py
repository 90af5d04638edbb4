#!/usr/bin/env python3
"""Windows of the die where the ECO's GDS differs from the frozen top's

Splits the die into the grid of windows that sign-off's DRC samples (the die's width and height
divided into whole windows of about 10 um, 27 by 15 on this die), XORs the two GDS files layer by
layer, flattened, and lists every window that holds a difference. Given the folders of one or more
sign-off DRC runs, it also reads which windows each run drew (from the window GDS files that the run
left, by the centre of their shapes) and counts the changed windows that the runs drew together.

It judges no rule: it only says where to look and which of those places a sample looked at.

usage: eco_windows.py FROZEN.gds ECO.gds [DRC_FOLDER ...]
"""
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def grid(box):
    """Columns, rows and window size of the die"""
    columns = math.ceil(box.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-6)
    return columns, rows, box.width() / columns, box.height() / rows


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"eco_windows: {path} has {len(tops)} top cells")
    return layout, tops[0]


def changed_windows(frozen_path, eco_path):
    """Die box and the set of (column, row) windows where the GDS differs"""
    frozen, frozen_top = load(frozen_path)
    eco, eco_top = load(eco_path)
    die = frozen_top.dbbox()
    if eco_top.dbbox() != die:
        sys.exit(f"eco_windows: the die changed from {die} to {eco_top.dbbox()}")
    if frozen.dbu != eco.dbu:
        sys.exit(f"eco_windows: database units differ ({frozen.dbu} and {eco.dbu})")
    dbu = frozen.dbu
    columns, rows, width, height = grid(die)
    layers = {}
    for layout, tag in ((frozen, 0), (eco, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[tag] = index
    windows, counts = set(), {}
    for key in sorted(layers):
        regions = []
        for (layout, top), index in zip(((frozen, frozen_top), (eco, eco_top)), layers[key]):
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if difference.is_empty():
            continue
        hit = set()
        for polygon in difference.each():
            box = polygon.bbox()
            x1, y1 = box.left * dbu - die.left, box.bottom * dbu - die.bottom
            x2, y2 = box.right * dbu - die.left, box.top * dbu - die.bottom
            for column in range(max(0, int(x1 // width)), min(columns, int(x2 // width) + 1)):
                for row in range(max(0, int(y1 // height)), min(rows, int(y2 // height) + 1)):
                    hit.add((column, row))
        counts[key] = len(hit)
        windows |= hit
    return die, (columns, rows, width, height), windows, counts


def drawn_windows(folder, die, shape):
    """(column, row) of every window GDS that a sign-off DRC run left in folder"""
    columns, rows, width, height = shape
    drawn = set()
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"eco_windows: no window GDS in {folder}")
    for path in files:
        layout, top = load(path)
        # shapes that cross the window run on beyond it, and a cell at its edge brings only a
        # sliver of the lower layers, so the window with its halo is the box that the layers
        # spanning about one window each way share
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()
                 and 0.8 * width <= box.width() <= 1.5 * width
                 and 0.8 * height <= box.height() <= 1.5 * height]
        if not boxes:
            sys.exit(f"eco_windows: no layer of {path} spans one window")
        left, bottom = max(box.left for box in boxes), max(box.bottom for box in boxes)
        right, top_edge = min(box.right for box in boxes), min(box.top for box in boxes)
        if right <= left or top_edge <= bottom:
            sys.exit(f"eco_windows: the small layers of {path} share no box")
        centre_x, centre_y = (left + right) / 2 - die.left, (bottom + top_edge) / 2 - die.bottom
        drawn.add((min(columns - 1, int(centre_x // width)), min(rows - 1, int(centre_y // height))))
    if len(drawn) != len(files):
        sys.exit(f"eco_windows: {len(files)} window files in {folder} give {len(drawn)} windows")
    return drawn


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, shape, windows, counts = changed_windows(sys.argv[1], sys.argv[2])
    columns, rows, width, height = shape
    print(f"eco_windows: die {die.width():.3f} x {die.height():.3f} um, {columns} x {rows} windows "
          f"of {width:.3f} x {height:.3f} um")
    for (layer, datatype), count in sorted(counts.items()):
        print(f"eco_windows: layer {layer}/{datatype} differs in {count} windows")
    print(f"eco_windows: {len(windows)} windows differ: "
          + " ".join(f"{c},{r}" for c, r in sorted(windows)))
    seen = set()
    for folder in sys.argv[3:]:
        drawn = drawn_windows(folder, die, shape)
        hit = drawn & windows
        seen |= hit
        print(f"eco_windows: {folder}: {len(drawn)} windows drawn, {len(hit)} of them changed")
    if sys.argv[3:]:
        missed = " ".join(f"{c},{r}" for c, r in sorted(windows - seen)) or "none"
        print(f"eco_windows: the runs drew {len(seen)} of the {len(windows)} changed windows; "
              f"not drawn: {missed}")


if __name__ == "__main__":
    main()
