kind = "block"
kit = "asap7"
# twice the estimate of 30,000 cells a slice at 1,024 children, with the parent map in macros
cells = 60000

[limits]
# the slice's share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# macro power for IR analysis at 1.125 GHz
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
