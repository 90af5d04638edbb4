include = ["signoff/hacksaw_lsc_128.limits.toml", "signoff/hacksaw_lsc_128.feeds.toml"]
design = "designs/hacksaw_lsc_128.json"
patience = 3

# The derivative's SRAM models, which also record the rows that the bench classes
[vars]
models = "build/d128/src/sim"

# Its source, netlist and layout are built in build/d128 (flow/hacksaw_lsc_128/setup.mk)
[files]
synth = "build/d128/synth/hacksaw_lsc.v"
def = "build/d128/final.def"
gds = "build/d128/final.gds"

# Modes
# Each mode's SDC holds the mode pins by case analysis: functional and BIST at 1.06 GHz and
# 400 MHz, scan shift at 100 MHz on both clocks.
[[mode]]
name = "func"
sdc = ["constraints/hacksaw_lsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacksaw_lsc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hacksaw_lsc_bist.sdc"]

# SRAMs of the kit, with the project's own models of their pins, from the folder that the
# including file names as models in [vars]. The layout reads copies of their LEFs whose supply
# stripes end clear of the pin edge (flow/hacksaw_lsc/sram_lef.tcl, as the released top reads them).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/d128/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$models/fakeregfile_128x64.v"]

# The hardened CRC partition, from its own build
[[macro]]
name = "lsc_crc"
lef = "build/crc/views/lsc_crc.lef"
gds = "build/crc/final.gds"
lib = { slow = "build/crc/views/lsc_crc_slow.lib", typical = "build/crc/views/lsc_crc_typical.lib", fast = "build/crc/views/lsc_crc_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "u_crc_lead/scan_in" = 0, "u_crc_trail/scan_in" = 0, "u_crc_buf/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_en buffer tree are put in by the flow after the floorplan; the CRC blocks' scan inputs, tied low in the RTL, are joined to a top chain and act only while scan_en is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's data for half a cycle wherever it passes from one clock branch to another: into or out of a CRC block, whose registers sit on the block's own clock tree, and between the branches of two clock gates"

# Static IR drop
# Every SRAM is taken at 2 mW. The SoC grid feeds the M9 straps at footprints 30 um apart,
# VSS half a pitch east of VDD, each 4 um along its strap, as on the released top; make
# d128-feeds writes them to signoff/hacksaw_lsc_128.feeds.toml.
[power]
macro_mw.fakeregfile_128x64 = 2.0

# Routing layers are the locked limits' (signals up to M7, supplies up to M9).

# AHB-Lite pins that the register block does not need
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register block inserts no wait state and never answers with an error, so hreadyout is always high and hresp always OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register is a 32-bit word whose bits above 11 are read-only, so the transfer size and the upper write data are not read; htrans[1] alone tells an active transfer from an idle or busy one"

# Clock-domain crossings between clk and hclk, all inside the AHB register block
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_loaded", "u_ahb_regs.u_clear_handshake.request", "u_ahb_regs.u_clear_handshake.seen", "u_ahb_regs.u_ctrl_handshake.request", "u_ahb_regs.u_ctrl_handshake.seen", "u_ahb_regs.u_status_handshake.request", "u_ahb_regs.u_status_handshake.seen"]
reason = "the request and acknowledge toggles of the three handshakes and the control-loaded flag, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.rst_sync_n", "u_reset_sync.stage1"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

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
