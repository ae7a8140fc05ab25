# Top level (powassan_esc): spine and eight engines, the 1.1 GHz speed grade
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Documents from the retrieval queue, one block away
[[timing.port]]
name = "south_*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Results to the adjacent result merger
[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.05, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.05, 2.2]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.2]
load_ff = 10

# Other ports, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput into pair 0
[[goal]]
figure = "bench_doc_interval"
max = 8.5

# Outline at RTL freeze: eight engines, the spine and channels of 10.8 um
[[goal]]
figure = "die_area_um2"
max = 255000

# About 1.3 times as tall as wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.25
max = 1.35
