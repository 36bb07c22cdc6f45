include = ["signoff/policer_top.limits.toml", "signoff/policer_top.sources.toml"]
# reading the whole RTL for the rtl check takes about 7 minutes
patience = 4
design = "designs/policer_top_eco.json"

[vars]
results = "build/policer_top_eco/results/asap7/policer_top/base"
frozen = "build/policer_top/results/asap7/policer_top/base"
slice = "build/policer_slice_eco/results/asap7/policer_slice/base"

[files]
synth = "build/eco/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The read-and-clear is patched into the routed frozen top, the release 1.0
# RTL and scripts laid out on the slice's views. Every cell, pin, clock tree
# cell and port of that layout stays where it is. Fill is not counted, so the
# fill taken out under the patch cells needs no exception.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# On the frozen top of release 1.2 the patch is 895 cells, and the stage may
# add buffers for fanout and hold, up to a tenth more (984). Each added cell
# drives a new net, and the splice changes 1,293 nets of the frozen layout (new
# loads or moved pins), so at most 2,277 nets are routed again. No cell of the
# frozen layout moves or goes.
[[goal]]
figure = "cells_added"
max = 984

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2277

[[mode]]
name = "func"
sdc = ["constraints/policer_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer_top_shift.sdc"]

# the kit's SRAMs inside the slices, with the project's models as released
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/models/fakeram7_64x28.sv"]

# The slice as it ships, the metal-only level of release 1.3, with its views and
# its own sign-off run. The frozen top names the same block with the base's
# run, so the report is named here.
[[macro]]
name = "policer_slice"
report = "build/signoff/policer_slice_eco/report.json"
lef = "$slice/policer_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/policer_slice_slow.lib", typical = "$slice/policer_slice_typical.lib", fast = "$slice/policer_slice_fast.lib" }
model = [
    "build/eco/src/rtl/policer_pkg.sv",
    "build/eco/src/rtl/policer_clock_gate.sv",
    "build/eco/src/rtl/policer_meter.sv",
    "build/eco/src/rtl/policer_ram_child_config.sv",
    "build/eco/src/rtl/policer_ram_child_state.sv",
    "build/eco/src/rtl/policer_ram_parent_config.sv",
    "build/eco/src/rtl/policer_ram_parent_state.sv",
    "build/eco/src/rtl/policer_slice.sv",
    "build/eco/src/rtl/policer_slice_ages.sv",
    "build/eco/src/rtl/policer_slice_init.sv",
    "build/eco/src/rtl/policer_slice_issue.sv",
    "build/eco/src/rtl/policer_slice_memory.sv",
    "build/eco/src/rtl/policer_slice_parent_map.sv",
    "build/eco/src/rtl/policer_slice_queue.sv",
    "build/eco/src/rtl/policer_slice_refresh.sv",
    "build/eco/src/rtl/policer_slice_ring.sv",
    "build/eco/src/rtl/policer_slice_tracker.sv",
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

# the die at the bench's workload, its slices' SRAM clocks gated (release 1.2)
[[goal]]
figure = "power_mw"
max = 500.0
