export DESIGN_NAME = policer_top
export DESIGN_NICKNAME = policer_top
export PLATFORM = asap7

LAYOUT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR = $(LAYOUT_ROOT)/flow/policer_top_1024
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/policer_slice/base

# A hook is this level's own where its folder has one, else the 1.25 GHz
# grade's, as the layout stages key them.
top_hook = $(firstword $(wildcard $(TOP_DIR)/$(1)) $(LAYOUT_ROOT)/flow/policer_top/$(1))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/policer_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/policer_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_RESULTS)/policer_slice_typical.lib

# the slice, from the abstract and timing views of its routed layout
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/policer_slice.lef
export ADDITIONAL_LIBS = $(SLICE_RESULTS)/policer_slice_slow.lib

# floorplan: five slots by two rows of slices, 12 um channels and 10 um margins
SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(SLICE_RESULTS)/policer_slice.lef 2>/dev/null)
TOP_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", int((2 * 10 + 5 * $$1 + 4 * 12) / 0.432 + 1) * 0.432 }')
TOP_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{ printf "%.3f", int((2 * 10 + 2 * $$2 + 12) / 0.54 + 1) * 0.54 }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(TOP_WIDTH) - 1.08 | bc) $(shell echo $(TOP_HEIGHT) - 1.08 | bc)
export TOP_CHANNEL = 12
export IO_CONSTRAINTS = $(call top_hook,pins.tcl)
export POST_FLOORPLAN_TCL = $(LAYOUT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(call top_hook,floorplan.tcl)
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(call top_hook,pdn.tcl)
export POST_PDN_TCL = $(LAYOUT_ROOT)/flow/write_floorplan_def.tcl

# placement
export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(call top_hook,post_global_place.tcl)
export SPARE_CELLS_TCL = $(call top_hook,spare_cells.tcl)
export SCAN_STITCH_TCL = $(LAYOUT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_ROOT)/flow/write_place_def.tcl
export SCAN_CHAIN_COUNT = 4
export SCAN_PORT_OFFSET = 32
export PORT_BUFFER_CELL = $(firstword $(MIN_BUF_CELL_AND_PORTS))

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# clock: the H-tree to one tap per slice, then trees under the top taps
export PRE_CTS_TCL = $(call top_hook,htree.tcl)
export HTREE_BUFFER = BUFx12f_ASAP7_75t_L
export HTREE_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export HTREE_LAYERS = M6-M7
# The routed slice's mean register insertion at SS from its clk pin, midway
# between early and late, stands in for the tree while the slice view is that
# of a placed slice.
export SLICE_CLOCK_LATENCY = 188
# The top's trees take LVT buffers, as the slice's do. With RVT ones the outer
# trees of this die were 5 and 6 levels deep, and one came out 49 ps after the
# slice registers, which no delay chain at its root can take back.
export CTS_ARGS = -clk_nets {clk_top_west_outer clk_top_west_inner clk_top_east_inner clk_top_east_outer} -max_skew 30 \
  -buf_list {$(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export POST_CTS_TCL = $(call top_hook,post_cts.tcl)
export TOP_CONSTRAINTS = $(TOP_SDC)

# global route
export PRE_GLOBAL_ROUTE_TCL = $(call top_hook,global_route.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(call top_hook,post_global_route.tcl)
export SLICE_LOADS_TCL = $(call top_hook,slice_loads.tcl)
export RING_HOPS_TCL = $(call top_hook,ring_hops.tcl)

# A ring hop has what the slice constraints leave between a ring output's
# 580 ps outside and the next slice's 380 ps inside for its ring input.
export RING_HOP_BUDGET = 200

# detailed route and final stage; the slice GDS is merged in, and the SRAMs
# inside it have no layout in the kit
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(call top_hook,final_report.tcl)
