kind = "block"
kit = "asap7"
# twice the specification's estimate of 23,000 cells
cells = 46000

[limits]
# the slice's share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# macro power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x28 = 1.0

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

# outline fixed at RTL freeze: 97.255 by 168.425 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16381.0
