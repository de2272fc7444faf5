# Fluorite-FWC merge bank: limits from the block specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]
