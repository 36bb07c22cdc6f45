export DESIGN_NAME = policer_slice
export DESIGN_NICKNAME = policer_slice
export PLATFORM = asap7

LAYOUT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR = $(LAYOUT_ROOT)/flow/policer_slice_1024
BASE_DIR = $(LAYOUT_ROOT)/flow/policer_slice

# a hook of this level where it has one, else the 1.25 GHz grade's
slice_hook = $(firstword $(wildcard $(SLICE_DIR)/$(1)) $(BASE_DIR)/$(1))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# memories
MEMORY_MASTERS = fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline comes from 52% starting utilization of the synthesized cells and
# macros: 4,569.4 um2 of cells and 6,341.9 um2 of the 22 macros give a core of
# 20,983 um2. Its aspect of 1.734 keeps the die at 1.5:1 with five slots and
# four 12 um channels across, two rows and a channel up, and 10 um margins.
# With a margin of 0.54 um the die is 111.09 x 191.82 um. It is rounded to the
# nearest 0.432 um in x, which holds whole sites and M5 tracks, and 0.54 um in
# y, two rows, which leaves the core at 52.1%.
export DIE_AREA = 0 0 111.024 191.700
export CORE_AREA = 0.54 0.54 110.484 191.160
export IO_CONSTRAINTS = $(call slice_hook,pins.tcl)
export POST_FLOORPLAN_TCL = $(LAYOUT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(call slice_hook,floorplan.tcl)
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(call slice_hook,pdn.tcl)
export POST_PDN_TCL = $(LAYOUT_ROOT)/flow/write_floorplan_def.tcl

# placement
export PLACE_DENSITY = 0.64
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(call slice_hook,post_global_place.tcl)
export SPARE_CELLS_TCL = $(call slice_hook,spare_cells.tcl)
export SCAN_STITCH_TCL = $(LAYOUT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_ROOT)/flow/write_place_def.tcl
export SCAN_CHAIN_COUNT = 4
export SCAN_PORT_OFFSET = 0

# clock tree
export LAYER_PARASITICS_FILE = $(call slice_hook,wire_rc.tcl)
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export PRE_CTS_TCL = $(call slice_hook,pre_cts.tcl)
export MEMORY_CLOCK_GATES_TCL = $(call slice_hook,memory_clock_gates.tcl)
export COMMON_PRE_CTS_TCL = $(LAYOUT_ROOT)/flow/pre_cts.tcl
export PORT_BUFFER_CELL = $(firstword $(MIN_BUF_CELL_AND_PORTS))
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_ROOT)/flow/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export PRE_DETAIL_ROUTE_TCL = $(call slice_hook,pre_detail_route.tcl)
export POST_DETAIL_ROUTE_TCL = $(call slice_hook,post_detail_route.tcl)
