FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v openroad)
STA_EXE ?= sta
LAYOUT_CORES ?= 8

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build

# The pair of levels that the layout targets and checks work on: the
# 1.25 GHz grade of release 1.4 (fast) or the derivative with 1,024 children
# at 1.125 GHz (1024). Each level's design file, constraints, hooks and build
# folder go by its name.
GRADE ?= fast
ifeq ($(GRADE),fast)
SLICE_LEVEL := policer_slice
TOP_LEVEL := policer_top
SLICE_SIGNOFF_NAME := policer_slice_fast
TOP_SIGNOFF_NAME := policer_top_fast
else ifeq ($(GRADE),1024)
SLICE_LEVEL := policer_slice_1024
TOP_LEVEL := policer_top_1024
SLICE_SIGNOFF_NAME := policer_slice_1024
TOP_SIGNOFF_NAME := policer_top_1024
else
$(error GRADE is fast or 1024, not $(GRADE))
endif

SLICE_FLOW_DIR := $(LAYOUT_ROOT)/flow/$(SLICE_LEVEL)
TOP_FLOW_DIR := $(LAYOUT_ROOT)/flow/$(TOP_LEVEL)
SLICE_NETLIST ?= $(LAYOUT_BUILD)/$(SLICE_LEVEL)/synth.v
SLICE_SDC ?= $(SLICE_FLOW_DIR)/flow.sdc
SLICE_WORK ?= $(LAYOUT_BUILD)/$(SLICE_LEVEL)
TOP_NETLIST ?= $(LAYOUT_BUILD)/$(TOP_LEVEL)/synth.v
TOP_SDC ?= $(LAYOUT_ROOT)/constraints/$(TOP_LEVEL)_func.sdc
TOP_WORK ?= $(LAYOUT_BUILD)/$(TOP_LEVEL)

# the platform config overwrites DONT_USE_CELLS, so it is given on the command line
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_RESULTS = $(SLICE_WORK)/results/asap7/policer_slice/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/policer_top/base

# the netlist and SDC enter the flow as its synthesis results, and make is told
# that these are up to date, or the flow would rerun every stage on each call
SLICE_FLOW = $(call slice_flow_in,$(SLICE_WORK))
slice_flow_in = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(1)/results/asap7/policer_slice/base/1_2_yosys.v -o $(1)/results/asap7/policer_slice/base/1_2_yosys.sdc \
	DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk \
	WORK_HOME=$(1) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

TOP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
	WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_WORK=$(SLICE_WORK) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

SLICE_MEMORY_LEFS = $(foreach memory,fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28,\
	$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-views
.PHONY: slice-clocks slice-mix slice-spares slice-spares-failures slice-check slice-picture
.PHONY: top-floorplan top-place top-check top-picture layout-check
.PHONY: top-cts top-grt top-route top-eco top-final top-views top-taps top-tree-picture

# Each stage keeps a key of what it was built from: the key of the stage
# before it, the content of its own inputs and its settings. A stage runs
# only when that key changes or one of its results is missing, and then
# through the flow's unconditional steps, whose own rules would go by dates.
# A new key upstream changes every key after it, so the later stages follow.
STAGE_TOOL = $(PYTHON) $(LAYOUT_ROOT)/scripts/layout_stage.py
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)
LAYOUT_SETTINGS = router $(PNR_VERSION) cores $(LAYOUT_CORES) dont_use $(LAYOUT_DONT_USE)

# $(call stage_args,level,keys,stage,stages before,inputs,results,settings)
stage_args = $(2) $(1) $(3) --root $(LAYOUT_ROOT) --folder build=$(LAYOUT_BUILD) --folder flow=$(FLOW_HOME) \
	$(addprefix --after ,$(4)) --input $(5) --product $(6) --setting '$(7)'

# $(call layout_stage,level,keys,stage,stages before,inputs,results,settings,commands)
define layout_stage
	@$(STAGE_TOOL) check $(call stage_args,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); status=$$?; \
	if [ $$status -eq 3 ]; then { $(8); } && $(STAGE_TOOL) done $(call stage_args,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); \
	else exit $$status; fi
endef

# A hook is the level's own where its folder has one, else the 1.25 GHz
# grade's, as the level's config.mk names them.
SLICE_KEYS = $(SLICE_WORK)/keys
SLICE_HOOK = $(foreach hook,$(1),$(firstword $(wildcard $(SLICE_FLOW_DIR)/$(hook)) $(LAYOUT_ROOT)/flow/policer_slice/$(hook)))

# floorplan, from the netlist and SDC given to the flow as its synthesis results
SLICE_FLOORPLAN_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(call SLICE_HOOK,config.mk floorplan.tcl pdn.tcl wire_rc.tcl \
	pins.tcl pin_positions.tcl) $(addprefix $(LAYOUT_ROOT)/flow/,scan_swap.tcl write_floorplan_def.tcl)

$(SLICE_KEYS)/floorplan.key: FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),floorplan,,$(SLICE_FLOORPLAN_INPUTS),\
		$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/2_floorplan.sdc,$(LAYOUT_SETTINGS),\
		mkdir -p $(SLICE_RESULTS) && cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v \
		&& cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc && $(SLICE_FLOW) do-1_synth do-floorplan)

$(SLICE_KEYS)/place.key: $(SLICE_KEYS)/floorplan.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),place,floorplan,\
		$(call SLICE_HOOK,post_global_place.tcl spare_cells.tcl) $(addprefix $(LAYOUT_ROOT)/flow/,scan_stitch.tcl write_place_def.tcl),\
		$(addprefix $(SLICE_RESULTS)/,3_place.odb 3_place.sdc 3_place.def),,$(SLICE_FLOW) do-place)

$(SLICE_KEYS)/cts.key: $(SLICE_KEYS)/place.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),cts,place,\
		$(call SLICE_HOOK,pre_cts.tcl memory_clock_gates.tcl) $(addprefix $(LAYOUT_ROOT)/flow/,pre_cts.tcl post_cts.tcl),\
		$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc,,$(SLICE_FLOW) do-cts)

$(SLICE_KEYS)/grt.key: $(SLICE_KEYS)/cts.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),grt,cts,,$(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc,,\
		$(SLICE_FLOW) do-grt)

$(SLICE_KEYS)/route.key: $(SLICE_KEYS)/grt.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),route,grt,$(call SLICE_HOOK,pre_detail_route.tcl post_detail_route.tcl),\
		$(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc,,\
		$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Markers that the detailed route leaves are checked again as sign-off checks
# them, and their nets are routed once more. The stage writes the database of
# the final stage, unchanged where there is no marker, and fails with the
# database kept as 5_4_eco_failed.odb where markers are left.
SLICE_ECO = $(call SLICE_HOOK,eco.tcl)

$(SLICE_KEYS)/eco.key: $(SLICE_KEYS)/route.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),eco,route,$(SLICE_ECO),$(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill.sdc,,\
		rm -f $(SLICE_RESULTS)/5_4_eco_failed.odb $(SLICE_RESULTS)/6_1_fill.odb \
		&& $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ECO) RUN_LOG_NAME_STEM=5_4_eco)

# extraction, the final database and netlist, and the GDS merged with the
# kit's cells; the fill step is left out, since the stage before wrote its
# database
FINAL_STEPS = do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged
SLICE_FINAL = $(addprefix $(SLICE_RESULTS)/6_final.,odb def v spef sdc gds)

$(SLICE_KEYS)/final.key: $(SLICE_KEYS)/eco.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),final,eco,,$(SLICE_FINAL),,\
		$(SLICE_FLOW) $(FINAL_STEPS) && cp $(SLICE_RESULTS)/6_1_merged.gds $(SLICE_RESULTS)/6_final.gds)

# timing views and abstract of the routed slice, one session a corner, from the
# extracted parasitics and a copy of the final SDC without set_driving_cell,
# which would otherwise add the driver's delay to every arc
SLICE_VIEWS = $(SLICE_RESULTS)/policer_slice.lef $(addprefix $(SLICE_RESULTS)/policer_slice_,slow.lib typical.lib fast.lib)

$(SLICE_KEYS)/views.key: $(SLICE_KEYS)/final.key FORCE
	$(call layout_stage,slice,$(SLICE_KEYS),views,final,,$(SLICE_VIEWS),abstract slow typical fast,\
		cp $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_views.odb \
		&& cp $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_views.spef \
		&& grep -v '^set_driving_cell' $(SLICE_RESULTS)/6_final.sdc > $(SLICE_RESULTS)/6_views.sdc \
		&& $(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow \
		&& $(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typical \
		&& $(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast)

# Abstract and timing views of the placed slice, one corner a session, in a
# folder of their own, so that CI can place a top before the slice is routed.
# They carry no clock tree, so they serve the top's floorplan and placement
# alone. The routed slice's views are never replaced by them.
EARLY_SLICE_WORK ?= $(LAYOUT_BUILD)/ci/$(SLICE_LEVEL)-early
EARLY_SLICE_RESULTS = $(EARLY_SLICE_WORK)/results/asap7/policer_slice/base

.PHONY: slice-early-views
slice-early-views: $(SLICE_KEYS)/place.key
	rm -rf $(EARLY_SLICE_WORK) && mkdir -p $(EARLY_SLICE_RESULTS)
	cp $(SLICE_RESULTS)/3_place.odb $(EARLY_SLICE_RESULTS)/3_views.odb
	grep -v '^set_driving_cell' $(SLICE_RESULTS)/3_place.sdc > $(EARLY_SLICE_RESULTS)/3_views.sdc
	for corner in slow typical fast; do \
		$(call slice_flow_in,$(EARLY_SLICE_WORK)) do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=$$corner \
			> $(EARLY_SLICE_WORK)/views_$$corner.log 2>&1 || { tail -n 20 $(EARLY_SLICE_WORK)/views_$$corner.log; exit 1; }; \
	done
	ls $(addprefix $(EARLY_SLICE_RESULTS)/,policer_slice.lef policer_slice_slow.lib policer_slice_typical.lib policer_slice_fast.lib)

slice-floorplan: $(SLICE_KEYS)/floorplan.key
slice-place: $(SLICE_KEYS)/place.key
slice-cts: $(SLICE_KEYS)/cts.key
slice-grt: $(SLICE_KEYS)/grt.key
slice-route: $(SLICE_KEYS)/route.key
slice-eco: $(SLICE_KEYS)/eco.key
slice-final: $(SLICE_KEYS)/final.key
slice-views: $(SLICE_KEYS)/views.key

# results that other rules read, with the date of the stage that wrote them
$(SLICE_FINAL): $(SLICE_KEYS)/final.key
	@test -f $@ || { echo "FAIL no $@"; exit 1; }
$(SLICE_VIEWS): $(SLICE_KEYS)/views.key
	@test -f $@ || { echo "FAIL no $@"; exit 1; }

# clock tree of the routed slice at each corner, with the sign-off slew limit at
# every pin of the tree and each gated macro clock pin held to the mean register
# arrival, and its share of SLVT cells and hold buffers. Each two-port bank
# has a read and a write clock pin.
SLICE_MACRO_CLOCK_OFFSET ?= 25
SLICE_MACRO_CLOCK_PINS_fast := 18
SLICE_MACRO_CLOCK_PINS_1024 := 34
slice-clocks: $(SLICE_RESULTS)/6_final.gds
	for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_DESIGN=policer_slice CLOCK_SLEW_LIMIT=60 \
		CLOCK_MACRO_OFFSET=$(SLICE_MACRO_CLOCK_OFFSET) CLOCK_MACRO_PINS=$(SLICE_MACRO_CLOCK_PINS_$(GRADE)) \
		CLOCK_NETLIST=$(SLICE_RESULTS)/6_final.v CLOCK_SPEF=$(SLICE_RESULTS)/6_final.spef \
		CLOCK_SDC=$(LAYOUT_ROOT)/constraints/$(SLICE_LEVEL)_func.sdc FLOW_HOME=$(FLOW_HOME) \
			$(STA_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/clock_report.tcl > $(SLICE_WORK)/clocks_$$corner.log 2>&1; \
		status=$$?; grep -E '^(slow|typical|fast|FAIL) ' $(SLICE_WORK)/clocks_$$corner.log | grep -v ' macro pin '; \
		test $$status -eq 0 || exit 1; \
	done

slice-mix: $(SLICE_RESULTS)/6_final.gds
	MIX_DESIGN=policer_slice MIX_NETLIST=$(SLICE_RESULTS)/6_final.v FLOW_HOME=$(FLOW_HOME) \
		$(STA_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/cell_mix.tcl > $(SLICE_WORK)/mix.log 2>&1; \
		status=$$?; grep -E '^(cells|slvt|hold|FAIL)' $(SLICE_WORK)/mix.log; exit $$status

# spare groups of the routed slice, or of the layout that SPARES_DEF names
SPARES_DEF ?= $(SLICE_RESULTS)/6_final.def
SPARE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MEMORY_LEFS)
# The derivative's slice has 67 groups (34 on the SRAM pin edges, 20 on the
# grid, 13 for reach) in 3.34% of its cell area, and its bounds keep release
# 1.4's relative margins around those figures.
SPARE_LIMITS_fast :=
SPARE_LIMITS_1024 := --groups 56:76 --share 2.6:4.4
SPARE_CHECK_ANY = $(PYTHON) $(LAYOUT_ROOT)/scripts/spare_check.py $(addprefix --lef ,$(SPARE_LEFS))
SPARE_CHECK = $(SPARE_CHECK_ANY) $(SPARE_LIMITS_$(GRADE))
SPARE_FAILURES = $(SLICE_WORK)/spare_failures

slice-spares:
	$(SPARE_CHECK) $(SPARES_DEF)

# Bad copies of the layout, each of which the check must fail with its own
# message: the group that the check names as most needed deleted, and one
# input of a free spare taken off its tie net. A copy with one spare inverter
# used on a real net must pass.
slice-spares-failures:
	rm -rf $(SPARE_FAILURES) && mkdir -p $(SPARE_FAILURES)
	$(SPARE_CHECK) $(SPARES_DEF) > $(SPARE_FAILURES)/layout.log || { tail -n 5 $(SPARE_FAILURES)/layout.log; exit 1; }
	group=$$(sed -n 's/^most needed group \([0-9]*\):.*/\1/p' $(SPARE_FAILURES)/layout.log); \
	test -n "$$group" || { echo "no group named in $(SPARE_FAILURES)/layout.log"; exit 1; }; \
	awk -v prefix=spare_$${group}_ 'FNR == NR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
			else if (inside && $$1 == "-" && index($$2, prefix) == 1) dropped++; next } \
		/^COMPONENTS / { inside = 1; $$2 = $$2 - dropped } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && index($$2, prefix) == 1 { next } \
		/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { gsub("\\( " prefix "[a-z0-9_]+ [A-Za-z0-9]+ \\)", "") } \
		{ print }' $(SPARES_DEF) $(SPARES_DEF) > $(SPARE_FAILURES)/no_group.def
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { sub(/\( spare_00_nand2_0 A \)/, "") } { print }' \
		$(SPARES_DEF) > $(SPARE_FAILURES)/open_input.def
	awk '/^NETS / { $$2 = $$2 + 1; nets = 1 } /^END NETS/ { print "    - spare_00_inv_0_y ( spare_00_inv_0 Y ) ;"; nets = 0 } \
		nets { sub(/\( spare_00_inv_0 A \)/, "") } nets && $$1 == "-" && $$2 == "scan_en" { sub(/- scan_en /, "- scan_en ( spare_00_inv_0 A ) ") } \
		{ print }' $(SPARES_DEF) > $(SPARE_FAILURES)/used.def
	@cd $(SPARE_FAILURES) && failed=0; \
	for case in "no_group:^FAIL (reach|groups):" "open_input:^FAIL input: spare_00_nand2_0/A on no net"; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		$(SPARE_CHECK) $$name.def > $$name.log; status=$$?; \
		message=$$(grep -m 1 -E "$$pattern" $$name.log); \
		if [ $$status -eq 1 ] && [ -n "$$message" ]; then echo "PASS $$name: $$message"; \
		else echo "FAIL $$name: exit $$status, $$(grep -m 1 '^FAIL' $$name.log || echo 'no failure')"; failed=1; fi; \
	done; \
	$(SPARE_CHECK) used.def > used.log; status=$$?; \
	if [ $$status -eq 0 ] && awk '$$1 == "inv" && $$3 == 1 { found = 1 } END { exit !found }' used.log; then \
		echo "PASS used: $$(grep -m 1 '^inv ' used.log | tr -s ' ')"; \
	else echo "FAIL used: exit $$status, $$(grep -m 1 '^FAIL' used.log || grep -m 1 '^inv ' used.log)"; failed=1; fi; \
	exit $$failed

slice-check:
	CHECK_DESIGN=policer_slice CHECK_GRADE=$(GRADE) CHECK_RESULTS=$(SLICE_RESULTS) \
	CHECK_CONFIG=$(SLICE_FLOW_DIR)/config.mk \
		$(PNR_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

slice-picture:
	PICTURE_DEF=$(SLICE_RESULTS)/3_place.def PICTURE_IMAGE=$(SLICE_WORK)/slice_place.png \
	PICTURE_RESOLUTION=0.2 PICTURE_LEFS="$(SLICE_MEMORY_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

top-check:
	CHECK_DESIGN=policer_top CHECK_GRADE=$(GRADE) CHECK_RESULTS=$(TOP_RESULTS) \
	CHECK_CONFIG=$(TOP_FLOW_DIR)/config.mk \
		$(PNR_EXE) -exit -no_init $(LAYOUT_ROOT)/scripts/check_floorplan.tcl

top-picture:
	PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_IMAGE=$(TOP_WORK)/top_place.png \
	PICTURE_RESOLUTION=0.2 PICTURE_LEFS="$(SLICE_RESULTS)/policer_slice.lef" FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/flow/picture.tcl

layout-check: slice-check top-check

# The top reads the slice views as they stand and never rebuilds the slice.
# Their content is an input of the top's first stage, since the slice master
# is kept in the database, and the slice GDS one of its final stage.
TOP_KEYS = $(TOP_WORK)/keys
TOP_HOOK = $(foreach hook,$(1),$(firstword $(wildcard $(TOP_FLOW_DIR)/$(hook)) $(LAYOUT_ROOT)/flow/policer_top/$(hook)))
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) $(call TOP_HOOK,config.mk floorplan.tcl pins.tcl pdn.tcl) \
	$(addprefix $(LAYOUT_ROOT)/flow/,scan_swap.tcl write_floorplan_def.tcl)

$(TOP_KEYS)/floorplan.key: FORCE
	$(call layout_stage,top,$(TOP_KEYS),floorplan,,$(TOP_FLOORPLAN_INPUTS),\
		$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc,$(LAYOUT_SETTINGS),\
		mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v \
		&& cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_FLOW) do-1_synth do-floorplan)

$(TOP_KEYS)/place.key: $(TOP_KEYS)/floorplan.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),place,floorplan,\
		$(call TOP_HOOK,post_global_place.tcl spare_cells.tcl) $(addprefix $(LAYOUT_ROOT)/flow/,scan_stitch.tcl write_place_def.tcl),\
		$(addprefix $(TOP_RESULTS)/,3_place.odb 3_place.sdc 3_place.def),,$(TOP_FLOW) do-place)

# the H-tree, the trees under its taps and the repair after them; the load
# budgets of the slice outputs also hold in global routing and the repair
$(TOP_KEYS)/cts.key: $(TOP_KEYS)/place.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),cts,place,$(call TOP_HOOK,htree.tcl post_cts.tcl clock_arrival.tcl slice_loads.tcl),\
		$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc,\
		loads $(SLICE_LOAD_BUDGETS) margin $(SLICE_LOAD_MARGIN) buffer $(SLICE_LOAD_BUFFER),$(TOP_FLOW) do-cts)

$(TOP_KEYS)/grt.key: $(TOP_KEYS)/cts.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),grt,cts,$(call TOP_HOOK,global_route.tcl post_global_route.tcl ring_hops.tcl),\
		$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc,,$(TOP_FLOW) do-grt)

# detailed route with fill cells
$(TOP_KEYS)/route.key: $(TOP_KEYS)/grt.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),route,grt,,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc,,\
		$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The timing repair of the routed top is a stage of its own, which writes the
# database of the final stage. A failed repair keeps its database under
# another name.
TOP_ECO = $(call TOP_HOOK,eco.tcl)

$(TOP_KEYS)/eco.key: $(TOP_KEYS)/route.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),eco,route,$(TOP_ECO),$(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc,,\
		rm -f $(TOP_RESULTS)/5_4_eco_failed.odb $(TOP_RESULTS)/6_1_fill.odb \
		&& { $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco \
			|| { mv $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/5_4_eco_failed.odb; exit 1; }; })

# extraction, the final database and netlist, and the GDS merged with the slice's
TOP_FINAL = $(addprefix $(TOP_RESULTS)/6_final.,odb def v spef sdc gds)

$(TOP_KEYS)/final.key: $(TOP_KEYS)/eco.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),final,eco,$(call TOP_HOOK,final_report.tcl) $(SLICE_RESULTS)/6_final.gds,$(TOP_FINAL),,\
		$(TOP_FLOW) $(FINAL_STEPS) && cp $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds)

# timing views and abstract of the routed top for the chip, made as the slice's are
TOP_VIEWS = $(TOP_RESULTS)/policer_top.lef $(addprefix $(TOP_RESULTS)/policer_top_,slow.lib typical.lib fast.lib)

$(TOP_KEYS)/views.key: $(TOP_KEYS)/final.key FORCE
	$(call layout_stage,top,$(TOP_KEYS),views,final,,$(TOP_VIEWS),abstract slow typical fast,\
		cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_views.odb \
		&& cp $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_views.spef \
		&& grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_views.sdc \
		&& $(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow \
		&& $(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typical \
		&& $(TOP_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast)

top-floorplan: $(TOP_KEYS)/floorplan.key
top-place: $(TOP_KEYS)/place.key
top-cts: $(TOP_KEYS)/cts.key
top-grt: $(TOP_KEYS)/grt.key
top-route: $(TOP_KEYS)/route.key
top-eco: $(TOP_KEYS)/eco.key
top-final: $(TOP_KEYS)/final.key
top-views: $(TOP_KEYS)/views.key

$(TOP_FINAL): $(TOP_KEYS)/final.key
	@test -f $@ || { echo "FAIL no $@"; exit 1; }
$(TOP_VIEWS): $(TOP_KEYS)/views.key
	@test -f $@ || { echo "FAIL no $@"; exit 1; }

# tap arrivals at SS and FF after the tree, after global routing and on the
# extracted final layout
TOP_REPORTS = $(TOP_WORK)/reports/asap7/policer_top/base
TAP_REPORT_RUN = $(TOP_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/tap_report.tcl

top-taps:
	$(TAP_REPORT_RUN) RUN_LOG_NAME_STEM=4_taps TAP_DB=$(TOP_RESULTS)/4_cts.odb \
		TAP_SDC=$(TOP_RESULTS)/4_cts.sdc TAP_REPORT=$(TOP_REPORTS)/4_taps.rpt
	if [ -f $(TOP_RESULTS)/5_1_grt.odb ]; then \
		$(TAP_REPORT_RUN) RUN_LOG_NAME_STEM=5_taps TAP_DB=$(TOP_RESULTS)/5_1_grt.odb \
			TAP_SDC=$(TOP_RESULTS)/5_1_grt.sdc TAP_REPORT=$(TOP_REPORTS)/5_taps.rpt; fi
	if [ -f $(TOP_RESULTS)/6_final.odb ]; then \
		$(TAP_REPORT_RUN) RUN_LOG_NAME_STEM=6_taps TAP_DB=$(TOP_RESULTS)/6_final.odb \
			TAP_SDC=$(TOP_RESULTS)/6_final.sdc TAP_REPORT=$(TOP_REPORTS)/6_taps.rpt; fi

# the H-tree and the top's trees drawn over the floorplan after global routing
top-tree-picture:
	TREE_DB=$(TOP_RESULTS)/5_1_grt.odb TREE_DEF=$(TOP_WORK)/top_tree.def \
		$(PNR_EXE) -exit -no_init $(LAYOUT_ROOT)/flow/policer_top/tree_def.tcl
	PICTURE_DEF=$(TOP_WORK)/top_tree.def PICTURE_IMAGE=$(TOP_WORK)/top_tree.png \
	PICTURE_RESOLUTION=0.2 PICTURE_LEFS="$(SLICE_RESULTS)/policer_slice.lef" FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(LAYOUT_ROOT)/flow/policer_top/tree_picture.tcl

# Pictures of the routed levels go to build/pictures. Each view is drawn over
# the whole die under full/, where the overlays are added, and the results are
# downscaled and cut to a few colours.
PICTURE_DIR_fast = $(LAYOUT_BUILD)/pictures
PICTURE_DIR_1024 = $(LAYOUT_BUILD)/pictures-1024
PICTURE_DIR = $(PICTURE_DIR_$(GRADE))
PICTURE_SCRIPT = $(LAYOUT_ROOT)/flow/layout_picture.tcl
PICTURE_OVERLAY = $(LAYOUT_ROOT)/scripts/picture_overlay.py
PICTURE_DRAW = FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PICTURE_SCRIPT)
PICTURES = $(addprefix $(PICTURE_DIR)/,slice_layout.png top_layout.png top_grid.png)
PICTURE_MAX_KB ?= 150
PYTHON ?= python3
SLICE_PICTURE_RESOLUTION ?= 0.1
TOP_PICTURE_RESOLUTION ?= 0.2
TOP_SOURCES = $(LAYOUT_ROOT)/signoff/$(TOP_SIGNOFF_NAME).sources.toml

.PHONY: pictures pictures-commit

pictures: $(PICTURES)

# the openroad log stays beside each view, and its end is shown when it fails
draw_view = $(PICTURE_DRAW) > $(@:.png=.log) 2>&1 || { tail -n 5 $(@:.png=.log); exit 1; }

$(PICTURE_DIR)/full/slice_%.png: $(SLICE_RESULTS)/6_final.def $(PICTURE_SCRIPT)
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(SLICE_MEMORY_LEFS)" PICTURE_VIEW=$* \
	PICTURE_RESOLUTION=$(SLICE_PICTURE_RESOLUTION) PICTURE_IMAGE=$@ $(draw_view)

# the slice abstract is read as it stands, since its own rule would rebuild the slice
$(PICTURE_DIR)/full/top_%.png: $(TOP_RESULTS)/6_final.def $(PICTURE_SCRIPT)
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_LEFS="$(SLICE_RESULTS)/policer_slice.lef" PICTURE_VIEW=$* \
	PICTURE_RESOLUTION=$(TOP_PICTURE_RESOLUTION) PICTURE_IMAGE=$@ $(draw_view)

# The clock wires are picked out of their views by saturation, because the die
# and core outlines drawn there as well are grey. They are widened on a black
# edge, by radii in pixels of the full view, so that they stay visible once the
# picture is downscaled: $(call clock_layer,view,edge,core,colour)
clock_mask = \( $(1) -alpha off -colorspace HSL -channel G -separate +channel \
	-threshold 25% -morphology Dilate Disk:$(2) \)
clock_layer = \( +clone -fill black -colorize 100 \) $(call clock_mask,$(1),$(2)) -composite \
	\( +clone -fill $(4) -colorize 100 \) $(call clock_mask,$(1),$(3)) -composite

# the root and the upper levels of the slice tree, drawn over its leaf nets
$(PICTURE_DIR)/full/slice_trunk.png: export PICTURE_TRUNK = ^(clk|clknet_[0-9].*)$$

$(PICTURE_DIR)/slice_layout.png: $(addprefix $(PICTURE_DIR)/full/,slice_cells.png slice_clock.png slice_trunk.png)
	convert $< -alpha off $(call clock_layer,$(word 2,$^),1.5,0.8,yellow) \
		$(call clock_layer,$(word 3,$^),3,1.5,cyan) -resize x840 +dither -colors 32 -strip $@

$(PICTURE_DIR)/full/top_keepout.png: $(PICTURE_DIR)/full/top_cells.png $(PICTURE_OVERLAY)
	$(PYTHON) $(PICTURE_OVERLAY) $< $@ --def $(TOP_RESULTS)/6_final.def --keepout

# the H-tree from the clock pin to the slice taps, drawn over the top's own trees
$(PICTURE_DIR)/full/top_trunk.png: export PICTURE_TRUNK = ^clk(_htree_|_tap|$$)

$(PICTURE_DIR)/top_layout.png: $(addprefix $(PICTURE_DIR)/full/,top_keepout.png top_clock.png top_trunk.png)
	convert $< -alpha off $(call clock_layer,$(word 2,$^),5,2.5,yellow) \
		$(call clock_layer,$(word 3,$^),7,3.5,cyan) -resize 600x +dither -colors 64 -strip $@

# the whole die beside a 100 um square at its south-west corner, in um
TOP_GRID_ZOOM ?= 24 30 124 130

$(PICTURE_DIR)/full/top_bumps.png: $(PICTURE_DIR)/full/top_grid.png $(TOP_SOURCES) $(PICTURE_OVERLAY)
	$(PYTHON) $(PICTURE_OVERLAY) $< $@ --def $(TOP_RESULTS)/6_final.def \
		--sources $(TOP_SOURCES) --zoom $(TOP_GRID_ZOOM) $(@D)/top_zoom.png

$(PICTURE_DIR)/top_grid.png: $(PICTURE_DIR)/full/top_bumps.png
	convert $< -resize x500 \( $(<D)/top_zoom.png -resize x500 -background black -splice 6x0 \) \
		+append +dither -colors 32 -strip $@

# the pictures shown in the documents, refused when one grows past the limit;
# the derivative's are named for it
PICTURE_PREFIX_fast :=
PICTURE_PREFIX_1024 := 1024_
pictures-commit: $(PICTURES)
	@large=$$(find $^ -size +$(PICTURE_MAX_KB)k); \
	if [ -n "$$large" ]; then echo "over $(PICTURE_MAX_KB) kB: $$large"; exit 1; fi
	for picture in $(notdir $^); do cp $(PICTURE_DIR)/$$picture $(LAYOUT_ROOT)/runs/$(PICTURE_PREFIX_$(GRADE))$$picture; done
