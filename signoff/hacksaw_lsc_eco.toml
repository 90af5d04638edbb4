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

# The three handshakes' held words, into the other clock
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_ctrl_handshake.hold"]
to = ["u_ahb_regs.fault_mask", "u_ahb_regs.skew_limit", "u_ahb_regs.snoop_timeout"]
reason = "the control word is loaded only on the synchronized request and held stable while its request is pending, except at the first hclk edge of a reset of hclk alone, which sets it to its reset value and can tear a word that the core is taking; the second ECO (eco/port_faults.patch) mends this"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_clear_handshake.hold"]
to = ["u_ahb_regs.clear_pulse"]
reason = "the clear bits are taken only on the synchronized request and held stable while their request is pending, except at the first hclk edge of a reset of hclk alone, which clears them and can tear a clear that the core is taking; the second ECO (eco/port_faults.patch) mends this"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status_handshake.hold"]
reason = "the status word is loaded into the hclk mirror only on the synchronized request and held stable while its request is pending, except at the first clk edge of a reset of clk alone, which clears it and can tear a word that the mirror is taking; the second ECO (eco/port_faults.patch) mends this"
