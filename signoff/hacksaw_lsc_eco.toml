include = ["signoff/hacksaw_lsc.limits.toml", "signoff/hacksaw_lsc.common.toml"]
name = "hacksaw_lsc-eco"
design = "designs/hacksaw_lsc_eco.json"
patience = 3

# The patched SRAM models, which also record the rows that the bench classes
[vars]
models = "build/eco/src/sim"

# The patched RTL and bench are written to build/eco/src by make eco-src
[files]
synth = "build/eco/synth/hacksaw_lsc.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The change starts from the frozen top's routed layout and keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO of the signed-off top: the chip has placed the block, so nothing at its edge may move, and no start cell may move"
# Repair buffers that carried the old enables to the line buffer's collar muxes: an inverter pair
# and a buffer on the write enable (rebuffer545, rebuffer547, rebuffer5427) and a buffer on the
# read enable (rebuffer5585). The collar muxes now take the enables gated by the fault, so these
# buffers drive nothing and are removed.
except = ["rebuffer545", "rebuffer547", "rebuffer5427", "rebuffer5585"]

# Targets of the change
[[goal]]
figure = "bench_max_crc_reads_rsp"
max = 0

[[goal]]
figure = "bench_max_line_accesses_quiet"
max = 0

# At most twice the estimate in the ECO's run record
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 160
