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
# the module and the macros that the design file of a level names
top_of = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(1).json)
defines_of = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' designs/$(1).json)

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
.PHONY: synth synth-slice synth-top synth-1024

synth: synth-slice synth-top
synth-slice: build/policer_slice/synth.v
synth-top: build/policer_top/synth.v
synth-1024: build/policer_slice_1024/synth.v build/policer_top_1024/synth.v

build/%/synth.stamp: FORCE
	$(call stamp,$(call rtl_of,$*) constraints/$*_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_DONT_USE) $(call defines_of,$*))

build/%/synth.v: build/%/synth.stamp
	$(call synthesize,$(call top_of,$*),constraints/$*_func.sdc,$@,build/$*/synth,$(call rtl_of,$*),$(call defines_of,$*)) \
		> build/$*/synth.log 2>&1 || { tail -n 20 build/$*/synth.log; exit 1; }
	@grep -h -E '$(SYNTH_SUMMARY_PATTERN)' build/$*/synth.log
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

# the RTL built with another number of children, by its macro alone
build/sizes/%/synth.v: build/sizes/%/synth.stamp
	$(call synthesize,$(notdir $*),constraints/$(notdir $*)_func.sdc,$@,$(@D)/synth,$(call rtl_of,$(notdir $*)),POLICER_CHILDREN=$(firstword $(subst /, ,$*))) \
		> $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# equivalence of a netlist with the RTL, the slice's synthesized netlist by default
.PHONY: equiv

LEVEL ?= policer_slice
NETLIST ?= build/$(LEVEL)/synth.v
# the proof's folder, which another netlist of the same level can keep apart
EQUIV_OUT ?= build/$(LEVEL)/equiv

$(EQUIV_OUT)/stamp: FORCE
	$(call stamp,$(NETLIST) $(call rtl_of,$(LEVEL)) tools/equiv.yaml.in tools/tools.mk,$(NETLIST) $(call defines_of,$(LEVEL)))

$(EQUIV_OUT)/report.json: $(EQUIV_OUT)/stamp $(NETLIST)
	$(call prove,$(call top_of,$(LEVEL)),$(NETLIST),build/$(LEVEL)/synth/stages,$(EQUIV_OUT)/run,$(call rtl_of,$(LEVEL)),$(call defines_of,$(LEVEL)))
	cp $(EQUIV_OUT)/run/report.json $@

equiv: $(EQUIV_OUT)/report.json

# sign-off
.PHONY: check-ci early

check-ci:
	signoff lock
	signoff run signoff/policer_slice_fast.toml --only lock,design,bench
	signoff run signoff/policer_top_fast.toml --only lock,design,bench

SLICE_EARLY ?= build/policer_slice/synth.v
TOP_EARLY ?= build/policer_top/synth.v

early: $(SLICE_EARLY) $(TOP_EARLY)
	signoff run signoff/policer_slice_fast.toml --early $(SLICE_EARLY)
	signoff run signoff/policer_top_fast.toml --early $(TOP_EARLY)

# the Murphi models and the layout
-include model/model.mk
include flow/flow.mk
include flow/policer_top/loads.mk
include flow/policer_top/spares.mk
include flow/slice_eco.mk
include tests/netsim/netsim.mk
include tests/gating/gating.mk
include tests/lockstep/lockstep.mk
include tests/rates/rates.mk
include tests/lockstep/lockstep_1024.mk
include tests/rates/rates_1024.mk
include tb/bench.mk

# continuous integration: the sign-off groups of all four levels that need no
# layout, with the mutants of the RTL, then each grade's slice through
# placement with its checks, its top placed for the floorplan check,
# equivalence of the placed slice and the early runs, and beside them the
# lockstep simulations and the rates testbenches
.PHONY: ci ci-signoff-slice ci-signoff-top ci-build ci-layout ci-equiv ci-early ci-tests
.PHONY: ci-signoff-slice-1024 ci-signoff-top-1024 ci-build-1024 ci-layout-1024 ci-equiv-1024 ci-early-1024

CI_SLICE := build/policer_slice/results/asap7/policer_slice/base
CI_SLICE_1024 := build/policer_slice_1024/results/asap7/policer_slice/base
CI_LIBS = $(CELL_LIBS) $(SRAM_LIBS)
CI_JOBS ?= 7

# The parts share no files and run side by side. Each sign-off run writes its
# own log, which is printed when it ends.
ci:
	signoff lock
	@mkdir -p build/ci
	$(MAKE) -j $(CI_JOBS) ci-signoff-top ci-signoff-slice ci-signoff-top-1024 ci-signoff-slice-1024 \
		ci-build ci-build-1024 ci-tests

# the lockstep simulations against release 1.3 and, at 1,024 children,
# against release 1.4, the unit proofs and the rates testbenches of both
# grades, each with its bad inputs
ci-tests:
	$(MAKE) lockstep lockstep-failures lockstep-equiv rates rates-failures
	$(MAKE) lockstep-1024 lockstep-1024-failures rates-1024 rates-1024-failures

# $(call ci_signoff,configuration,out,groups)
ci_signoff = @mkdir -p build/ci; start=$$(date +%s); \
	signoff run signoff/$(1).toml --only $(3) --out build/ci/$(2) \
		> build/ci/$(2).log 2>&1; status=$$?; cat build/ci/$(2).log; \
	echo "ci: $(1) sign-off groups took $$(( $$(date +%s) - start )) s"; exit $$status

ci-signoff-slice:
	$(call ci_signoff,policer_slice_fast,slice,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

ci-signoff-top:
	$(call ci_signoff,policer_top_fast,top,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

ci-signoff-slice-1024:
	$(call ci_signoff,policer_slice_1024,slice-1024,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

ci-signoff-top-1024:
	$(call ci_signoff,policer_top_1024,top-1024,lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage)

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
	signoff run signoff/policer_slice_fast.toml --early $(CI_SLICE)/3_place.def --out build/ci/slice-early
	signoff run signoff/policer_top_fast.toml --early build/policer_top/synth.v --out build/ci/top-early

# The derivative's top is placed on views of the placed derivative slice, in
# folders of CI's own, since routing that slice as well would double the run.
CI_EARLY_SLICE_WORK := $(abspath build/ci/policer_slice_1024-early)
CI_TOP_1024_WORK := $(abspath build/ci/policer_top_1024)
CI_TOP_1024 := $(CI_TOP_1024_WORK)/results/asap7/policer_top/base

ci-build-1024: ci-layout-1024 ci-equiv-1024 ci-early-1024

ci-layout-1024: synth-1024
	@mkdir -p build/ci
	$(MAKE) GRADE=1024 slice-place
	CHECK_RESULTS=$(CI_SLICE_1024) CHECK_LIBS='$(CI_LIBS)' \
		$(PNR_EXE) -exit -no_init scripts/check_placed.tcl > build/ci/check_placed_1024.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)|checks' build/ci/check_placed_1024.log; \
		if grep -E 'STA-0366|STA-0471|STA-0391|not found' build/ci/check_placed_1024.log; then exit 1; fi; exit $$status
	$(MAKE) GRADE=1024 slice-check
	$(MAKE) GRADE=1024 slice-early-views EARLY_SLICE_WORK=$(CI_EARLY_SLICE_WORK)
	$(MAKE) GRADE=1024 top-place SLICE_WORK=$(CI_EARLY_SLICE_WORK) TOP_WORK=$(CI_TOP_1024_WORK)
	$(MAKE) GRADE=1024 top-check SLICE_WORK=$(CI_EARLY_SLICE_WORK) TOP_WORK=$(CI_TOP_1024_WORK)

ci-equiv-1024: ci-layout-1024
	NETLIST_DB=$(CI_SLICE_1024)/3_place.odb NETLIST_OUT=build/ci/slice_1024_placed.v \
		$(PNR_EXE) -exit -no_init scripts/write_netlist.tcl > build/ci/write_netlist_1024.log 2>&1
	$(MAKE) equiv LEVEL=policer_slice_1024 NETLIST=build/ci/slice_1024_placed.v

# the top placed by CI, with the views of the placed slice that it was placed on
ci-early-1024: ci-layout-1024
	signoff run signoff/policer_slice_1024.toml --early $(CI_SLICE_1024)/3_place.def --out build/ci/slice-1024-early
	signoff run signoff/policer_top_1024.toml --early $(CI_TOP_1024)/3_place.def \
		-D slice=$(CI_EARLY_SLICE_WORK)/results/asap7/policer_slice/base --out build/ci/top-1024-early

# flat timing across both levels, each slice with its own parasitics
.PHONY: flat-timing

# The top's checks take the top's layout, sign-off run and output folder, which
# other values can name.
FLAT_TOP ?= $(TOP_RESULTS)
TOP_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF_NAME)
CHECKS_OUT_fast := build
CHECKS_OUT_1024 := build/checks-1024
CHECKS_OUT ?= $(CHECKS_OUT_$(GRADE))
FLAT_SLICE := $(SLICE_RESULTS)
FLAT_LIBS_slow = $(CELL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(SRAM_LIBS)
FLAT_CHECKS_slow := setup hold
FLAT_CHECKS_fast := hold
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
# SRAMs of a slice and of the die
SLICE_SRAMS_fast := 12
SLICE_SRAMS_1024 := 22
FLAT_SRAMS_fast := 96
FLAT_SRAMS_1024 := 176

# $(call flat_run,mode,corner)
define flat_run
	@FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_CHECKS='$(FLAT_CHECKS_$(2))' \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/6_final.spef \
	FLAT_TOP_NETLIST=$(FLAT_TOP)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	FLAT_SDC=constraints/$(TOP_LEVEL)_$(1).sdc FLAT_MAX_INSERTION=600 FLAT_MAX_SKEW=100 FLAT_SRAMS=$(FLAT_SRAMS_$(GRADE)) \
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

# hand-off views of both levels
.PHONY: views signoff

VIEWS_fast := build/views
VIEWS_1024 := build/views-1024
VIEWS := $(VIEWS_$(GRADE))
VIEW_LIBS_policer_slice = $(CELL_LIBS) $(SRAM_LIBS)
VIEW_LIBS_policer_top = $(CELL_LIBS) $(SRAM_LIBS) $(FLAT_SLICE)/policer_slice_slow.lib
VIEW_LEVEL_policer_slice = $(SLICE_LEVEL)
VIEW_LEVEL_policer_top = $(TOP_LEVEL)

# a mode's constraints written out by the timer on the routed level, with the
# port delays resolved and nothing sourced: $(call sdc_view,module,mode,results)
define sdc_view
	@VIEW_DESIGN=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))' VIEW_NETLIST=$(3)/6_final.v VIEW_SPEF=$(3)/6_final.spef \
	VIEW_SDC=constraints/$(VIEW_LEVEL_$(1))_$(2).sdc VIEW_OUT=$(VIEWS)/$(1)/$(1)_$(2).sdc \
		$(PNR_EXE) -exit -no_init scripts/write_sdc_view.tcl > $(VIEWS)/logs/$(1)_$(2)_sdc.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL) ' $(VIEWS)/logs/$(1)_$(2)_sdc.log; exit $$status
endef

views: slice-views top-views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/policer_slice $(VIEWS)/policer_top $(VIEWS)/logs
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.spef $(VIEWS)/policer_slice/
	cp $(SLICE_RESULTS)/policer_slice.lef $(SLICE_RESULTS)/policer_slice_slow.lib \
		$(SLICE_RESULTS)/policer_slice_typical.lib $(SLICE_RESULTS)/policer_slice_fast.lib $(VIEWS)/policer_slice/
	$(call sdc_view,policer_slice,func,$(SLICE_RESULTS))
	$(call sdc_view,policer_slice,shift,$(SLICE_RESULTS))
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(VIEWS)/policer_top/
	$(call sdc_view,policer_top,func,$(TOP_RESULTS))
	$(call sdc_view,policer_top,shift,$(TOP_RESULTS))
	cp $(TOP_RESULTS)/policer_top.lef $(TOP_RESULTS)/policer_top_*.lib $(VIEWS)/policer_top/
	ls -l $(VIEWS)/*

# each slice port group against its budget: the slice's worst inside delay
# from its own layout, and the worst outside delay from the flat netlist of
# both levels, at SS
.PHONY: port-budgets

BUDGETS = $(CHECKS_OUT)/budgets
BUDGET_RUNS := inside-func inside-shift outside-func outside-shift
# the ring's shares of the period outside the slice: 440 and 520 of 800 ps,
# 509 and 580 of 889 ps
BUDGET_RING_fast := BUDGET_RING_IN_PCT=55 BUDGET_RING_OUT_PCT=65
BUDGET_RING_1024 := BUDGET_RING_IN_PCT=57.26 BUDGET_RING_OUT_PCT=65.24

# $(call budget_run,side,mode,constraints)
define budget_run
	@BUDGET_SIDE=$(1) BUDGET_MODE=$(2) BUDGET_LIBS='$(FLAT_LIBS_slow)' BUDGET_SDC=$(3) $(BUDGET_RING_$(GRADE)) \
	BUDGET_SLICE_NETLIST=$(FLAT_SLICE)/6_final.v BUDGET_SLICE_SPEF=$(FLAT_SLICE)/6_final.spef \
	BUDGET_TOP_NETLIST=$(FLAT_TOP)/6_final.v BUDGET_TOP_SPEF=$(FLAT_TOP)/6_final.spef \
		$(PNR_EXE) -exit -no_init scripts/port_budgets.tcl > $(BUDGETS)/$(1)-$(2).log 2>&1; \
		echo $$? > $(BUDGETS)/$(1)-$(2).status; grep -E '^(PASS|FAIL) ' $(BUDGETS)/$(1)-$(2).log
endef

port-budgets:
	@rm -rf $(BUDGETS) && mkdir -p $(BUDGETS)
	$(call budget_run,inside,func,constraints/$(SLICE_LEVEL)_func.sdc)
	$(call budget_run,inside,shift,constraints/$(SLICE_LEVEL)_shift.sdc)
	$(call budget_run,outside,func,constraints/$(TOP_LEVEL)_func.sdc)
	$(call budget_run,outside,shift,constraints/$(TOP_LEVEL)_shift.sdc)
	@failed=0; for run in $(BUDGET_RUNS); do \
		if [ "$$(cat $(BUDGETS)/$$run.status)" != 0 ]; then echo "FAIL port budgets $$run"; failed=1; fi; \
	done; exit $$failed

# A slice changed in metal alone keeps the base's cells in their places, and
# the top is not laid out again for it, so its abstract must be the base's and
# no table of its timing views may move by more than SLICE_VIEW_TOLERANCE_PS.
# An arc that moves by T takes up to T from a path through a slice pin, and T
# is half of the smallest slack of such paths. The 4 ps and 0.5 fF come from
# release 1.3's flat timing and stand until a change on this base derives its
# own. A BUFx2 at SS slows by 3.2 ps a fF, so 0.5 fF moves a driver at the top
# by 1.6 ps. The slice's own minimum period is held to the period.
.PHONY: compare-slice-views slice-views-failures

SLICE_VIEW_TOLERANCE_PS := 4
SLICE_VIEW_TOLERANCE_FF := 0.5
SLICE_PERIOD_PS := 800

# $(call compare_slice_views,folder of the changed slice's views)
compare_slice_views = $(PYTHON) scripts/compare_views.py --tolerance-ps $(SLICE_VIEW_TOLERANCE_PS) \
	--tolerance-ff $(SLICE_VIEW_TOLERANCE_FF) --period-ps $(SLICE_PERIOD_PS) \
	--base-lef $(SLICE_RESULTS)/policer_slice.lef --eco-lef $(1)/policer_slice.lef \
	--base-lib slow=$(SLICE_RESULTS)/policer_slice_slow.lib --eco-lib slow=$(1)/policer_slice_slow.lib \
	--base-lib fast=$(SLICE_RESULTS)/policer_slice_fast.lib --eco-lib fast=$(1)/policer_slice_fast.lib

# the views of a changed slice in CHANGED_SLICE against the base's
CHANGED_SLICE ?=
compare-slice-views:
	@test -n "$(CHANGED_SLICE)" || { echo "FAIL no CHANGED_SLICE folder given"; exit 1; }
	$(call compare_slice_views,$(CHANGED_SLICE))

# The check is run on copies of the base views: a plain copy, which must pass,
# then a signal pin moved by one M5 track, one clock-to-output table of the
# slow Liberty raised by twice the tolerance and a missing fast Liberty, each
# of which must fail with the given line.
SLICE_VIEW_FAILURES ?= build/slice-views-failures
SLICE_VIEW_CASES := same_views pin_moved arc_raised fast_missing
# M5 track pitch of the kit, in um
SLICE_PIN_PITCH := 0.048
SLICE_VIEW_RAISE = $(shell awk 'BEGIN { printf "%.2f", 2 * $(SLICE_VIEW_TOLERANCE_PS) }')

# $(call slice_view_case,case,verdict,expected line as an extended regular expression)
define slice_view_case
	@output=$$($(call compare_slice_views,$(SLICE_VIEW_FAILURES)/$(1)) 2>&1); status=$$?; \
	line=$$(echo "$$output" | grep -m 1 -E -e '$(3)' | sed 's/^ *//'); \
	if [ $(2) = PASS ]; then expected=0; else expected=1; fi; \
	if [ $$status -eq $$expected ] && echo "$$output" | tail -n 1 | grep -q '^$(2) ' && [ -n "$$line" ]; \
		then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1): exit $$status, $${line:-no line matches '$(3)'}"; \
	if [ $$result = FAIL ]; then echo "$$output" | tail -n 5; fi; \
	echo $$result > $(SLICE_VIEW_FAILURES)/$(1).result
endef

slice-views-failures:
	@rm -rf $(SLICE_VIEW_FAILURES) && mkdir -p $(addprefix $(SLICE_VIEW_FAILURES)/,$(SLICE_VIEW_CASES))
	@for case in $(SLICE_VIEW_CASES); do cp $(SLICE_VIEWS) $(SLICE_VIEW_FAILURES)/$$case/ || exit 1; done
	@awk -v pitch=$(SLICE_PIN_PITCH) '$$1 == "PIN" { pin = $$2 } $$1 == "USE" { signal = $$2 == "SIGNAL" } \
		$$1 == "END" && $$2 == pin { signal = 0 } \
		$$1 == "RECT" && signal && !moved { $$2 = sprintf("%.3f", $$2 + pitch); $$4 = sprintf("%.3f", $$4 + pitch); moved = 1 } \
		{ print }' $(SLICE_RESULTS)/policer_slice.lef > $(SLICE_VIEW_FAILURES)/pin_moved/policer_slice.lef
	@awk -v raise=$(SLICE_VIEW_RAISE) '/timing_type : rising_edge/ && !state { state = 1 } \
		state == 1 && /cell_rise\(/ { state = 2 } \
		state == 2 && /values\(/ { state = 3 } \
		state == 3 { rest = $$0; $$0 = ""; \
			while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
				$$0 = $$0 substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + raise); \
				rest = substr(rest, RSTART + RLENGTH) } \
			$$0 = $$0 rest; if (rest ~ /\);/) state = 4 } \
		{ print }' $(SLICE_RESULTS)/policer_slice_slow.lib > $(SLICE_VIEW_FAILURES)/arc_raised/policer_slice_slow.lib
	@rm $(SLICE_VIEW_FAILURES)/fast_missing/policer_slice_fast.lib
	$(call slice_view_case,same_views,PASS,^PASS views)
	$(call slice_view_case,pin_moved,FAIL,lef pin [^ ]+: M5 RECT [0-9. ]+ only in the base)
	$(call slice_view_case,arc_raised,FAIL,slow: [^ ]+ <- clk rising_edge.* cell_rise differs by $(SLICE_VIEW_RAISE) ps)
	$(call slice_view_case,fast_missing,FAIL,fast: cannot read the ECO fast Liberty [^ ]+/fast_missing/policer_slice_fast.lib)
	@passed=0; failed=0; for case in $(SLICE_VIEW_CASES); do \
		if [ "$$(cat $(SLICE_VIEW_FAILURES)/$$case.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; echo "slice-views-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# every level from the sources to GDS, then sign-off and the project's own
# checks: those of each grade's layouts, run for both grades, then those of
# the 1.25 GHz grade's base alone (the view comparison and the metal-only
# stage) and the lockstep and rates benches of each grade
GRADE_CHECKS := flat-timing port-budgets layout-check top-keepout top-drc-markers top-drc-markers-failures top-ir-trial top-strap-drop-both \
	slice-clocks slice-mix top-mix top-taps scan-shift-slice scan-shift-top reset-sim-slice reset-sim-top gating \
	slice-spares slice-spares-failures top-spares top-spares-failures top-slice-loads top-slice-loads-failures
SIGNOFF_CHECKS := $(GRADE_CHECKS) slice-views-failures slice-metal-failures \
	lockstep lockstep-failures lockstep-equiv rates rates-failures
SIGNOFF_CHECKS_1024 := $(GRADE_CHECKS) gating-failures slice-final-equiv
SIGNOFF_BENCHES_1024 := lockstep-1024 lockstep-1024-failures rates-1024 rates-1024-failures
SIGNOFF_LEVELS := policer_slice_fast policer_top_fast policer_slice_1024 policer_top_1024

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
# which the slice's own run takes as black boxes. The markers of every rule
# that sign-off judges must lie inside an SRAM of a slice, and be of the rules
# of the pending rows (DRC_ROW_RULES); the markers of the rules that it does
# not judge must be as many as its report counts.
DRC_ROW_RULES := M4.W.3,M4.S.2
DRC_MARKER_CHECK ?= scripts/check_drc_markers.py
drc_markers = $(PYTHON) $(DRC_MARKER_CHECK) $(1) $(2) $(FLAT_TOP)/6_final.def $(FLAT_SLICE)/6_final.def \
	$(DRC_ROW_RULES) $(SLICE_SRAMS_$(GRADE))
top-drc-markers:
	$(call drc_markers,$(TOP_SIGNOFF)/drc/violations.txt,$(TOP_SIGNOFF)/report.json)

# The marker check's cases, written on the real layout, markers and report of
# the grade's top: each must end with the verdict and the line given. The
# point, in um, lies in the top's own area, in the channel east of the fourth
# slice column's upper slice.
DRC_MARKER_CASES := $(CHECKS_OUT)/drc-markers-failures
DRC_MARKER_POINT_fast := 442 300
DRC_MARKER_POINT_1024 := 500 300
DRC_MARKER_POINT := $(DRC_MARKER_POINT_$(GRADE))
.PHONY: top-drc-markers-failures
# $(call drc_marker_case,case,verdict,expected line as an extended regular expression)
define drc_marker_case
	@output=$$($(call drc_markers,$(DRC_MARKER_CASES)/$(1).txt,$(DRC_MARKER_CASES)/$(1).json) 2>&1); status=$$?; \
	line=$$(echo "$$output" | grep -m 1 -E -e '$(3)' | sed 's/^ *//'); \
	if [ $(2) = PASS ]; then expected=0; else expected=1; fi; \
	if [ $$status -eq $$expected ] && echo "$$output" | head -n 1 | grep -q '^$(2) ' && [ -n "$$line" ]; \
		then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1): exit $$status, $${line:-no line matches '$(3)'}"; \
	if [ $$result = FAIL ]; then echo "$$output" | head -n 5; fi; \
	echo $$result > $(DRC_MARKER_CASES)/$(1).result
endef
DRC_MARKER_CASE_NAMES := sram_only other_rule_outside other_rule_outside_unreported real_other_rule_outside \
	real_other_rule_unreported real_row_rule_outside real_other_rule_in_slice real_stock_rule_outside \
	real_unread_line empty no_drc_report
top-drc-markers-failures:
	@rm -rf $(DRC_MARKER_CASES)
	cd scripts && $(PYTHON) drc_marker_cases.py $(abspath $(TOP_SIGNOFF))/drc/violations.txt \
		$(abspath $(TOP_SIGNOFF))/report.json $(abspath $(FLAT_TOP))/6_final.def \
		$(abspath $(FLAT_SLICE))/6_final.def $(abspath $(DRC_MARKER_CASES)) $(DRC_MARKER_POINT)
	$(call drc_marker_case,sram_only,PASS,^PASS drc_markers: 2 markers of the judged rules inside the slices. SRAMs \(1 of M4.S.2$(comma) 1 of M4.W.3\)$(comma) 0 elsewhere; 0 of 0 rules not judged$(comma) against the report.s 0$$)
	$(call drc_marker_case,other_rule_outside,FAIL,outside: M2.S.1 in the top.s own area)
	$(call drc_marker_case,other_rule_outside_unreported,FAIL,FAIL drc_markers: 1 markers of rules that the report does not judge$(comma) where it counts 0)
	$(call drc_marker_case,real_other_rule_outside,FAIL,outside: M2.S.1 in the top.s own area)
	$(call drc_marker_case,real_other_rule_unreported,FAIL,FAIL drc_markers: [0-9]+ markers of rules that the report does not judge$(comma) where it counts [0-9]+)
	$(call drc_marker_case,real_row_rule_outside,FAIL,outside: M4.W.3 in the top.s own area)
	$(call drc_marker_case,real_other_rule_in_slice,FAIL,outside: V2.S.1 in the slice.s own area)
	$(call drc_marker_case,real_stock_rule_outside,PASS,^PASS drc_markers: .* 0 elsewhere;)
	$(call drc_marker_case,real_unread_line,FAIL,unread: line [0-9]+: M2.S.1 1.000 2.000$$)
	$(call drc_marker_case,empty,FAIL,FAIL drc_markers: judged rules without a marker: M4.S.2$(comma) M4.W.3)
	$(call drc_marker_case,no_drc_report,FAIL,FAIL drc_markers: cannot read the layouts$(comma) the markers or the report: KeyError)
	@passed=0; failed=0; for case in $(DRC_MARKER_CASE_NAMES); do \
		if [ "$$(cat $(DRC_MARKER_CASES)/$$case.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; echo "top-drc-markers-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# cell mix of the top's own cells: SLVT share and hold buffers
.PHONY: top-mix
top-mix:
	MIX_DESIGN=policer_top MIX_NETLIST=$(FLAT_TOP)/6_final.v MIX_BLOCK_LIBS=$(FLAT_SLICE)/policer_slice_slow.lib \
	FLOW_HOME=$(FLOW_HOME) $(STA_EXE) -exit -no_init scripts/cell_mix.tcl > $(CHECKS_OUT)/top-mix.log 2>&1; \
		status=$$?; grep -E '^(cells|slvt|hold|FAIL)' $(CHECKS_OUT)/top-mix.log; exit $$status

# the bound with the bumps at both offsets, after the trial
.PHONY: top-strap-drop-both
top-strap-drop-both:
	$(MAKE) top-strap-drop STRAP_DROP_IR="$(TOP_SIGNOFF)/ir $(IR_TRIAL_SIGNOFF)/ir"

# the die's bump array for the top's IR analysis, written into the committed
# signoff/policer_top_fast.sources.toml; POWER_SOURCES_ARGS=--half-pitch and
# another POWER_SOURCES write the array moved by half a pitch for a trial
POWER_SOURCES ?= signoff/$(TOP_SIGNOFF_NAME).sources.toml
# The derivative's bump rows are a tenth of the 203.58 um between the middles
# of its two slice rows apart, so that the slice middles lie on bump rows.
POWER_SOURCES_PITCH_fast :=
POWER_SOURCES_PITCH_1024 := --pitch-y 20.358
.PHONY: power-sources
power-sources:
	$(PYTHON) scripts/power_sources.py $(FLAT_TOP)/6_final.def $(POWER_SOURCES_PITCH_$(GRADE)) $(POWER_SOURCES_ARGS) -o $(POWER_SOURCES)

# The top's IR check with the bump array moved by half a pitch in x and y, so
# that each slice's load line lies halfway between two rows of bumps. The trial
# configuration is the committed one with the moved array in place of the
# committed sources.
.PHONY: top-ir-trial
IR_TRIAL_fast := build/ir-trial
IR_TRIAL_1024 := build/ir-trial-1024
IR_TRIAL := $(IR_TRIAL_$(GRADE))
IR_TRIAL_SIGNOFF_fast := build/signoff/policer_top_half_pitch
IR_TRIAL_SIGNOFF_1024 := build/signoff/policer_top_1024_half_pitch
IR_TRIAL_SIGNOFF := $(IR_TRIAL_SIGNOFF_$(GRADE))
top-ir-trial:
	@mkdir -p $(IR_TRIAL)
	$(MAKE) power-sources POWER_SOURCES_ARGS=--half-pitch POWER_SOURCES=$(IR_TRIAL)/sources.toml
	sed -e 's|"signoff/$(TOP_SIGNOFF_NAME).sources.toml"|"$(IR_TRIAL)/sources.toml"|' signoff/$(TOP_SIGNOFF_NAME).toml \
		> $(IR_TRIAL)/$(TOP_SIGNOFF_NAME).toml
	grep -q '"$(IR_TRIAL)/sources.toml"' $(IR_TRIAL)/$(TOP_SIGNOFF_NAME).toml
	signoff run $(IR_TRIAL)/$(TOP_SIGNOFF_NAME).toml --only ir --out $(IR_TRIAL_SIGNOFF)

# The routed slice's netlist, from the database that its final DEF is written
# from, proved equal to the RTL. Tap, fill and decap cells, which carry no
# logic, are left out of the netlist. The derivative's slice needs it, since
# sign-off's rtl check cannot read its RTL (signoff/pending).
SLICE_FINAL_NETLIST := $(CHECKS_OUT)/slice_final.v
.PHONY: slice-final-equiv
slice-final-equiv:
	@mkdir -p $(CHECKS_OUT)
	NETLIST_DB=$(SLICE_RESULTS)/6_final.odb NETLIST_OUT=$(SLICE_FINAL_NETLIST).new \
		$(PNR_EXE) -exit -no_init scripts/write_netlist.tcl > $(CHECKS_OUT)/slice_final_netlist.log 2>&1 \
		|| { tail -n 5 $(CHECKS_OUT)/slice_final_netlist.log; exit 1; }
	@if cmp -s $(SLICE_FINAL_NETLIST).new $(SLICE_FINAL_NETLIST); then rm $(SLICE_FINAL_NETLIST).new; \
		else mv $(SLICE_FINAL_NETLIST).new $(SLICE_FINAL_NETLIST); fi
	$(MAKE) equiv LEVEL=$(SLICE_LEVEL) NETLIST=$(SLICE_FINAL_NETLIST) EQUIV_OUT=$(CHECKS_OUT)/slice-final-equiv
	@verdict=$$(grep -h -o '$(EQUIV_VERDICT_PATTERN)' $(CHECKS_OUT)/slice-final-equiv/run/run.log | tail -n 1); \
	if grep -q -F '$(EQUIV_PASS_LINE)' $(CHECKS_OUT)/slice-final-equiv/run/run.log; then result=PASS; else result=FAIL; fi; \
	echo "$$result slice-final-equiv: $(SLICE_LEVEL)'s routed netlist against its RTL: $${verdict:-no verdict}"; \
	[ $$result = PASS ]

# the keep-out of the routed top: no cell and no signal wire on M1 to M7
top-keepout:
	$(PYTHON) scripts/check_keepout.py $(FLAT_TOP)/6_final.def

# the netlist simulations of the derivative read its layouts and keep their
# own folder
NETSIM_GRADE_fast :=
NETSIM_GRADE_1024 := NETSIM_ROOT=build/netsim-1024 NETSIM_RESULTS_policer_slice=$(SLICE_RESULTS) \
	NETSIM_RESULTS_policer_top=$(TOP_RESULTS)

scan-shift-slice:
	$(MAKE) scan-shift LEVEL=policer_slice NETSIM_STAGE=6_final $(NETSIM_GRADE_$(GRADE))
scan-shift-top:
	$(MAKE) scan-shift LEVEL=policer_top NETSIM_STAGE=6_final $(NETSIM_GRADE_$(GRADE))
reset-sim-slice:
	$(MAKE) reset-sim LEVEL=policer_slice NETSIM_STAGE=6_final $(NETSIM_GRADE_$(GRADE))
reset-sim-top:
	$(MAKE) reset-sim LEVEL=policer_top NETSIM_STAGE=6_final $(NETSIM_GRADE_$(GRADE))

# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the figures of the run
SIGNOFF_FLAGS ?=

# make runs a recipe line that names $(MAKE) even under -n, and this recipe
# would then run every step for real, so a dry run only lists the steps.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ifneq ($(DRY_RUN),)
signoff: synth synth-1024
	@echo "make signoff runs, in this order:"
	@echo "  make views (the 1.25 GHz grade's levels from the sources to GDS and the hand-off views)"
	@echo "  make GRADE=1024 views (the same for the derivative with 1,024 children)"
	@for level in $(SIGNOFF_LEVELS); do echo "  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS)"; done
	@echo "  make $(SIGNOFF_CHECKS)"
	@echo "  make GRADE=1024 $(SIGNOFF_CHECKS_1024)"
	@echo "  make $(SIGNOFF_BENCHES_1024)"
else
signoff: synth synth-1024
	$(MAKE) views
	$(MAKE) GRADE=1024 views
	@failed=; \
	for level in $(SIGNOFF_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; done; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	for check in $(SIGNOFF_CHECKS_1024); do $(MAKE) GRADE=1024 $$check || failed="$$failed $$check(1024)"; done; \
	for check in $(SIGNOFF_BENCHES_1024); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; echo "all sign-off steps passed"
endif
