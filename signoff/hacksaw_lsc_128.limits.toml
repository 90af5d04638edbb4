# Hacksaw-LSC with 128 snoop entries: the specification's targets
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core and fabric clocks in the functional and at-speed BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

# Scan shift drives every clock port at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Copy ports
[[timing.port]]
name = ["lead_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["trail_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# Outbound CHI port
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Fill bus
[[timing.port]]
name = ["fill_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Test, BIST and fault pins, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_dat_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rsp_per_kcycle"
min = 1000

# Snoop responses at the largest skew, which 128 entries cover
[[goal]]
figure = "bench_snoop_rate_skew120_per_kcycle"
min = 1000

[[goal]]
figure = "bench_snoop_dat_rate_skew120_per_kcycle"
min = 1000

# Macro access rule: no CRC macro read for an RSP entry, no line buffer access while quiet
[[goal]]
figure = "bench_max_crc_reads_rsp"
max = 0

[[goal]]
figure = "bench_max_line_accesses_quiet"
max = 0

# Outline: 1.8:1 from 50% starting utilization; a ceiling over the estimate of the cells before scan
[[goal]]
figure = "die_area_um2"
max = 46300
