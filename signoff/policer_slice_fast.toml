include = "signoff/policer_slice.limits.toml"
# reading the whole RTL for the rtl check takes about 7 minutes
patience = 4
design = "designs/policer_slice.json"

[vars]
results = "build/policer_slice/results/asap7/policer_slice/base"

[files]
synth = "build/policer_slice/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/policer_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_slice_shift.sdc"]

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

# every port has 60% of the period outside the slice, in both modes
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The outputs are timed into the largest load that the frozen top puts on
# each port group, wire and load pins, as measured on the top's extracted
# layout (runs/2026-12-26-release-1-3.rst). The layout sizes them for 20 fF.
[[timing.port]]
name = ["ring_out*"]
load_ff = 17.0

[[timing.port]]
name = ["verdict*"]
load_ff = 17.0

[[timing.port]]
name = ["desc_ready", "init_done"]
load_ff = 16.0

[[timing.port]]
name = ["scan_out*"]
load_ff = 14.0

# the slice at the bench's workload, with its SRAM clocks gated (release 1.2)
[[goal]]
figure = "power_mw"
max = 60.0
