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

# macro power for IR analysis: 3, 2, 1.5 and 1 mW at 1.125 GHz, scaled by
# 1.25 / 1.125 and rounded up
[power]
macro_mw.fakeregfile_128x64 = 3.34
macro_mw.fakeram7_128x64 = 2.23
macro_mw.fakeregfile_64x64 = 1.67
macro_mw.fakeram7_64x28 = 1.12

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

# outline fixed at the 1.25 GHz RTL freeze: 97.586 by 169.000 um from 52%
# starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 16493.0
