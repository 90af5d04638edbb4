include = ["signoff/hacksaw_lsc.limits.toml", "signoff/hacksaw_lsc.common.toml"]
name = "hacksaw_lsc-eco3"
design = "designs/hacksaw_lsc_eco3.json"
patience = 3

# The patched SRAM models, which also record the rows that the bench classes
[vars]
models = "build/eco3/src/sim"

# The thrice-patched RTL and bench are written to build/eco3/src by make eco3-src
[files]
synth = "build/eco3/synth/hacksaw_lsc.v"
def = "build/eco3/final.def"
gds = "build/eco3/final.gds"

# The change starts from the second ECO's routed layout, which is release 1.4's, and keeps its ports,
# pins, outline, placement and clock tree
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO of the released top: the chip has placed the block, so nothing at its edge may move, and no start cell may move"
# The status handshake's settle[2] and settle[3] become scan flops in place and stay sinks of the same
# clock leaf. The scan twin is the wider cell, so settle[3] moves 0.27 um to a free site. The second
# ECO's cones of the trailing RSP and DAT credit grants drive nothing once the new grants take their
# loads, and run eco3-1 swept them (make eco3-layout prints them).
except = [
  "u_ahb_regs.u_status_handshake.settle[3]$_DFFE_PP_", "eco_cell_2_0", "eco_cell_2_1",
  "eco_cell_2_2", "eco_cell_2_3", "eco_cell_2_4", "eco_cell_2_5", "eco_cell_2_6", "eco_cell_2_7",
  "eco_cell_2_8", "eco_cell_2_9", "eco_cell_2_10", "eco_cell_2_11", "eco_cell_2_12",
  "eco_cell_2_13", "eco_cell_2_14", "eco_cell_2_15", "eco_cell_2_16", "eco_cell_2_17",
  "eco_cell_2_18", "eco_cell_2_19", "eco_cell_2_20", "eco_cell_2_21", "eco_cell_2_22",
  "eco_cell_2_23", "eco_cell_2_24", "eco_cell_2_25", "eco_cell_2_26", "eco_cell_2_27",
  "eco_cell_2_28", "eco_cell_2_29", "eco_cell_2_30", "eco_cell_2_31", "eco_cell_2_32",
  "eco_cell_2_33", "eco_cell_2_34", "eco_cell_2_35", "eco_cell_2_36", "eco_cell_2_37",
  "eco_cell_2_38", "eco_cell_2_39", "eco_cell_2_40", "eco_cell_2_41", "eco_cell_2_42",
  "eco_cell_2_43", "eco_cell_2_44", "eco_cell_2_45", "eco_cell_2_46", "eco_cell_2_47",
  "eco_cell_2_48", "eco_cell_2_49", "eco_cell_2_50", "eco_cell_2_51", "eco_cell_2_52",
  "eco_cell_2_53", "eco_cell_2_54", "eco_cell_2_55", "eco_cell_2_56", "eco_cell_2_57",
  "eco_cell_2_58", "eco_cell_2_59", "eco_cell_2_60", "eco_cell_2_61", "eco_cell_2_62",
  "eco_cell_2_63", "eco_cell_2_64", "eco_cell_2_65", "eco_cell_2_66", "eco_cell_2_67",
  "eco_cell_2_68", "eco_cell_2_69", "eco_cell_2_70", "eco_cell_2_71", "eco_cell_2_72",
  "eco_cell_2_73", "eco_cell_2_74", "eco_cell_2_75", "eco_cell_2_76", "eco_cell_2_77",
  "eco_cell_2_78", "eco_cell_2_79", "eco_cell_2_80", "eco_cell_2_81", "eco_cell_2_82",
  "eco_cell_2_83", "eco_cell_2_84", "eco_cell_2_85", "eco_cell_2_86", "eco_cell_2_87",
  "eco_cell_2_88", "eco_cell_2_89", "eco_cell_2_90", "eco_cell_2_91", "eco_cell_2_92",
  "eco_cell_2_93", "eco_cell_2_94", "eco_cell_2_95", "eco_cell_2_96", "eco_cell_2_97",
  "eco_cell_2_98", "eco_cell_2_99", "eco_cell_2_100", "eco_cell_2_101", "eco_cell_2_102",
  "eco_cell_2_103", "eco_cell_2_104", "eco_cell_2_105", "eco_cell_2_106", "eco_cell_2_107",
  "eco_cell_2_108", "eco_cell_2_109", "eco_cell_2_110", "eco_cell_2_111", "eco_cell_2_112",
  "eco_cell_2_113", "eco_cell_2_114", "eco_cell_2_115", "eco_cell_2_116", "eco_cell_2_117",
  "eco_cell_2_118", "eco_cell_2_119", "eco_cell_2_120", "eco_cell_2_121", "eco_cell_2_122",
  "eco_cell_2_123", "eco_cell_2_124", "eco_cell_2_125"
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

# At most about twice the figures of run eco3-1
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 600
