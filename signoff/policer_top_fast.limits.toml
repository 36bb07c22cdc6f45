kind = "block"
kit = "asap7"
# twice the specification's estimate of 14,000 cells in the top's own logic
cells = 28000

[limits]
# the top's share of the 3% static drop
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# pipe interfaces: 45% of the period on descriptor inputs, 50% on ready and
# verdict outputs, as at 1.125 GHz (400 and 445 ps of 889)
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["verdict*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# configuration stream: 40% of the period both ways (355 ps of 889)
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# environment of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one descriptor per cycle in every slice: 1,250 M/s at 800 ps
[[goal]]
figure = "bench_throughput_mdps"
min = 1249.0

# minimum-frame rate of a 700 Gb/s pipe with uniformly random children
# (700e9 / (84 * 8) = 1,041.7 M/s)
[[goal]]
figure = "bench_random_mdps"
min = 1042.0

# descriptor to verdict without contention, port to port
[[goal]]
figure = "bench_latency_cycles"
max = 11

# outline fixed at the 1.25 GHz RTL freeze: 555.984 by 370.440 um, 1.50 to 1
[[goal]]
figure = "die_area_um2"
max = 205960.0
