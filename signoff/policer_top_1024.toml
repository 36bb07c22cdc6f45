include = ["signoff/policer_top_1024.limits.toml", "signoff/policer_top_1024.sources.toml"]
# reading the whole RTL for the rtl check takes over 12 minutes and about
# 40 GB at 1,024 children
patience = 10
design = "designs/policer_top_1024.json"

[vars]
results = "build/policer_top_1024/results/asap7/policer_top/base"
slice = "build/policer_slice_1024/results/asap7/policer_slice/base"

[files]
synth = "build/policer_top_1024/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/policer_top_1024_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_top_1024_shift.sdc"]

# the kit's SRAMs inside the slices, with the project's models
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

# the hardened slice, with the views of its own layout and its own sign-off run
[[macro]]
name = "policer_slice"
report = "build/signoff/policer_slice_1024/report.json"
lef = "$slice/policer_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/policer_slice_slow.lib", typical = "$slice/policer_slice_typical.lib", fast = "$slice/policer_slice_fast.lib" }
model = [
    "rtl/policer_pkg.sv",
    "rtl/policer_clock_gate.sv",
    "rtl/policer_meter.sv",
    "rtl/policer_ram_child_config.sv",
    "rtl/policer_ram_child_state.sv",
    "rtl/policer_ram_parent_config.sv",
    "rtl/policer_ram_parent_state.sv",
    "rtl/policer_ram_parent_map.sv",
    "rtl/policer_slice.sv",
    "rtl/policer_slice_ages.sv",
    "rtl/policer_slice_init.sv",
    "rtl/policer_slice_issue.sv",
    "rtl/policer_slice_memory.sv",
    "rtl/policer_slice_parent_map.sv",
    "rtl/policer_slice_queue.sv",
    "rtl/policer_slice_refresh.sv",
    "rtl/policer_slice_ring.sv",
    "rtl/policer_slice_tracker.sv",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the pipes and the configuration stream keep their functional budgets in scan shift
[[timing.port]]
name = ["desc*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["verdict*"]
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# rst_n goes straight into the first register of the reset tree, beside the configuration pins
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.355]

# scan ports share the north edge with the configuration stream in functional operation
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# and have half of the shift period outside the die in scan shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In func the flops' scan inputs are deselected by scan_en = 0 and the tester
# holds scan_in still, so the SDC times these ports for setup in shift alone.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are held still by the tester in functional operation and move only in shift, which times them at 10 ns"

# the die at the bench's workload, the project's own goal for 176 macros
[[goal]]
figure = "power_mw"
max = 850.0

# the die fixed at the derivative's RTL freeze (rtl-freeze-1-5)
[[goal]]
figure = "die_area_um2"
max = 259200
