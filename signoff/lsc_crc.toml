include = "signoff/lsc_crc.limits.toml"
design = "designs/lsc_crc.json"

[files]
synth = "build/crc/synth/lsc_crc.v"
def = "build/crc/final.def"
gds = "build/crc/final.gds"

# Modes
# The partition holds no BIST logic, so the BIST mode times it with the functional constraints.
[[mode]]
name = "func"
sdc = ["constraints/lsc_crc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_crc_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsc_crc_func.sdc"]

# Port budgets from the top
# The data come straight from registers of the top beside the partition, and the result feeds the snoop
# compare ahead of a register of the top. In scan shift every port has 40% of the period.
[[timing.port]]
name = ["data*", "scan_in", "scan_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["crc*", "scan_out"]
modes = ["func", "bist"]
output_ns = [0.0, 0.6]
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Layers
[routing]
top_layer = "M5"
top_supply_layer = "M6"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in", "scan_out"]
stage = "layout"
reason = "the result register's scan chain is stitched after placement"
