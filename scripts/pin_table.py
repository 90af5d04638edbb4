#!/usr/bin/env python3
"""Pin table of a DEF

usage: pin_table.py DEF
"""
import sys

# Groups by prefix (ending in "_") or by bus name
GROUPS = [
    ("Leading copy (``lead_*``)", ("lead_",)),
    ("Trailing copy (``trail_*``)", ("trail_",)),
    ("Outbound port (``out_*``)", ("out_",)),
    ("``fill_in``", ("fill_in",)),
    ("``fill_out``", ("fill_out",)),
    ("AHB-Lite (``ahb_*``)", ("ahb_",)),
    ("``scan_in``, ``scan_out``", ("scan_in", "scan_out")),
]
REST = "Clocks, resets, test, BIST and ``fault``"
EDGES = ["north", "south", "east", "west"]


class DefError(Exception):
    pass


def group_of(name):
    bus = name.split("[")[0]
    for title, keys in GROUPS:
        for key in keys:
            if name.startswith(key) if key.endswith("_") else bus == key:
                return title
    return REST


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        yield " ".join(text).split()


def points(words, start):
    # Read "( x y )" groups from words[start:], stopping at the first other word
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError("malformed point near '%s'" % " ".join(words[index:index + 4]))
        found.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return found, index


def transform(x, y, orient):
    table = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in table:
        raise DefError("unknown orientation %s" % orient)
    return table[orient]


def parse_pin(words):
    # "- NAME + NET ... + LAYER L ( x y ) ( x y ) ... + FIXED ( x y ) O ;"
    name = words[1]
    pin = {"name": name, "use": "SIGNAL", "shapes": [], "placed_shapes": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            if word == ";":
                break
            raise DefError("pin %s: unexpected word '%s'" % (name, word))
        key = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if key in ("NET", "DIRECTION"):
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if len(corners) != 2:
                raise DefError("pin %s: layer %s shape without two corners" % (name, layer))
            pin["shapes"].append((layer, corners))
        elif key in ("FIXED", "PLACED", "COVER"):
            spot, index = points(words, index)
            if len(spot) != 1 or index >= len(words):
                raise DefError("pin %s: malformed %s" % (name, key))
            # each port's placement applies to the shapes listed since the last one
            pin["placed_shapes"].append(((spot[0], words[index]), pin["shapes"]))
            pin["shapes"] = []
            index += 1
        else:
            raise DefError("pin %s: cannot read '+ %s'" % (name, key))
    return pin


def absolute_shapes(pin):
    if pin["shapes"] or not pin["placed_shapes"]:
        raise DefError("pin %s has a shape without a placement, or no placement" % pin["name"])
    result = []
    for ((x0, y0), orient), shapes in pin["placed_shapes"]:
        for layer, ((x1, y1), (x2, y2)) in shapes:
            ax, ay = transform(x1, y1, orient)
            bx, by = transform(x2, y2, orient)
            result.append((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    if not result:
        raise DefError("pin %s has no shape" % pin["name"])
    return result


def edge_of(box, die):
    touched = []
    if box[3] >= die[3]:
        touched.append("north")
    if box[1] <= die[1]:
        touched.append("south")
    if box[2] >= die[2]:
        touched.append("east")
    if box[0] <= die[0]:
        touched.append("west")
    return touched


def read_def(path):
    units = None
    die = None
    declared = None
    pins = []
    ended = False
    with open(path) as handle:
        lines = iter(handle)

        # Header up to the PINS section
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners, _ = points(words, 1)
                if len(corners) < 2:
                    raise DefError("DIEAREA has fewer than two points")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                break
        if declared is None:
            raise DefError("no PINS section")
        if units is None:
            raise DefError("no UNITS DISTANCE MICRONS line before PINS")
        if die is None:
            raise DefError("no DIEAREA before PINS")

        # Pins, one statement each
        def section():
            nonlocal ended
            for line in lines:
                if line.split()[:2] == ["END", "PINS"]:
                    ended = True
                    return
                yield line
        for words in statements(section()):
            if not words:
                continue
            if words[0] != "-":
                raise DefError("cannot read PINS statement '%s'" % " ".join(words[:6]))
            pins.append(parse_pin(words))
    if not ended:
        raise DefError("PINS section has no END PINS")
    if len(pins) != declared:
        raise DefError("PINS declares %d pins, the section holds %d" % (declared, len(pins)))
    return units, die, pins


def table(units, die, pins):
    rows = {}
    supplies = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            continue
        shapes = absolute_shapes(pin)
        layers = sorted({layer for layer, _ in shapes})
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        touched = edge_of(box, die)
        if len(touched) != 1:
            raise DefError("pin %s at %s touches %s of the die edges" %
                           (pin["name"], box, " and ".join(touched) if touched else "none"))
        edge = touched[0]
        if edge in ("north", "south"):
            along = (box[0] + box[2]) / 2.0
        else:
            along = (box[1] + box[3]) / 2.0
        row = rows.setdefault((group_of(pin["name"]), edge), {"layers": set(), "along": []})
        row["layers"].update(layers)
        row["along"].append(along / units)
    return rows, supplies


def layer_key(layer):
    digits = "".join(c for c in layer if c.isdigit())
    return (int(digits) if digits else 0, layer)


def write_table(rows, out):
    order = [title for title, _ in GROUPS] + [REST]
    lines = [("Pins", "Edge", "Layers", "Count", "First (um)", "Last (um)")]
    for group, edge in sorted(rows, key=lambda key: (order.index(key[0]), EDGES.index(key[1]))):
        row = rows[(group, edge)]
        lines.append((group, edge.capitalize(),
                      ", ".join(sorted(row["layers"], key=layer_key)),
                      "%d" % len(row["along"]),
                      "%.3f" % min(row["along"]),
                      "%.3f" % max(row["along"])))

    out.write(".. list-table::\n")
    out.write("   :header-rows: 1\n")
    out.write("   :widths: 34 10 12 10 17 17\n\n")
    for cells in lines:
        out.write("   * - %s\n" % cells[0])
        for cell in cells[1:]:
            out.write("     - %s\n" % cell)


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__.split("\n\n", 1)[1])
        return 2
    path = argv[1]
    try:
        sys.stderr.write("pin_table: reading %s\n" % path)
        units, die, pins = read_def(path)
        sys.stderr.write("pin_table: %d pins, die %.3f x %.3f um\n" %
                         (len(pins), (die[2] - die[0]) / units, (die[3] - die[1]) / units))
        rows, supplies = table(units, die, pins)
        if not rows:
            raise DefError("no signal pins")
        signals = sum(len(row["along"]) for row in rows.values())
        sys.stderr.write("pin_table: %d signal pins in %d rows, %d supply pins left out\n" %
                         (signals, len(rows), supplies))
    except (OSError, ValueError, IndexError, DefError) as error:
        sys.stderr.write("pin_table: error: %s: %s\n" % (path, error))
        return 1
    write_table(rows, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
