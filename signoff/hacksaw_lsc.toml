include = ["signoff/hacksaw_lsc.limits.toml", "signoff/hacksaw_lsc.common.toml"]
design = "designs/hacksaw_lsc.json"
patience = 3

[vars]
models = "sim"

[files]
synth = "build/top/synth/hacksaw_lsc.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
