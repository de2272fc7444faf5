# Fluorite-FWC top level: limits from the block specification
kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.4]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.4]
against = "pin"

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_link_utilization_pct"
min = 100

# Outline fixed at RTL freeze: 62% flat utilization of the frozen RTL's
# placed cells and macros, 304.7 x 234.9 um
[[goal]]
figure = "die_area_um2"
max = 71570
