# LLC slice top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.12

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0

[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "bench_cycles_per_request"
max = 2.0

[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_hit_latency_max"
max = 8

# Outline at RTL freeze: 892.08 x 475.20 um, eight bank outlines with their
# channels, the spine and the port strips
[[goal]]
figure = "die_area_um2"
max = 423917
