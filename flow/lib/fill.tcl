# Filler cells

filler_placement [lmap cell $flow(fill_cells) { flow_cell $cell }]
global_connect
check_placement -verbose
