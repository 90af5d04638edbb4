include = ["signoff/hacksaw_lsc.limits.toml", "signoff/hacksaw_lsc.common.toml"]
name = "hacksaw_lsc-eco2"
design = "designs/hacksaw_lsc_eco2.json"
patience = 3

# The patched SRAM models, which also record the rows that the bench classes
[vars]
models = "build/eco2/src/sim"

# The twice-patched RTL and bench are written to build/eco2/src by make eco2-src
[files]
synth = "build/eco2/synth/hacksaw_lsc.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The change starts from the first ECO's routed layout, which is release 1.2's, and keeps its ports,
# pins, outline, placement and clock tree
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO of the released top: the chip has placed the block, so nothing at its edge may move, and no start cell may move"
# The gates whose endpoints took new cones and that drive nothing any more, as run eco2-20 swept them
# (make eco2-layout prints them): the old cones of the three handshakes' hold enables, of the status
# word's hold inputs and settle count, of the trailing RSP and DAT credit grants, of the CRC macro's
# read enable and of the CRC cause between copies. The clock tree gains two sinks, the status
# handshake's two new settle bits, which hang on an existing leaf of the tree.
except = [
  "u_ahb_regs.u_status_handshake.settle[2]$_DFFE_PP_", "u_ahb_regs.u_status_handshake.settle[3]$_DFFE_PP_",
  "_43310_", "_44954_", "_44955_", "_44956_", "_44959_", "_44960_", "_44973_", "_44974_",
  "_46232_", "_46234_", "_46236_", "_46238_", "_46240_", "_46242_", "_46244_", "_46246_",
  "_46248_", "_46250_", "_46252_", "_46253_", "_46255_", "_46257_", "_46258_", "_46260_",
  "_46261_", "_46263_", "_46265_", "_46267_", "_46269_", "_46271_", "_46273_", "_46274_",
  "_46276_", "_46277_", "_46279_", "_46280_", "_46281_", "_46282_", "_46283_", "_46284_",
  "_46285_", "_46286_", "_46287_", "_46288_", "_46289_", "_46290_", "_46292_", "_46293_",
  "_46295_", "_46296_", "_46298_", "_46300_", "_46302_", "_46304_", "_46306_", "_46308_",
  "_46310_", "_46312_", "_46314_", "_46316_", "_46318_", "_46320_", "_46322_", "_46324_",
  "_46326_", "_46328_", "_46330_", "_46332_", "_54358_", "_54359_", "_54360_", "_54361_",
  "_54362_", "_54363_", "_54364_", "_54365_", "_54387_", "_54388_", "_54389_", "_56048_",
  "_56049_", "_58063_", "_60765_", "_60766_", "_60767_", "eco_cell_12", "eco_cell_13",
  "eco_cell_15", "eco_cell_16", "eco_cell_2", "eco_cell_3", "eco_cell_4", "eco_cell_5",
  "eco_cell_6", "eco_cell_7", "eco_cell_8", "eco_cell_9", "hold13809", "hold13810",
  "load_slew10434", "rebuffer12509", "rebuffer12696", "rebuffer3006", "rebuffer3008",
  "rebuffer490", "rebuffer500", "rebuffer505", "rebuffer5488", "rebuffer5489", "rebuffer5490",
  "rebuffer5491", "rebuffer5493", "rebuffer5494"
]

# The three handshakes' held words, into the other clock
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_ctrl_handshake.hold"]
to = ["u_ahb_regs.fault_mask", "u_ahb_regs.skew_limit", "u_ahb_regs.snoop_timeout"]
reason = "the control word is held stable while its request is unacknowledged, also through a reset of hclk alone, which changes neither the held word nor its clock enable, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_clear_handshake.hold"]
to = ["u_ahb_regs.clear_pulse"]
reason = "the clear bits are held stable while their request is unacknowledged, also through a reset of hclk alone, which changes neither the held bits nor their clock enable, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status_handshake.hold"]
reason = "the status word is held stable while its request is unacknowledged, also through a reset of clk alone, after which no word is launched for 15 clk cycles, so that a request in flight is taken and acknowledged first, and the hclk mirror loads it only on the synchronized request"

# Targets of the change: the macro access rule stays met
[[goal]]
figure = "bench_max_crc_reads_rsp"
max = 0

[[goal]]
figure = "bench_max_line_accesses_quiet"
max = 0

# At most about twice the figures of run eco2-20
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000
