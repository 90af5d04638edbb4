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
