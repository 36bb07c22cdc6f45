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
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# pipe interfaces
[[timing.port]]
name = ["desc*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["verdict*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# configuration stream
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# environment of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one descriptor per cycle in every slice: 1,124.9 M/s at 889 ps
[[goal]]
figure = "bench_throughput_mdps"
min = 1124.0

# minimum-frame rate of a 600 Gb/s pipe with uniformly random children
# (600e9 / (84 * 8) = 892.9 M/s)
[[goal]]
figure = "bench_random_mdps"
min = 893.0

# descriptor to verdict without contention, port to port
[[goal]]
figure = "bench_latency_cycles"
max = 11
