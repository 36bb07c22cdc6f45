include = "signoff/policer_slice_1024.limits.toml"
# reading the whole RTL for the rtl check takes over 12 minutes and about
# 40 GB at 1,024 children
patience = 10
design = "designs/policer_slice_1024.json"

[vars]
results = "build/policer_slice_1024/results/asap7/policer_slice/base"

[files]
synth = "build/policer_slice_1024/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/policer_slice_1024_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_slice_1024_shift.sdc"]

# the kit's SRAMs, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Every port has 60% of the period outside the slice, but for the ring: its
# inputs have 380 ps inside and its outputs 580 ps outside, since the request
# register loads on a compare of ring_in_slice at the pin and the outputs cross
# a channel to the next slice, the longest around the keep-out.
[[timing.port]]
name = ["rst_n", "slice_id*", "desc_*", "time_now*", "scan_*", "verdict*", "init_done"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 0.509]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# outputs at the load budgets that the top must hold, wire and load pins
[[timing.port]]
name = ["ring_out*", "verdict*", "desc_ready", "init_done"]
load_ff = 20.0

[[timing.port]]
name = ["scan_out*"]
load_ff = 16.0

# the slice at the bench's workload, the project's own goal for 22 macros
[[goal]]
figure = "power_mw"
max = 100.0

# the outline fixed at the derivative's RTL freeze (rtl-freeze-1-5)
[[goal]]
figure = "die_area_um2"
max = 21284
