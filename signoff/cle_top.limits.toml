# Shakuhachi-cle top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x256 = 5.0
macro_mw.cle_pll = 3.0

# Clocks in func
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.70765
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["s_axis_aclk", "m_axis_aclk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.021]

# Clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Sample ingress
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Results
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_symbol_cycles"
max = 50400

# Outline at RTL freeze: 588.8 x 368 um bounding rectangle, from 63% partition utilization
[[goal]]
figure = "die_area_um2"
max = 216679
