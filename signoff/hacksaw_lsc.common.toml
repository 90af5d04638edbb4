# Hacksaw-LSC top: sign-off settings that the frozen top and its ECO share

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
# stripes end clear of the pin edge (flow/hacksaw_lsc/sram_lef.tcl).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/top/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["$models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/top/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["$models/fakeregfile_64x64.v"]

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
# VSS half a pitch east of VDD, each 4 um along its strap; the points come from
# flow/hacksaw_lsc/feeds.tcl on the power grid stage's database.
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
sources.VDD = [
    ["M9", 18.580, 14.080], ["M9", 18.580, 16.080], ["M9", 18.580, 18.080],
    ["M9", 48.580, 14.080], ["M9", 48.580, 16.080], ["M9", 48.580, 18.080],
    ["M9", 78.580, 14.080], ["M9", 78.580, 16.080], ["M9", 78.580, 18.080],
    ["M9", 108.580, 14.080], ["M9", 108.580, 16.080], ["M9", 108.580, 18.080],
    ["M9", 138.580, 14.080], ["M9", 138.580, 16.080], ["M9", 138.580, 18.080],
    ["M9", 168.580, 14.080], ["M9", 168.580, 16.080], ["M9", 168.580, 18.080],
    ["M9", 198.580, 14.080], ["M9", 198.580, 16.080], ["M9", 198.580, 18.080],
    ["M9", 228.580, 14.080], ["M9", 228.580, 16.080], ["M9", 228.580, 18.080],
    ["M9", 258.580, 14.080], ["M9", 258.580, 16.080], ["M9", 258.580, 18.080],
    ["M9", 18.580, 44.080], ["M9", 18.580, 46.080], ["M9", 18.580, 48.080],
    ["M9", 48.580, 44.080], ["M9", 48.580, 46.080], ["M9", 48.580, 48.080],
    ["M9", 78.580, 44.080], ["M9", 78.580, 46.080], ["M9", 78.580, 48.080],
    ["M9", 108.580, 44.080], ["M9", 108.580, 46.080], ["M9", 108.580, 48.080],
    ["M9", 138.580, 44.080], ["M9", 138.580, 46.080], ["M9", 138.580, 48.080],
    ["M9", 168.580, 44.080], ["M9", 168.580, 46.080], ["M9", 168.580, 48.080],
    ["M9", 198.580, 44.080], ["M9", 198.580, 46.080], ["M9", 198.580, 48.080],
    ["M9", 228.580, 44.080], ["M9", 228.580, 46.080], ["M9", 228.580, 48.080],
    ["M9", 258.580, 44.080], ["M9", 258.580, 46.080], ["M9", 258.580, 48.080],
    ["M9", 18.580, 74.080], ["M9", 18.580, 76.080], ["M9", 18.580, 78.080],
    ["M9", 48.580, 74.080], ["M9", 48.580, 76.080], ["M9", 48.580, 78.080],
    ["M9", 78.580, 74.080], ["M9", 78.580, 76.080], ["M9", 78.580, 78.080],
    ["M9", 108.580, 74.080], ["M9", 108.580, 76.080], ["M9", 108.580, 78.080],
    ["M9", 138.580, 74.080], ["M9", 138.580, 76.080], ["M9", 138.580, 78.080],
    ["M9", 168.580, 74.080], ["M9", 168.580, 76.080], ["M9", 168.580, 78.080],
    ["M9", 198.580, 74.080], ["M9", 198.580, 76.080], ["M9", 198.580, 78.080],
    ["M9", 228.580, 74.080], ["M9", 228.580, 76.080], ["M9", 228.580, 78.080],
    ["M9", 258.580, 74.080], ["M9", 258.580, 76.080], ["M9", 258.580, 78.080],
    ["M9", 18.580, 104.080], ["M9", 18.580, 106.080], ["M9", 18.580, 108.080],
    ["M9", 48.580, 104.080], ["M9", 48.580, 106.080], ["M9", 48.580, 108.080],
    ["M9", 78.580, 104.080], ["M9", 78.580, 106.080], ["M9", 78.580, 108.080],
    ["M9", 108.580, 104.080], ["M9", 108.580, 106.080], ["M9", 108.580, 108.080],
    ["M9", 138.580, 104.080], ["M9", 138.580, 106.080], ["M9", 138.580, 108.080],
    ["M9", 168.580, 104.080], ["M9", 168.580, 106.080], ["M9", 168.580, 108.080],
    ["M9", 198.580, 104.080], ["M9", 198.580, 106.080], ["M9", 198.580, 108.080],
    ["M9", 228.580, 104.080], ["M9", 228.580, 106.080], ["M9", 228.580, 108.080],
    ["M9", 258.580, 104.080], ["M9", 258.580, 106.080], ["M9", 258.580, 108.080],
    ["M9", 18.580, 134.080], ["M9", 18.580, 136.080], ["M9", 18.580, 138.080],
    ["M9", 48.580, 134.080], ["M9", 48.580, 136.080], ["M9", 48.580, 138.080],
    ["M9", 78.580, 134.080], ["M9", 78.580, 136.080], ["M9", 78.580, 138.080],
    ["M9", 108.580, 134.080], ["M9", 108.580, 136.080], ["M9", 108.580, 138.080],
    ["M9", 138.580, 134.080], ["M9", 138.580, 136.080], ["M9", 138.580, 138.080],
    ["M9", 168.580, 134.080], ["M9", 168.580, 136.080], ["M9", 168.580, 138.080],
    ["M9", 198.580, 134.080], ["M9", 198.580, 136.080], ["M9", 198.580, 138.080],
    ["M9", 228.580, 134.080], ["M9", 228.580, 136.080], ["M9", 228.580, 138.080],
    ["M9", 258.580, 134.080], ["M9", 258.580, 136.080], ["M9", 258.580, 138.080],
]
sources.VSS = [
    ["M9", 33.580, 14.080], ["M9", 33.580, 16.080], ["M9", 33.580, 18.080],
    ["M9", 63.580, 14.080], ["M9", 63.580, 16.080], ["M9", 63.580, 18.080],
    ["M9", 93.580, 14.080], ["M9", 93.580, 16.080], ["M9", 93.580, 18.080],
    ["M9", 123.580, 14.080], ["M9", 123.580, 16.080], ["M9", 123.580, 18.080],
    ["M9", 153.580, 14.080], ["M9", 153.580, 16.080], ["M9", 153.580, 18.080],
    ["M9", 183.580, 14.080], ["M9", 183.580, 16.080], ["M9", 183.580, 18.080],
    ["M9", 213.580, 14.080], ["M9", 213.580, 16.080], ["M9", 213.580, 18.080],
    ["M9", 243.580, 14.080], ["M9", 243.580, 16.080], ["M9", 243.580, 18.080],
    ["M9", 33.580, 44.080], ["M9", 33.580, 46.080], ["M9", 33.580, 48.080],
    ["M9", 63.580, 44.080], ["M9", 63.580, 46.080], ["M9", 63.580, 48.080],
    ["M9", 93.580, 44.080], ["M9", 93.580, 46.080], ["M9", 93.580, 48.080],
    ["M9", 123.580, 44.080], ["M9", 123.580, 46.080], ["M9", 123.580, 48.080],
    ["M9", 153.580, 44.080], ["M9", 153.580, 46.080], ["M9", 153.580, 48.080],
    ["M9", 183.580, 44.080], ["M9", 183.580, 46.080], ["M9", 183.580, 48.080],
    ["M9", 213.580, 44.080], ["M9", 213.580, 46.080], ["M9", 213.580, 48.080],
    ["M9", 243.580, 44.080], ["M9", 243.580, 46.080], ["M9", 243.580, 48.080],
    ["M9", 33.580, 74.080], ["M9", 33.580, 76.080], ["M9", 33.580, 78.080],
    ["M9", 63.580, 74.080], ["M9", 63.580, 76.080], ["M9", 63.580, 78.080],
    ["M9", 93.580, 74.080], ["M9", 93.580, 76.080], ["M9", 93.580, 78.080],
    ["M9", 123.580, 74.080], ["M9", 123.580, 76.080], ["M9", 123.580, 78.080],
    ["M9", 153.580, 74.080], ["M9", 153.580, 76.080], ["M9", 153.580, 78.080],
    ["M9", 183.580, 74.080], ["M9", 183.580, 76.080], ["M9", 183.580, 78.080],
    ["M9", 213.580, 74.080], ["M9", 213.580, 76.080], ["M9", 213.580, 78.080],
    ["M9", 243.580, 74.080], ["M9", 243.580, 76.080], ["M9", 243.580, 78.080],
    ["M9", 33.580, 104.080], ["M9", 33.580, 106.080], ["M9", 33.580, 108.080],
    ["M9", 63.580, 104.080], ["M9", 63.580, 106.080], ["M9", 63.580, 108.080],
    ["M9", 93.580, 104.080], ["M9", 93.580, 106.080], ["M9", 93.580, 108.080],
    ["M9", 123.580, 104.080], ["M9", 123.580, 106.080], ["M9", 123.580, 108.080],
    ["M9", 153.580, 104.080], ["M9", 153.580, 106.080], ["M9", 153.580, 108.080],
    ["M9", 183.580, 104.080], ["M9", 183.580, 106.080], ["M9", 183.580, 108.080],
    ["M9", 213.580, 104.080], ["M9", 213.580, 106.080], ["M9", 213.580, 108.080],
    ["M9", 243.580, 104.080], ["M9", 243.580, 106.080], ["M9", 243.580, 108.080],
    ["M9", 33.580, 134.080], ["M9", 33.580, 136.080], ["M9", 33.580, 138.080],
    ["M9", 63.580, 134.080], ["M9", 63.580, 136.080], ["M9", 63.580, 138.080],
    ["M9", 93.580, 134.080], ["M9", 93.580, 136.080], ["M9", 93.580, 138.080],
    ["M9", 123.580, 134.080], ["M9", 123.580, 136.080], ["M9", 123.580, 138.080],
    ["M9", 153.580, 134.080], ["M9", 153.580, 136.080], ["M9", 153.580, 138.080],
    ["M9", 183.580, 134.080], ["M9", 183.580, 136.080], ["M9", 183.580, 138.080],
    ["M9", 213.580, 134.080], ["M9", 213.580, 136.080], ["M9", 213.580, 138.080],
    ["M9", 243.580, 134.080], ["M9", 243.580, 136.080], ["M9", 243.580, 138.080],
]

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

