# CRC-32 partition: the specification's targets at its own level
kind = "block"
kit = "asap7"
cells = 10000

[limits]
ir_drop_pct = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
