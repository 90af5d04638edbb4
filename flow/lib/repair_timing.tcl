# Timing repair at both corners

repair_timing -setup -setup_margin $flow(setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $flow(hold_margin)
