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
include flow/eco.mk
include flow/slice_eco.mk
include tests/netsim/netsim.mk
include tests/gating/gating.mk
include tests/metal/metal.mk
include tb/bench.mk

# Release 1.1 is an ECO on the frozen top. The patches in eco/ are applied to
# a copy of the locked RTL, models and testbench, which the ECO's design file
# names, and the patched top is synthesized again as the reference of its
# equivalence check.
.PHONY: eco-sources eco-synth

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_PATCHES := $(filter %_rtl.patch,$(ECO_PATCHES))
eco_rtl = $(filter $(ECO_SRC)/rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/policer_top_eco.json))

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/stamp: FORCE
	$(call stamp,rtl/*.sv models/*.sv tb/* $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/models $(ECO_SRC)/tb $@
	cp -r rtl models tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

eco-synth: build/eco/synth.v

build/eco/synth.stamp: FORCE
	$(call stamp,rtl/*.sv $(ECO_RTL_PATCHES) constraints/policer_top_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

build/eco/synth.v: build/eco/synth.stamp $(ECO_SRC)/patched
	$(call synthesize,policer_top,constraints/policer_top_func.sdc,$@,build/eco/synth,$(eco_rtl)) \
		> build/eco/synth.log 2>&1 || { tail -n 20 build/eco/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|FLOW-042' build/eco/synth.log
	@grep -E '^(cells|registers|area)' build/eco/synth/results.txt

# Release 1.3 changes the slice in metal. Its patched RTL, in the same copy, is
# synthesized again as the reference of the metal-only level's equivalence
# check.
.PHONY: slice-eco-synth

slice_eco_rtl = $(filter $(ECO_SRC)/rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/policer_slice_eco.json))

slice-eco-synth: build/slice_eco/synth.v

build/slice_eco/synth.stamp: FORCE
	$(call stamp,rtl/*.sv $(ECO_RTL_PATCHES) constraints/policer_slice_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE))

build/slice_eco/synth.v: build/slice_eco/synth.stamp $(ECO_SRC)/patched
	$(call synthesize,policer_slice,constraints/policer_slice_func.sdc,$@,build/slice_eco/synth,$(slice_eco_rtl)) \
		> build/slice_eco/synth.log 2>&1 || { tail -n 20 build/slice_eco/synth.log; exit 1; }
	@grep -h -E 'FLOW-040|FLOW-042' build/slice_eco/synth.log
	@grep -E '^(cells|registers|area)' build/slice_eco/synth/results.txt

# The patch enters the frozen top at nets found by their function: the select
# nets of every counter, the D pins of the low counter bits that take the
# clear's increment, and the D pins of four flops of the request decode. The
# map names the pin of the frozen top for every port bit of the patch.
.PHONY: eco-patch
ECO_PATCH := build/eco/patch/patch.v
ECO_MAP := build/eco/patch/map.tsv
ECO_FROZEN_NETLIST := build/policer_top/results/asap7/policer_top/base/6_final.v
ECO_LIBERTY := $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*

eco-patch: $(ECO_PATCH)

build/eco/patch/points.stamp: FORCE
	$(call stamp,$(ECO_FROZEN_NETLIST) eco/read_clear_points.py eco/netlist_functions.py,points)

build/eco/patch/patch.sv: build/eco/patch/points.stamp
	$(PYTHON) eco/read_clear_points.py $(ECO_FROZEN_NETLIST) --liberty '$(ECO_LIBERTY)' \
		--patch $@ --map $(ECO_MAP)

build/eco/patch/gates.stamp: FORCE
	$(call stamp,eco/read_clear_decode.sv $(ECO_RTL_PATCHES) tools/tools.mk,$(SYNTH_DONT_USE))

$(ECO_PATCH): build/eco/patch/patch.sv build/eco/patch/gates.stamp $(ECO_SRC)/patched
	$(call synthesize_gates,policer_top_read_clear_patch,$@,$(ECO_SRC)/rtl/policer_pkg.sv eco/read_clear_decode.sv $<) \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# a quick screen of the patch against the patched RTL synthesized again, on
# random flop states: the frozen netlist with the patch spliced in, and the
# patched layout's netlist once it exists
.PHONY: eco-compare
eco-compare: $(ECO_PATCH) build/eco/synth.v
	$(PYTHON) eco/read_clear_compare.py build/eco/synth.v $(ECO_FROZEN_NETLIST) \
		--patch $(ECO_PATCH) --map $(ECO_MAP) --liberty '$(ECO_LIBERTY)'
	$(if $(wildcard $(ECO_RESULTS)/6_final.v),$(PYTHON) eco/read_clear_compare.py build/eco/synth.v \
		$(ECO_RESULTS)/6_final.v --liberty '$(ECO_LIBERTY)')

# equivalence of the patched top's netlist, the routed ECO's by default, with
# the patched RTL
ECO_NETLIST ?= build/policer_top_eco/results/asap7/policer_top/base/6_final.v
.PHONY: eco-equiv
eco-equiv: $(ECO_SRC)/patched
	$(call prove,policer_top,$(ECO_NETLIST),build/eco/no-hints,build/eco/equiv,$(eco_rtl))

# continuous integration: sign-off of the sources of every level, then the
# slice through placement with its checks, the top placed on the slice's views
# for the floorplan check, equivalence of the placed slice and the early runs.
# The RTL and testbench of the base slice and the frozen top are locked, so
# their mutant results can move only with the draw and are left to make
# signoff. CI draws the mutants of the two patched levels, the metal-only
# slice and the ECO top.
.PHONY: ci ci-signoff ci-signoff-slice ci-signoff-slice-eco ci-signoff-top ci-signoff-eco ci-build ci-layout ci-equiv ci-early

CI_SLICE := build/policer_slice/results/asap7/policer_slice/base
CI_LIBS = $(CELL_LIBS) $(SRAM_LIBS)
CI_JOBS ?= 4

# The four parts share no files and run side by side. Each sign-off run
# writes its own log, which is printed when it ends.
ci:
	signoff lock
	@mkdir -p build/ci
	$(MAKE) eco-sources
	$(MAKE) -j $(CI_JOBS) ci-signoff-eco ci-signoff-slice-eco ci-signoff-top ci-signoff-slice ci-build

ci-signoff: ci-signoff-slice ci-signoff-slice-eco ci-signoff-top ci-signoff-eco

# $(call ci_signoff,configuration,out,groups)
ci_signoff = @mkdir -p build/ci; start=$$(date +%s); \
	signoff run signoff/$(1).toml --only $(3) --out build/ci/$(2) \
		> build/ci/$(2).log 2>&1; status=$$?; cat build/ci/$(2).log; \
	echo "ci: $(1) sign-off groups took $$(( $$(date +%s) - start )) s"; exit $$status

ci-signoff-slice:
	$(call ci_signoff,policer_slice,slice,lock$(comma)design$(comma)bench$(comma)coverage)

ci-signoff-slice-eco: eco-sources
	$(call ci_signoff,policer_slice_eco,slice-eco,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

ci-signoff-top:
	$(call ci_signoff,policer_top,top,lock$(comma)design$(comma)bench$(comma)coverage)

ci-signoff-eco: eco-sources
	$(call ci_signoff,policer_top_eco,eco,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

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
	$(MAKE) eco-synth
	signoff run signoff/policer_top_eco.toml --early build/eco/synth.v --out build/ci/eco-early

# flat timing across both levels, each slice with its own parasitics
.PHONY: flat-timing

# The top's checks take the frozen top by default, and the ECO's layout,
# sign-off run and output folder when these are set.
FLAT_TOP ?= build/policer_top/results/asap7/policer_top/base
TOP_SIGNOFF ?= build/signoff/policer_top
CHECKS_OUT ?= build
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
		$(PNR_EXE) -exit -no_init scripts/flat_timing.tcl > $(CHECKS_OUT)/flat/$(1)-$(2).log 2>&1; \
		echo $$? > $(CHECKS_OUT)/flat/$(1)-$(2).status; grep -E '^(PASS|FAIL) ' $(CHECKS_OUT)/flat/$(1)-$(2).log | sed 's/^/$(1) /'
endef

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	$(call flat_run,func,slow)
	$(call flat_run,func,fast)
	$(call flat_run,shift,slow)
	$(call flat_run,shift,fast)
	@failed=0; for run in $(FLAT_RUNS); do \
		if [ "$$(cat $(CHECKS_OUT)/flat/$$run.status)" != 0 ]; then echo "FAIL flat timing $$run"; failed=1; fi; \
	done; exit $$failed

# hand-off views of both levels as they ship: the metal-only slice of release
# 1.3 and the top as the release 1.1 ECO left it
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
	$(MAKE) eco-views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/policer_slice $(VIEWS)/policer_top $(VIEWS)/logs
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_ECO_RESULTS)/6_final.spef \
		$(VIEWS)/policer_slice/
	cp $(SLICE_ECO_RESULTS)/policer_slice.lef $(SLICE_ECO_RESULTS)/policer_slice_slow.lib \
		$(SLICE_ECO_RESULTS)/policer_slice_typical.lib $(SLICE_ECO_RESULTS)/policer_slice_fast.lib $(VIEWS)/policer_slice/
	$(call sdc_view,policer_slice,func,$(SLICE_ECO_RESULTS))
	$(call sdc_view,policer_slice,shift,$(SLICE_ECO_RESULTS))
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(VIEWS)/policer_top/
	$(call sdc_view,policer_top,func,$(ECO_RESULTS))
	$(call sdc_view,policer_top,shift,$(ECO_RESULTS))
	cp $(ECO_RESULTS)/policer_top.lef $(ECO_RESULTS)/policer_top_*.lib $(VIEWS)/policer_top/
	ls -l $(VIEWS)/*

# each slice port group against its budget: the slice's worst inside delay
# from its own layout, and the worst outside delay from the flat netlist of
# both levels, at SS
.PHONY: port-budgets

BUDGETS = $(CHECKS_OUT)/budgets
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

# The metal-only slice of release 1.3 has the base's cells in the same places,
# and the top is not laid out again for it. Its abstract must be the base's,
# and no table of its timing views may move by more than SLICE_ECO_TOLERANCE_PS.
#
# The frozen top is timed against the base slice's Liberty, so an arc that
# moves by T takes up to T from a path through a slice pin. T is half the
# smallest slack of such paths, hold at FF and setup at SS.
#
# In the flat timing of the release 1.2 run (release-1-2, make flat-timing) the
# worst hold slack at FF is +8.3 ps and the worst setup slack at SS +13.8 ps.
# Both paths lie inside a slice (u_slice1/u_queue.entries[0][30] to
# entries[1][30] for hold), but as the worst of all paths they bound every path
# through a slice pin from below. The named paths through slice pins in the
# same run keep at least +53.7 ps of hold at FF and +214.3 ps of setup at SS.
# The frozen top's own worst paths (+10.5 ps hold at FF, +76.1 ps setup at SS)
# do not reach a slice, and every port budget keeps a margin of 15.6 ps or more.
# The worst slack through a slice pin is not reported on its own, so T is half
# of the 8.3 ps bound, rounded down.
.PHONY: slice-eco-views slice-eco-views-failures

SLICE_ECO_RESULTS ?= build/policer_slice_eco/results/asap7/policer_slice/base
SLICE_ECO_TOLERANCE_PS := 4

# The metal-only change moves a few wires beside the port nets, and the
# extraction then gives a port a slightly other capacitance. A BUFx2 at SS
# slows by 3.2 ps a fF, so 0.5 fF moves a driver at the top by 1.6 ps, within
# the tables' tolerance. The slice's own minimum period is its slowest path
# between registers, which its sign-off times, so it is held to the period.
SLICE_ECO_TOLERANCE_FF := 0.5
SLICE_PERIOD_PS := 889

# $(call compare_slice_views,folder of the metal-only slice's views)
compare_slice_views = $(PYTHON) scripts/compare_views.py --tolerance-ps $(SLICE_ECO_TOLERANCE_PS) \
	--tolerance-ff $(SLICE_ECO_TOLERANCE_FF) --period-ps $(SLICE_PERIOD_PS) \
	--base-lef $(SLICE_RESULTS)/policer_slice.lef --eco-lef $(1)/policer_slice.lef \
	--base-lib slow=$(SLICE_RESULTS)/policer_slice_slow.lib --eco-lib slow=$(1)/policer_slice_slow.lib \
	--base-lib fast=$(SLICE_RESULTS)/policer_slice_fast.lib --eco-lib fast=$(1)/policer_slice_fast.lib

slice-eco-views:
	$(call compare_slice_views,$(SLICE_ECO_RESULTS))

# The check is run on copies of the base views: a plain copy, which must pass,
# then a signal pin moved by one M5 track, one clock-to-output table of the
# slow Liberty raised by twice the tolerance and a missing fast Liberty, each
# of which must fail with the given line.
SLICE_ECO_FAILURES ?= build/slice-eco-views-failures
SLICE_VIEW_CASES := same_views pin_moved arc_raised fast_missing
# M5 track pitch of the kit, in um
SLICE_PIN_PITCH := 0.048
SLICE_ECO_RAISE = $(shell awk 'BEGIN { printf "%.2f", 2 * $(SLICE_ECO_TOLERANCE_PS) }')

# $(call slice_view_case,case,verdict,expected line as an extended regular expression)
define slice_view_case
	@output=$$($(call compare_slice_views,$(SLICE_ECO_FAILURES)/$(1)) 2>&1); status=$$?; \
	line=$$(echo "$$output" | grep -m 1 -E -e '$(3)' | sed 's/^ *//'); \
	if [ $(2) = PASS ]; then expected=0; else expected=1; fi; \
	if [ $$status -eq $$expected ] && echo "$$output" | tail -n 1 | grep -q '^$(2) ' && [ -n "$$line" ]; \
		then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1): exit $$status, $${line:-no line matches '$(3)'}"; \
	if [ $$result = FAIL ]; then echo "$$output" | tail -n 5; fi; \
	echo $$result > $(SLICE_ECO_FAILURES)/$(1).result
endef

slice-eco-views-failures:
	@rm -rf $(SLICE_ECO_FAILURES) && mkdir -p $(addprefix $(SLICE_ECO_FAILURES)/,$(SLICE_VIEW_CASES))
	@for case in $(SLICE_VIEW_CASES); do cp $(SLICE_VIEWS) $(SLICE_ECO_FAILURES)/$$case/ || exit 1; done
	@awk -v pitch=$(SLICE_PIN_PITCH) '$$1 == "PIN" { pin = $$2 } $$1 == "USE" { signal = $$2 == "SIGNAL" } \
		$$1 == "END" && $$2 == pin { signal = 0 } \
		$$1 == "RECT" && signal && !moved { $$2 = sprintf("%.3f", $$2 + pitch); $$4 = sprintf("%.3f", $$4 + pitch); moved = 1 } \
		{ print }' $(SLICE_RESULTS)/policer_slice.lef > $(SLICE_ECO_FAILURES)/pin_moved/policer_slice.lef
	@awk -v raise=$(SLICE_ECO_RAISE) '/timing_type : rising_edge/ && !state { state = 1 } \
		state == 1 && /cell_rise\(/ { state = 2 } \
		state == 2 && /values\(/ { state = 3 } \
		state == 3 { rest = $$0; $$0 = ""; \
			while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
				$$0 = $$0 substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + raise); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = $$0 rest; if (rest ~ /\);/) state = 4 } \
		{ print }' $(SLICE_RESULTS)/policer_slice_slow.lib > $(SLICE_ECO_FAILURES)/arc_raised/policer_slice_slow.lib
	@rm $(SLICE_ECO_FAILURES)/fast_missing/policer_slice_fast.lib
	$(call slice_view_case,same_views,PASS,^PASS views)
	$(call slice_view_case,pin_moved,FAIL,lef pin [^ ]+: M5 RECT [0-9. ]+ only in the base)
	$(call slice_view_case,arc_raised,FAIL,slow: [^ ]+ <- clk rising_edge.* cell_rise differs by $(SLICE_ECO_RAISE) ps)
	$(call slice_view_case,fast_missing,FAIL,fast: cannot read the ECO fast Liberty [^ ]+/fast_missing/policer_slice_fast.lib)
	@passed=0; failed=0; for case in $(SLICE_VIEW_CASES); do \
		if [ "$$(cat $(SLICE_ECO_FAILURES)/$$case.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; echo "slice-eco-views-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# every level from the sources to GDS, then sign-off and the project's own checks
SIGNOFF_CHECKS := flat-timing port-budgets layout-check top-keepout top-drc-markers top-ir-trial top-strap-drop-both \
	slice-clocks slice-mix top-mix top-taps scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top gating \
	slice-spares slice-spares-failures slice-eco-spares slice-eco-views slice-eco-views-failures slice-metal-failures \
	scan-shift-slice-eco reset-sim-slice-eco metal-review

.PHONY: scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top top-keepout top-drc-markers

# The top's IR analysis loads each slice strap at its middle. The drop is
# also bounded for that load drawn anywhere between the strap's stacks, and
# spread along it, from the analysis's currents and the kit's resistances.
# STRAP_DROP_IR may add the IR folder of a run with the bumps moved by half a
# pitch, so that the worse offset bounds the grid's share.
STRAP_DROP_IR ?= $(TOP_SIGNOFF)/ir
.PHONY: top-strap-drop
top-strap-drop:
	$(PYTHON) scripts/strap_drop.py --def $(FLAT_TOP)/6_final.def --lef $(FLAT_SLICE)/policer_slice.lef \
		--ir $(STRAP_DROP_IR)

# The top's DRC counts shapes inside the kit's SRAMs nested in the slices,
# which the slice's own run takes as black boxes. These markers must all lie
# inside an SRAM of a slice.
top-drc-markers:
	$(PYTHON) scripts/check_drc_markers.py $(TOP_SIGNOFF)/drc/violations.txt \
		$(FLAT_TOP)/6_final.def $(FLAT_SLICE)/6_final.def M4.W.3,M4.S.2

# cell mix of the top's own cells: SLVT share and hold buffers
.PHONY: top-mix
top-mix:
	MIX_DESIGN=policer_top MIX_NETLIST=$(FLAT_TOP)/6_final.v MIX_BLOCK_LIBS=$(FLAT_SLICE)/policer_slice_slow.lib \
	FLOW_HOME=$(FLOW_HOME) $(STA_EXE) -exit -no_init scripts/cell_mix.tcl > $(CHECKS_OUT)/top-mix.log 2>&1; \
		status=$$?; grep -E '^(cells|slvt|hold|FAIL)' $(CHECKS_OUT)/top-mix.log; exit $$status

# the bound with the bumps at both offsets, after the trial
.PHONY: top-strap-drop-both
top-strap-drop-both:
	$(MAKE) top-strap-drop STRAP_DROP_IR="$(TOP_SIGNOFF)/ir build/signoff/policer_top_half_pitch/ir"

# the die's bump array for the top's IR analysis, written into the committed
# signoff/policer_top.sources.toml; POWER_SOURCES_ARGS=--half-pitch and
# another POWER_SOURCES write the array moved by half a pitch for a trial
POWER_SOURCES ?= signoff/policer_top.sources.toml
.PHONY: power-sources
power-sources:
	$(PYTHON) scripts/power_sources.py $(FLAT_TOP)/6_final.def $(POWER_SOURCES_ARGS) -o $(POWER_SOURCES)

# The top's IR check with the bump array moved by half a pitch in x and y, so
# that each slice's load line lies halfway between two rows of bumps. The trial
# configuration is the committed one with the moved array in place of the
# committed sources.
.PHONY: top-ir-trial
IR_TRIAL := build/ir-trial
top-ir-trial:
	@mkdir -p $(IR_TRIAL)
	$(MAKE) power-sources POWER_SOURCES_ARGS=--half-pitch POWER_SOURCES=$(IR_TRIAL)/sources.toml
	sed -e 's|"signoff/policer_top.sources.toml"|"$(IR_TRIAL)/sources.toml"|' signoff/policer_top.toml \
		> $(IR_TRIAL)/policer_top.toml
	grep -q '"$(IR_TRIAL)/sources.toml"' $(IR_TRIAL)/policer_top.toml
	signoff run $(IR_TRIAL)/policer_top.toml --only ir --out build/signoff/policer_top_half_pitch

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

# the metal-only slice's chains hold the used spare flops where the base's held them
SLICE_ECO_NETSIM = LEVEL=policer_slice NETSIM_STAGE=6_final NETSIM_ROOT=build/slice_eco/netsim \
	NETSIM_RESULTS_policer_slice=$(SLICE_ECO_RESULTS)
.PHONY: scan-shift-slice-eco reset-sim-slice-eco slice-eco-spares
scan-shift-slice-eco:
	$(MAKE) scan-shift $(SLICE_ECO_NETSIM)
reset-sim-slice-eco:
	$(MAKE) reset-sim $(SLICE_ECO_NETSIM)
slice-eco-spares:
	$(MAKE) slice-spares SPARES_DEF=$(SLICE_ECO_RESULTS)/6_final.def

# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the figures of the run
SIGNOFF_FLAGS ?=

# make runs a recipe line that names $(MAKE) even under -n, and this recipe
# would then run every step for real, so a dry run only lists the steps.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ifneq ($(DRY_RUN),)
signoff: synth slice-eco-synth
	@echo "make signoff runs, in this order:"
	@echo "  make views (every level from the sources to GDS, the ECO and the hand-off views)"
	@echo "  signoff run signoff/policer_slice.toml $(SIGNOFF_FLAGS)"
	@echo "  signoff run signoff/policer_slice_eco.toml $(SIGNOFF_FLAGS)"
	@echo "  signoff run signoff/policer_top.toml $(SIGNOFF_FLAGS)"
	@echo "  signoff run signoff/policer_top_eco.toml $(SIGNOFF_FLAGS)"
	@echo "  make $(SIGNOFF_CHECKS)"
	@echo "  make $(ECO_SIGNOFF_CHECKS) on the ECO"
else
signoff: synth slice-eco-synth
	$(MAKE) views
	@failed=; \
	signoff run signoff/policer_slice.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_slice"; \
	signoff run signoff/policer_slice_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_slice_eco"; \
	signoff run signoff/policer_top.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_top"; \
	signoff run signoff/policer_top_eco.toml $(SIGNOFF_FLAGS) || failed="$$failed policer_top_eco"; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	for check in $(ECO_SIGNOFF_CHECKS); do $(MAKE) $$check $(ECO_CHECK_VARS) || failed="$$failed eco:$$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; echo "all sign-off steps passed"
endif

# The ECO's checks are the same scripts on its layout, its sign-off run and an
# output folder of its own. Its floorplan and placement are the frozen top's,
# to which the sign-off run's frozen check holds it.
ECO_CHECK_VARS = FLAT_TOP=$(ECO_RESULTS) FLAT_SLICE=$(SLICE_ECO_RESULTS) TOP_SIGNOFF=build/signoff/policer_top_eco \
	CHECKS_OUT=build/eco/checks
ECO_SIGNOFF_CHECKS := flat-timing port-budgets top-keepout top-drc-markers top-strap-drop top-mix \
	eco-taps eco-scan-shift eco-reset-sim eco-compare eco-check-failures

.PHONY: eco eco-views eco-taps eco-scan-shift eco-reset-sim

# the patch, then the ECO stage and the final stage on the frozen top
eco: top-final eco-synth slice-metal-abstract
	$(MAKE) eco-patch
	$(MAKE) top-eco-final

eco-views: eco
	$(MAKE) $(ECO_RESULTS)/policer_top.lef

$(ECO_RESULTS)/policer_top.lef: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_views.odb
	cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(ECO_RESULTS)/6_views.sdc
	$(ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow
	$(ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typical
	$(ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast

# the H-tree of the ECO is the frozen top's, so only its final layout is read
eco-taps:
	@mkdir -p build/eco/checks
	$(ECO_FLOW) run RUN_SCRIPT=$(LAYOUT_ROOT)/scripts/tap_report.tcl RUN_LOG_NAME_STEM=6_taps \
		TAP_DB=$(ECO_RESULTS)/6_final.odb TAP_SDC=$(ECO_RESULTS)/6_final.sdc \
		TAP_REPORT=$(abspath build/eco/checks/6_taps.rpt)

# the patch adds no flop, so the chains are the frozen top's
ECO_NETSIM = LEVEL=policer_top NETSIM_STAGE=6_final NETSIM_ROOT=build/eco/netsim \
	NETSIM_RESULTS_policer_top=$(ECO_RESULTS) NETSIM_TOP_CHAINS=$(TOP_RESULTS)/scan_chains.tsv \
	NETSIM_RESULTS_policer_slice=$(SLICE_ECO_RESULTS)
eco-scan-shift:
	$(MAKE) scan-shift $(ECO_NETSIM)
eco-reset-sim:
	$(MAKE) reset-sim $(ECO_NETSIM)
