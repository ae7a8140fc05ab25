# Engine partition (esc_engine), eight copies in the top: the 1.1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAMs at full rate on the 1.1 GHz clock
[power]
macro_mw = { fakeram7_64x256 = 2.75, fakeram7_64x28 = 0.44 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 200.0 x 120.96 um, 46% utilization placed
[[goal]]
figure = "die_area_um2"
max = 24200
