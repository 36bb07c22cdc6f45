export DESIGN_NAME = policer_slice
export DESIGN_NICKNAME = policer_slice
export PLATFORM = asap7

LAYOUT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_DIR = $(LAYOUT_ROOT)/flow/policer_slice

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
# The outline was fixed at the release 1.4 RTL freeze from 52% starting
# utilization of the synthesized cells and macros (aspect 1.74, margin 0.54 um).
# It is given as it stands, so that a larger netlist keeps the slice that the
# top is built on.
export DIE_AREA = 0 0 97.586 169.000
export CORE_AREA = 0.54 0.54 97.038 168.210
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_ROOT)/flow/write_floorplan_def.tcl

# placement
export PLACE_DENSITY = 0.64
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/post_global_place.tcl
export SPARE_CELLS_TCL = $(SLICE_DIR)/spare_cells.tcl
export SCAN_STITCH_TCL = $(LAYOUT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_ROOT)/flow/write_place_def.tcl
export SCAN_CHAIN_COUNT = 4
export SCAN_PORT_OFFSET = 0

# clock tree
export LAYER_PARASITICS_FILE = $(SLICE_DIR)/wire_rc.tcl
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export PRE_CTS_TCL = $(SLICE_DIR)/pre_cts.tcl
export MEMORY_CLOCK_GATES_TCL = $(SLICE_DIR)/memory_clock_gates.tcl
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
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/post_detail_route.tcl
