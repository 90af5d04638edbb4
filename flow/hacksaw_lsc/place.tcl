# Hacksaw-LSC placement settings and scan stitching

# Stitch the scan chains on a first placement
# The chains are ordered by location, so a quick placement comes first; the stage's own
# timing-driven placement then places the stitched netlist.
global_placement -density $flow(place_density) -pad_left 1 -pad_right 1
source [file join $flow(design_dir) .. scan stitch.tcl]
