# Shakuhachi-cle partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.70765
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: 170.532 x 177.66 um, from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 30297
