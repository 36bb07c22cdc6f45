FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v openroad)
LAYOUT_CORES ?= 8

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build

SLICE_NETLIST ?= $(LAYOUT_BUILD)/policer_slice/synth.v
SLICE_SDC ?= $(LAYOUT_ROOT)/constraints/policer_slice_func.sdc
SLICE_WORK ?= $(LAYOUT_BUILD)/policer_slice
TOP_NETLIST ?= $(LAYOUT_BUILD)/policer_top/synth.v
TOP_SDC ?= $(LAYOUT_ROOT)/constraints/policer_top_func.sdc
TOP_WORK ?= $(LAYOUT_BUILD)/policer_top

# the platform config overwrites DONT_USE_CELLS, so it is given on the command line
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_RESULTS = $(SLICE_WORK)/results/asap7/policer_slice/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/policer_top/base

# the netlist and SDC enter the flow as its synthesis results, and make is told
# that these are up to date, or the flow would rerun every stage on each call
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/policer_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/policer_top/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_WORK=$(SLICE_WORK) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

SLICE_MEMORY_LEFS = $(foreach memory,fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28,\
	$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

.PHONY: slice-floorplan slice-place slice-views slice-check slice-picture
.PHONY: top-floorplan top-place top-check top-picture layout-check LAYOUT_FORCE

# the flow itself decides what is out of date, and leaves its files alone when nothing is
LAYOUT_FORCE:

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC)
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $@
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) floorplan

slice-place: $(SLICE_RESULTS)/3_place.odb

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/1_2_yosys.v LAYOUT_FORCE
	$(SLICE_FLOW) place

# timing views and abstract of the placed slice, one session a corner, from a copy
# of the placed SDC without set_driving_cell, which would otherwise add the
# driver's delay to every arc
slice-views: $(SLICE_RESULTS)/policer_slice.lef

$(SLICE_RESULTS)/policer_slice.lef: $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_views.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/3_place.sdc > $(SLICE_RESULTS)/3_views.sdc
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=slow
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=typical
	$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=fast

slice-check:
	CHECK_DESIGN=policer_slice CHECK_RESULTS=$(SLICE_RESULTS) \
	CHECK_CONFIG=$(LAYOUT_ROOT)/flow/policer_slice/config.mk \
		$(PNR_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

slice-picture:
	PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_IMAGE=$(SLICE_WORK)/slice_place.png \
	PICTURE_RESOLUTION=0.2 PICTURE_LEFS="$(SLICE_MEMORY_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/policer_slice.lef
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/policer_slice.lef LAYOUT_FORCE
	$(TOP_FLOW) place

top-check:
	CHECK_DESIGN=policer_top CHECK_RESULTS=$(TOP_RESULTS) \
	CHECK_CONFIG=$(LAYOUT_ROOT)/flow/policer_top/config.mk \
		$(PNR_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

top-picture:
	PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_IMAGE=$(TOP_WORK)/top_place.png \
	PICTURE_RESOLUTION=0.2 PICTURE_LEFS="$(SLICE_RESULTS)/policer_slice.lef" FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

layout-check: slice-check top-check
