.DEFAULT_GOAL := synth

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

include tools/tools.mk

LEVELS := policer_slice policer_top
SIZES := 256 512 1024

# The platform's list, DFFHQx4, which has no scan twin, and the full adder
# cell, whose slow carry output lost timing after placement on ASAP7 blocks of
# this size. Synthesis builds adders from gates at 0.2% more area.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* FAx1_ASAP7*

# RTL of a level, from its design file; the SRAM models are for simulation only
rtl_of = $(filter rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# A stage's stamp holds the sha256 of its inputs and of its settings, and is
# rewritten only when they change, so the stage reruns on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
.SECONDARY:
FORCE:

# synthesis
.PHONY: synth synth-slice synth-top

synth: synth-slice synth-top
synth-slice: build/policer_slice/synth.v
synth-top: build/policer_top/synth.v

build/%/synth.stamp: FORCE
	$(call stamp,$(call rtl_of,$*) constraints/$*_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

build/%/synth.v: build/%/synth.stamp
	$(call synthesize,$*,constraints/$*_func.sdc,$@,build/$*/synth,$(call rtl_of,$*)) \
		> build/$*/synth.log 2>&1 || { tail -n 20 build/$*/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|FLOW-042' build/$*/synth.log
	@grep -E '^(cells|registers|area)' build/$*/synth/results.txt

# cell counts over the accepted range of children per slice
.PHONY: sizes

size_builds := $(foreach children,$(SIZES),$(foreach level,$(LEVELS),build/sizes/$(children)/$(level)/synth.v))

sizes: $(size_builds)
	@printf '%-9s %-14s %8s %10s %11s\n' children level cells registers area_um2
	@for build in $(size_builds); do \
		children=$$(echo $$build | cut -d/ -f3); level=$$(echo $$build | cut -d/ -f4); \
		results=$$(dirname $$build)/synth/results.txt; \
		printf '%-9s %-14s %8s %10s %11s\n' $$children $$level \
			$$(awk '$$1 == "cells" || $$1 == "registers" || $$1 == "area" { print $$2 }' $$results); \
	done

build/sizes/%/synth.stamp: FORCE
	$(call stamp,rtl/*.sv constraints/$(notdir $*)_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE) $*)

# The copy of the RTL differs from the source in CHILDREN alone.
build/sizes/%/synth.v: build/sizes/%/synth.stamp
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp rtl/*.sv $(@D)/rtl/
	sed -i -e 's/\(localparam int CHILDREN = \)[0-9]*;/\1$(firstword $(subst /, ,$*));/' $(@D)/rtl/policer_pkg.sv
	grep -q 'localparam int CHILDREN = $(firstword $(subst /, ,$*));' $(@D)/rtl/policer_pkg.sv
	$(call synthesize,$(notdir $*),constraints/$(notdir $*)_func.sdc,$@,$(@D)/synth,$(patsubst rtl/%,$(@D)/rtl/%,$(call rtl_of,$(notdir $*)))) \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# equivalence of a netlist with the RTL, the slice's synthesized netlist by default
.PHONY: equiv

LEVEL ?= policer_slice
NETLIST ?= build/$(LEVEL)/synth.v

build/$(LEVEL)/equiv/stamp: FORCE
	$(call stamp,$(NETLIST) $(call rtl_of,$(LEVEL)) tools/equiv.yaml.in tools/tools.mk,$(NETLIST))

build/$(LEVEL)/equiv/report.json: build/$(LEVEL)/equiv/stamp $(NETLIST)
	$(call prove,$(LEVEL),$(NETLIST),build/$(LEVEL)/synth/stages,build/$(LEVEL)/equiv/run,$(call rtl_of,$(LEVEL)))
	cp build/$(LEVEL)/equiv/run/report.json $@

equiv: build/$(LEVEL)/equiv/report.json

# sign-off
.PHONY: check-ci early

check-ci:
	signoff lock
	signoff run signoff/policer_slice.toml --only lock,design,bench
	signoff run signoff/policer_top.toml --only lock,design,bench

SLICE_EARLY ?= build/policer_slice/synth.v
TOP_EARLY ?= build/policer_top/synth.v

early: $(SLICE_EARLY) $(TOP_EARLY)
	signoff run signoff/policer_slice.toml --early $(SLICE_EARLY)
	signoff run signoff/policer_top.toml --early $(TOP_EARLY)

# the Murphi models and the layout
-include model/model.mk
include flow/flow.mk
include tests/netsim/netsim.mk
include tb/bench.mk

# continuous integration: sign-off of the sources, then the slice through
# placement with its checks, the top placed on the slice's views for the
# floorplan check, equivalence of the placed slice and the early runs
.PHONY: ci ci-signoff ci-signoff-slice ci-signoff-top ci-build ci-layout ci-equiv ci-early

CI_SLICE := build/policer_slice/results/asap7/policer_slice/base
CI_LIBS = $(CELL_LIBS) $(SRAM_LIBS)
CI_JOBS ?= 4

# The three parts share no files and run side by side. Each sign-off run
# writes its own log, which is printed when it ends.
ci:
	signoff lock
	@mkdir -p build/ci
	$(MAKE) -j $(CI_JOBS) ci-signoff-top ci-signoff-slice ci-build

ci-signoff: ci-signoff-slice ci-signoff-top

ci_signoff = @mkdir -p build/ci; start=$$(date +%s); \
	signoff run signoff/$(1).toml --only lock,design,bench,mutants,coverage --out build/ci/$(2) \
		> build/ci/$(2).log 2>&1; status=$$?; cat build/ci/$(2).log; \
	echo "ci: $(1) sign-off groups took $$(( $$(date +%s) - start )) s"; exit $$status

ci-signoff-slice:
	$(call ci_signoff,policer_slice,slice)

ci-signoff-top:
	$(call ci_signoff,policer_top,top)

ci-build: ci-layout ci-equiv ci-early

ci-layout: synth
	@mkdir -p build/ci
	$(MAKE) slice-place
	CHECK_RESULTS=$(CI_SLICE) CHECK_LIBS='$(CI_LIBS)' \
		$(PNR_EXE) -exit -no_init scripts/check_placed.tcl > build/ci/check_placed.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|checks' build/ci/check_placed.log; \
		if grep -E 'STA-0366|STA-0471|STA-0391|not found' build/ci/check_placed.log; then exit 1; fi; exit $$status
	$(MAKE) slice-check
	$(MAKE) slice-views
	$(MAKE) top-place
	$(MAKE) top-check

ci-equiv: ci-layout
	NETLIST_DB=$(CI_SLICE)/3_place.odb NETLIST_OUT=build/ci/slice_placed.v \
		$(PNR_EXE) -exit -no_init scripts/write_netlist.tcl > build/ci/write_netlist.log 2>&1
	$(MAKE) equiv LEVEL=policer_slice NETLIST=build/ci/slice_placed.v

ci-early: ci-layout
	signoff run signoff/policer_slice.toml --early $(CI_SLICE)/3_place.def --out build/ci/slice-early
	signoff run signoff/policer_top.toml --early build/policer_top/synth.v --out build/ci/top-early

# flat timing across both levels, each slice with its own parasitics
.PHONY: flat-timing

FLAT_TOP := build/policer_top/results/asap7/policer_top/base
FLAT_SLICE := build/policer_slice/results/asap7/policer_slice/base
FLAT_LIBS_slow = $(CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SRAM_LIBS)
FLAT_CHECKS_slow := setup hold
FLAT_CHECKS_fast := hold
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

# $(call flat_run,mode,corner)
define flat_run
	@FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_CHECKS='$(FLAT_CHECKS_$(2))' \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/6_final.spef \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	FLAT_SDC=constraints/policer_top_$(1).sdc FLAT_MAX_INSERTION=600 FLAT_MAX_SKEW=100 \
		$(PNR_EXE) -exit -no_init scripts/flat_timing.tcl > build/flat/$(1)-$(2).log 2>&1; \
		echo $$? > build/flat/$(1)-$(2).status; grep -E '^(PASS|FAIL) ' build/flat/$(1)-$(2).log | sed 's/^/$(1) /'
endef

flat-timing:
	@mkdir -p build/flat
	$(call flat_run,func,slow)
	$(call flat_run,func,fast)
	$(call flat_run,shift,slow)
	$(call flat_run,shift,fast)
	@failed=0; for run in $(FLAT_RUNS); do \
		if [ "$$(cat build/flat/$$run.status)" != 0 ]; then echo "FAIL flat timing $$run"; failed=1; fi; \
	done; exit $$failed

# hand-off views of both levels
.PHONY: views signoff

VIEWS := build/views
VIEW_LIBS_policer_slice = $(CELL_LIBS) $(SRAM_LIBS)
VIEW_LIBS_policer_top = $(CELL_LIBS) $(SRAM_LIBS) $(FLAT_SLICE)/policer_slice_slow.lib

# a mode's constraints written out by the timer on the routed level, with the
# port delays resolved and nothing sourced: $(call sdc_view,level,mode,results)
define sdc_view
	@VIEW_DESIGN=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))' VIEW_NETLIST=$(3)/6_final.v VIEW_SPEF=$(3)/6_final.spef \
	VIEW_SDC=constraints/$(1)_$(2).sdc VIEW_OUT=$(VIEWS)/$(1)/$(1)_$(2).sdc \
		$(PNR_EXE) -exit -no_init scripts/write_sdc_view.tcl > $(VIEWS)/logs/$(1)_$(2)_sdc.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $(VIEWS)/logs/$(1)_$(2)_sdc.log; exit $$status
endef

views: slice-views top-views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/policer_slice $(VIEWS)/policer_top $(VIEWS)/logs
	cp $(FLAT_SLICE)/6_final.gds $(FLAT_SLICE)/6_final.v $(FLAT_SLICE)/6_final.spef $(VIEWS)/policer_slice/
	cp $(FLAT_SLICE)/policer_slice.lef $(FLAT_SLICE)/policer_slice_slow.lib $(FLAT_SLICE)/policer_slice_typical.lib \
		$(FLAT_SLICE)/policer_slice_fast.lib $(VIEWS)/policer_slice/
	$(call sdc_view,policer_slice,func,$(FLAT_SLICE))
	$(call sdc_view,policer_slice,shift,$(FLAT_SLICE))
	cp $(FLAT_TOP)/6_final.gds $(FLAT_TOP)/6_final.v $(FLAT_TOP)/6_final.spef $(VIEWS)/policer_top/
	$(call sdc_view,policer_top,func,$(FLAT_TOP))
	$(call sdc_view,policer_top,shift,$(FLAT_TOP))
	$(if $(wildcard $(FLAT_TOP)/policer_top.lef),cp $(FLAT_TOP)/policer_top.lef $(FLAT_TOP)/policer_top_*.lib $(VIEWS)/policer_top/)
	ls -l $(VIEWS)/*

# each slice port group against its budget: the slice's worst inside delay
# from its own layout, and the worst outside delay from the flat netlist of
# both levels, at SS
.PHONY: port-budgets

BUDGETS := build/budgets
BUDGET_RUNS := inside-func inside-shift outside-func outside-shift

# $(call budget_run,side,mode,constraints)
define budget_run
	@BUDGET_SIDE=$(1) BUDGET_MODE=$(2) BUDGET_LIBS='$(FLAT_LIBS_slow)' BUDGET_SDC=$(3) \
	BUDGET_SLICE_NETLIST=$(FLAT_SLICE)/6_final.v BUDGET_SLICE_SPEF=$(FLAT_SLICE)/6_final.spef \
	BUDGET_TOP_NETLIST=$(FLAT_TOP)/6_final.v BUDGET_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
		$(PNR_EXE) -exit -no_init scripts/port_budgets.tcl > $(BUDGETS)/$(1)-$(2).log 2>&1; \
		echo $$? > $(BUDGETS)/$(1)-$(2).status; grep -E '^(PASS|FAIL) ' $(BUDGETS)/$(1)-$(2).log
endef

port-budgets:
	@rm -rf $(BUDGETS) && mkdir -p $(BUDGETS)
	$(call budget_run,inside,func,constraints/policer_slice_func.sdc)
	$(call budget_run,inside,shift,constraints/policer_slice_shift.sdc)
	$(call budget_run,outside,func,constraints/policer_top_func.sdc)
	$(call budget_run,outside,shift,constraints/policer_top_shift.sdc)
	@failed=0; for run in $(BUDGET_RUNS); do \
		if [ "$$(cat $(BUDGETS)/$$run.status)" != 0 ]; then echo "FAIL port budgets $$run"; failed=1; fi; \
	done; exit $$failed

# every level from the sources to GDS, then sign-off and the project's own checks
SIGNOFF_CHECKS := flat-timing port-budgets layout-check top-keepout top-drc-markers top-strap-drop slice-clocks \
	slice-mix top-mix top-taps scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top

.PHONY: scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top top-keepout top-drc-markers

# The top's IR analysis loads each slice strap at its middle. The drop is
# also bounded for that load drawn anywhere between the strap's stacks, and
# spread along it, from the analysis's currents and the kit's resistances.
# STRAP_DROP_IR may add the IR folder of a run with the bumps moved by half a
# pitch, so that the worse offset bounds the grid's share.
STRAP_DROP_IR ?= build/signoff/policer_top/ir
.PHONY: top-strap-drop
top-strap-drop:
	$(PYTHON) scripts/strap_drop.py --def $(FLAT_TOP)/6_final.def --lef $(FLAT_SLICE)/policer_slice.lef \
		--ir $(STRAP_DROP_IR)

# The top's DRC counts shapes inside the kit's SRAMs nested in the slices,
# which the slice's own run takes as black boxes. These markers must all lie
# inside an SRAM of a slice.
top-drc-markers:
	$(PYTHON) scripts/check_drc_markers.py build/signoff/policer_top/drc/violations.txt \
		$(FLAT_TOP)/6_final.def $(FLAT_SLICE)/6_final.def M4.W.3,M4.S.2

# cell mix of the top's own cells: SLVT share and hold buffers
.PHONY: top-mix
top-mix:
	MIX_DESIGN=policer_top MIX_NETLIST=$(FLAT_TOP)/6_final.v MIX_BLOCK_LIBS=$(FLAT_SLICE)/policer_slice_slow.lib \
	FLOW_HOME=$(FLOW_HOME) $(STA_EXE) -exit -no_init scripts/cell_mix.tcl > build/policer_top/mix.log 2>&1; \
		status=$$?; grep -E '^(cells|slvt|hold|FAIL)' build/policer_top/mix.log; exit $$status

# the die's bump array for the top's IR analysis, written into the committed
# signoff/policer_top.sources.toml; POWER_SOURCES_ARGS=--half-pitch and
# another POWER_SOURCES write the array moved by half a pitch for a trial
POWER_SOURCES ?= signoff/policer_top.sources.toml
.PHONY: power-sources
power-sources:
	$(PYTHON) scripts/power_sources.py $(FLAT_TOP)/6_final.def $(POWER_SOURCES_ARGS) -o $(POWER_SOURCES)

# the keep-out of the routed top: no cell and no signal wire on M1 to M7
top-keepout:
	$(PYTHON) scripts/check_keepout.py $(FLAT_TOP)/6_final.def

scan-shift-slice:
	$(MAKE) scan-shift LEVEL=policer_slice NETSIM_STAGE=6_final
scan-shift-top:
	$(MAKE) scan-shift LEVEL=policer_top NETSIM_STAGE=6_final
reset-sim-slice:
	$(MAKE) reset-sim LEVEL=policer_slice NETSIM_STAGE=6_final
reset-sim-top:
	$(MAKE) reset-sim LEVEL=policer_top NETSIM_STAGE=6_final

# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the figures of the run
SIGNOFF_FLAGS ?=

signoff: synth
	$(MAKE) views
	@failed=; \
	signoff run signoff/policer_slice.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_slice"; \
	signoff run signoff/policer_top.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_top"; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; echo "all sign-off steps passed"
