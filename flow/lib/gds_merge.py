# GDS merge of a routed DEF with the cells' layouts
#
# klayout -zz -rd def=... -rd out=... -rd lyt=... -rd lefs="a b" -rd gds="a b" -rd allow_empty="re re" -r gds_merge.py

import re
import sys

import pya

def_file = def_path = globals()["def"]
out_file = globals()["out"]
lefs = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = [re.compile(pattern) for pattern in globals().get("allow_empty", "").split()]

# Read the DEF with the kit's layer map and LEF views
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file}: top {top.name}, {layout.cells()} cells")

# Put turned and mirrored blocks where the DEF places them
# The DEF reader places a block that has a FOREIGN view at its DEF location without the offset that the
# turn or mirror of its SIZE needs, so a block in FN or FS lands one width or height beside its place.
sizes = {}
for path in lefs:
    macro = None
    classes = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "CLASS" and macro:
            classes[macro] = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    for name, kind in classes.items():
        if not kind.startswith("BLOCK"):
            sizes.pop(name, None)
moved = 0
for inst in list(top.each_inst()):
    size = sizes.get(inst.cell.name)
    turn = inst.trans
    if size is None or (turn.rot == 0 and not turn.is_mirror()):
        continue
    outline = pya.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu))
    outline = outline.transformed(pya.Trans(turn.rot, turn.is_mirror(), 0, 0))
    inst.trans = pya.Trans(turn.rot, turn.is_mirror(), turn.disp.x - outline.left, turn.disp.y - outline.bottom)
    moved += 1
print(f"gds: {moved} turned or mirrored blocks put at their DEF places")

# Read the cells' layouts
library = pya.Layout()
for path in gds_files:
    library.read(path)
print(f"gds: {len(gds_files)} libraries, {library.cells()} cells")

# Replace each cell's LEF view by its layout; vias keep the shapes that the DEF gives them
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None and cell.name.startswith("VIA_"):
        continue
    if source is None:
        if any(pattern.fullmatch(cell.name) for pattern in allow_empty):
            print(f"gds: {cell.name} has no layout, left empty")
            cell.clear()
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Drop cells that nothing uses any more and write
layout.cleanup()
layout.write(out_file)
print(f"gds: wrote {out_file}")
