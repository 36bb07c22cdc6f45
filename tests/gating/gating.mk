.PHONY: gating gating-formal gating-slice gating-sizes gating-bench gating-timing gating-scan gating-failures
.PHONY: gating-1024 gating-1024-failures

# The checks take the levels of GRADE: the 1.25 GHz grade's slice with 512
# children (fast) or the derivative's with 1,024 (1024), each with its own
# listing, macros, constraints, routed layout and output folder.
GATING_OUT_fast := build/gating
GATING_OUT_1024 := build/gating-1024
GATING_RESULTS_fast := build/policer_slice/results/asap7/policer_slice/base
GATING_RESULTS_1024 := build/policer_slice_1024/results/asap7/policer_slice/base
GATING_PINS_fast := 18
GATING_PINS_1024 := 34
GATING_SIZES_fast := 256 1024
GATING_SIZES_1024 := 256 512

GATING_OUT ?= $(GATING_OUT_$(GRADE))
GATING_RTL ?= rtl
GATING_THREADS ?= 4
GATING_PINS ?= $(GATING_PINS_$(GRADE))
GATING_SIZES ?= $(GATING_SIZES_$(GRADE))
GATING_RESULTS ?= $(GATING_RESULTS_$(GRADE))
GATING_NETLIST ?= $(GATING_RESULTS)/6_final.v
GATING_SPEF ?= $(GATING_RESULTS)/6_final.spef
GATING_SDC ?= constraints/$(SLICE_LEVEL)_func.sdc
GATING_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-j $(GATING_THREADS) $(addprefix -D,$(GATING_DEFINES))

gating_listing = $(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)
gating_design_files = $(patsubst rtl/%,$(GATING_RTL)/%,$(call gating_listing,$(1),["files"]))
gating_slice_files = $(call gating_design_files,$(SLICE_LEVEL))
gating_top_files = $(call gating_design_files,$(TOP_LEVEL))
gating_checks = tests/gating/gating_checks.sv tests/gating/gating_bind.sv

# the listing's macros, and the number of children that they or the package set
GATING_DEFINES ?= $(call gating_listing,$(SLICE_LEVEL),.get("defines", []))
GATING_CHILDREN = $(or $(patsubst POLICER_CHILDREN=%,%,$(filter POLICER_CHILDREN=%,$(GATING_DEFINES))),\
	$(shell sed -n 's/^.define POLICER_CHILDREN \([0-9]*\)$$/\1/p' $(GATING_RTL)/policer_pkg.sv))
GATING_MAP_IN_SRAM = $(shell [ "$(GATING_CHILDREN)" -gt 512 ] && echo 1)

# the sign-off bench's runs, with the plusargs of a run joined by commas
GATING_RUNS ?= $(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	designs/$(SLICE_LEVEL).json)

# a step's closing line, and its failure when the line is missing or counts a failure
# $(call gating_close,step,log,seconds)
define gating_close
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1); \
	echo "gating $(1): $${closing:-no result} in $(3) s"; \
	echo "$$closing" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'
endef

gating: gating-formal gating-slice gating-sizes gating-bench gating-timing gating-scan

gating-1024:
	$(MAKE) --no-print-directory gating GRADE=1024

gating-1024-failures:
	$(MAKE) --no-print-directory gating-failures GRADE=1024

# Every macro enable implies its gate's enable, and every write gate opens
# exactly on its write, in every state after one edge with any inputs. The
# meter and ages are cut to free outputs, the parent map too while it is held
# in flops, and the macros to their pins. The covers show each gate open with
# and without an access and closed.
GATING_FORMAL = $(GATING_OUT)/formal
gating_formal_files = $(gating_slice_files) tb/clock_gate_model.sv tests/gating/gating_macro_stubs.sv $(gating_checks) \
	tests/gating/gating_formal.sv
gating_formal_cut = policer_meter policer_slice_ages $(if $(GATING_MAP_IN_SRAM),,policer_slice_parent_map) ICGx1_ASAP7_75t_R

gating-formal:
	@rm -rf $(GATING_FORMAL) && mkdir -p $(GATING_FORMAL)
	@sed -e 's|@SOURCES@|$(notdir $(gating_formal_files))|' -e 's|@DEFINES@|$(addprefix -D ,FORMAL $(GATING_DEFINES))|' \
		-e 's|@CUT@|$(addprefix --blackboxed-module ,$(gating_formal_cut))|' tests/gating/gating.sby.in > $(GATING_FORMAL)/gating.sby
	@printf '%s\n' $(abspath $(gating_formal_files)) >> $(GATING_FORMAL)/gating.sby
	@start=$$(date +%s); \
	assert_line=$$(grep -nF 'if (macro_enable) (* keep *) assert (gate_enable);' tests/gating/gating_checks.sv | cut -d: -f1); \
	cover_line=$$(grep -nF '(* keep *) cover (macro_enable);' tests/gating/gating_checks.sv | cut -d: -f1); \
	cd $(GATING_FORMAL) && timeout 600 sby -f gating.sby prove cover > sby.log 2>&1; \
	passed=0; failed=0; \
	for task in prove:assert:$$assert_line cover:cover:$$cover_line; do \
		name=$${task%%:*}; rest=$${task#*:}; kind=$${rest%%:*}; line=$${rest#*:}; \
		status=$$(cut -d' ' -f1 gating_$$name/status 2>/dev/null); \
		ports=$$(grep "yosys-smt2-$$kind " gating_$$name/model/design_smt2.smt2 2>/dev/null | grep -c "gating_checks.sv:$$line\\."); \
		checks=$$(grep -c "yosys-smt2-$$kind " gating_$$name/model/design_smt2.smt2 2>/dev/null); \
		if [ "$$status" = PASS ] && [ "$${ports:-0}" -eq $(GATING_PINS) ]; then passed=$$((passed + 1)); result=PASS; \
		else failed=$$((failed + 1)); result=FAIL; fi; \
		echo "$$result $$name: $${status:-no status}, $${checks:-0} $${kind}s, $${ports:-0} of $(GATING_PINS) clock pins, smtbmc yices"; \
		if [ $$result = FAIL ]; then grep -E 'failed assertion|Unreached cover|ERROR' gating_$$name/logfile.txt | head -n 5; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > closing.txt; \
	$(call gating_close,formal,closing.txt,$$(( $$(date +%s) - start )))

# two slices on one stimulus, the reference with every gate held open by scan_en
GATING_SLICE = $(GATING_OUT)/slice

$(GATING_SLICE)/Vgating_slice_tb: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(VERILATOR) $(GATING_VERILATOR_FLAGS) --top-module gating_slice_tb --Mdir $(@D)/obj -o $(abspath $@) \
		tb/clock_gate_model.sv models/*.sv $(gating_slice_files) $(gating_checks) tests/gating/gating_slice_tb.sv \
		> $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

gating-slice: $(GATING_SLICE)/Vgating_slice_tb
	@start=$$(date +%s); timeout 300 $< > $(GATING_SLICE)/run.log 2>&1; \
	grep -E '^(PASS|FAIL) |^- gating' $(GATING_SLICE)/run.log; \
	$(call gating_close,slice,$(GATING_SLICE)/run.log,$$(( $$(date +%s) - start )))

# the proof and the slice testbench at other sizes by the children macro,
# with three clock pins for each child bank and six for the parent banks,
# and above 512 children four for the map's copies
gating-sizes:
	@for children in $(GATING_SIZES); do \
		out=$(GATING_OUT)/sizes/$$children; rm -rf $$out && mkdir -p $$out; \
		pins=$$(( 3 * children / 128 + 6 )); [ $$children -gt 512 ] && pins=$$(( pins + 4 )); \
		$(MAKE) --no-print-directory gating-formal gating-slice GATING_OUT=$$out GATING_DEFINES=POLICER_CHILDREN=$$children \
			GATING_PINS=$$pins > $$out/checks.log 2>&1; status=$$?; \
		grep -E '^gating (formal|slice):' $$out/checks.log | sed "s/^/children $$children: /"; \
		if [ $$status -ne 0 ]; then grep -E '^(- gating )?FAIL' $$out/checks.log | head -n 5; exit 1; fi; \
	done

# the locked testbench with the checkers bound into every RAM wrapper
GATING_BENCH = $(GATING_OUT)/bench

$(GATING_BENCH)/Vpolicer_tb: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(VERILATOR) $(GATING_VERILATOR_FLAGS) --top-module policer_tb --Mdir $(@D)/obj -o $(abspath $@) \
		tb/clock_gate_model.sv models/*.sv $(gating_top_files) tb/policer_model.sv tb/policer_tb.sv \
		$(gating_checks) tests/gating/gating_bind_top.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

gating-bench: $(GATING_BENCH)/Vpolicer_tb
	@start=$$(date +%s); passed=0; failed=0; \
	for run in $(GATING_RUNS); do \
		args=$$(echo $$run | tr , ' '); name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); log=$(GATING_BENCH)/$$name.log; \
		timeout 300 $< $$args > $$log 2>&1; \
		bench=$$(grep -v '^- ' $$log | tail -n 1); gating=$$(grep -E '^- gating (PASS|FAIL)' $$log | tail -n 1); \
		if [ "$$bench" = "BENCH PASS" ] && [ "$$gating" = "- gating PASS" ]; then passed=$$((passed + 1)); result=PASS; \
		else failed=$$((failed + 1)); result=FAIL; fi; \
		echo "$$result $$args: $${bench:-no result}, $${gating#- }"; \
		if [ $$result = FAIL ]; then grep -E '^- gating FAIL' $$log | head -n 5; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(GATING_BENCH)/closing.txt; \
	$(call gating_close,bench,$(GATING_BENCH)/closing.txt,$$(( $$(date +%s) - start )))

# enable setup and hold of every gate on the routed slice, setup and hold at
# SS and hold at FF, and the wiring of each gate to its pin and to scan_en
GATING_TIMING = $(GATING_OUT)/timing
GATING_CHECKS_slow := setup hold
GATING_CHECKS_fast := hold

gating-timing:
	@rm -rf $(GATING_TIMING) && mkdir -p $(GATING_TIMING)
	@start=$$(date +%s); passed=0; failed=0; \
	for corner in slow fast; do \
		checks='$(GATING_CHECKS_slow)'; [ $$corner = fast ] && checks='$(GATING_CHECKS_fast)'; \
		GATING_CORNER=$$corner GATING_CHECKS="$$checks" GATING_GATES=$(GATING_PINS) GATING_NETLIST=$(GATING_NETLIST) \
		GATING_SPEF=$(GATING_SPEF) GATING_SDC=$(GATING_SDC) FLOW_HOME=$(FLOW_HOME) \
			timeout 600 $(STA_EXE) -threads $(GATING_THREADS) -exit -no_init tests/gating/gate_timing.tcl \
			> $(GATING_TIMING)/$$corner.log 2>&1; status=$$?; \
		grep -E '^(slow|fast) +gates|^(PASS|FAIL) ' $(GATING_TIMING)/$$corner.log; \
		if [ $$status -eq 0 ] && grep -q '^PASS SRAM clock gates' $(GATING_TIMING)/$$corner.log; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAIL gate timing at $$corner, exit $$status"; fi; \
	done; \
	echo "$$passed passed, $$failed failed" > $(GATING_TIMING)/closing.txt; \
	$(call gating_close,timing,$(GATING_TIMING)/closing.txt,$$(( $$(date +%s) - start )))

# the chains of the routed slice shift, and its SRAM clock pins follow their
# gates in shift, in capture and in functional cycles
GATING_SCAN = $(GATING_OUT)/scan
GATING_SCAN_NETLIST ?= $(GATING_OUT)/netsim/policer_slice/gates.v

gating-scan:
	@rm -rf $(GATING_SCAN) && mkdir -p $(GATING_SCAN)
	$(MAKE) --no-print-directory scan-shift LEVEL=policer_slice NETSIM_STAGE=6_final NETSIM_ROOT=$(GATING_OUT)/netsim \
		NETSIM_RESULTS_policer_slice=$(GATING_RESULTS) NETSIM_THREADS=$(GATING_THREADS)
	@test -s $(GATING_SCAN_NETLIST) || { echo "FAIL missing $(GATING_SCAN_NETLIST)"; exit 1; }
	@$(PYTHON) tests/gating/scan_pins.py $(GATING_CHILDREN) $(GATING_SCAN)/gating_scan_pins.svh
	@printf '%s\n' +incdir+$(GATING_SCAN) $(NETSIM_CELL_MODELS) models/*.sv $(GATING_SCAN_NETLIST) \
		tests/netsim/policer_slice_netsim.sv tests/gating/gating_scan_tb.sv > $(GATING_SCAN)/files.f
	@start=$$(date +%s); \
	$(call simulate,gating_scan_tb,$(GATING_SCAN)/files.f,$(GATING_SCAN)/sim.log); \
	grep -E '^(PASS|FAIL) |^pin ' $(GATING_SCAN)/sim.log; \
	$(call gating_close,scan,$(GATING_SCAN)/sim.log,$$(( $$(date +%s) - start )))

# Each check must fail on a bad input: copies of the RTL with one gate enable
# narrowed, taken from the wrong bank, held open or cut from scan_en, with a
# read clock taken around its gate, and with the tracker's hold of a refresh in
# the cycle after it issued taken away, which the refresh's gate relies on, and
# copies of the routed netlist with one enable late and one test enable tied
# low. Where the map is in SRAM, the lookup copy's read gate is narrowed and
# the map's write gates miss the init sweep, and the netlist's bad gates are
# those of the map.
GATING_FAILURES = $(GATING_OUT)/failures
GATING_LATE_GATE_fast := u_memory.g_child_bank[0].u_state.u_write_gate.u_gate
GATING_LATE_GATE_1024 := u_parent_map.g_sram.u_lookup.u_read_gate.u_gate
GATING_TIED_GATE_fast := u_memory.g_child_bank[0].u_state.u_write_gate.u_gate
GATING_TIED_GATE_1024 := u_parent_map.g_sram.u_copy.u_write_gate.u_gate
GATING_LATE_GATE := $(GATING_LATE_GATE_$(GRADE))
GATING_TIED_GATE := $(GATING_TIED_GATE_$(GRADE))
GATING_FAILURE_RUNS = $(filter +test=contention +test=contention$(comma)% +test=reset +test=reset$(comma)%,$(GATING_RUNS))
GATING_FAILURE_CASES = $(if $(GATING_MAP_IN_SRAM),23,17)

# $(call gating_mutant,name,file,sed expression)
define gating_mutant
	@rm -rf $(GATING_FAILURES)/$(1)/rtl && mkdir -p $(GATING_FAILURES)/$(1) && cp -r rtl $(GATING_FAILURES)/$(1)/rtl
	@sed -i -e '$(3)' $(GATING_FAILURES)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(GATING_FAILURES)/$(1)/rtl/$(2) || { echo "FAIL mutant $(1) was not applied"; exit 1; }
	@diff rtl/$(2) $(GATING_FAILURES)/$(1)/rtl/$(2) | sed -n 's/^> */$(1): /p'
endef

# $(call gating_expect_failure,bad input,target,settings)
define gating_expect_failure
	@mkdir -p $(GATING_FAILURES)/$(1); start=$$(date +%s); log=$(GATING_FAILURES)/$(1)/$(2).log; \
	$(MAKE) --no-print-directory $(2) GATING_OUT=$(GATING_FAILURES)/$(1) $(3) > $$log 2>&1; status=$$?; \
	first=$$(grep -m 1 -E '^(- gating )?FAIL' $$log); \
	if [ $$status -ne 0 ] && [ -n "$$first" ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $(2): exit $$status, $${first:-no failure reported}, $$(( $$(date +%s) - start )) s"; \
	echo $$result >> $(GATING_FAILURES)/results.txt
endef

gating-failures:
	@rm -rf $(GATING_FAILURES) && mkdir -p $(GATING_FAILURES)
	$(call gating_mutant,refresh,policer_slice_issue.sv,s/^\( *\)| (refresh_child_bank & {CHILD_BANKS{refresh_candidate}});/\1;/)
	$(call gating_expect_failure,refresh,gating-formal,GATING_RTL=$(GATING_FAILURES)/refresh/rtl)
	$(call gating_expect_failure,refresh,gating-slice,GATING_RTL=$(GATING_FAILURES)/refresh/rtl)
	$(call gating_expect_failure,refresh,gating-bench,GATING_RTL=$(GATING_FAILURES)/refresh/rtl GATING_RUNS='$(GATING_FAILURE_RUNS)')
	$(call gating_mutant,write,policer_ram_child_state.sv,s/\.enable(write_enable)$(comma)/.enable(write_enable \&\& !write_address[6])$(comma)/)
	$(call gating_expect_failure,write,gating-formal,GATING_RTL=$(GATING_FAILURES)/write/rtl)
	$(call gating_expect_failure,write,gating-slice,GATING_RTL=$(GATING_FAILURES)/write/rtl)
	$(call gating_mutant,open,policer_ram_child_config.sv,s/\.enable(clock_enable)$(comma)/.enable(clock_enable || !clock_enable)$(comma)/)
	$(call gating_expect_failure,open,gating-formal,GATING_RTL=$(GATING_FAILURES)/open/rtl)
	$(call gating_expect_failure,open,gating-slice,GATING_RTL=$(GATING_FAILURES)/open/rtl)
	$(call gating_mutant,test,policer_ram_parent_config.sv,s/\.test_enable(scan_en)$(comma)/.test_enable(scan_en \&\& !scan_en)$(comma)/)
	$(call gating_expect_failure,test,gating-formal,GATING_RTL=$(GATING_FAILURES)/test/rtl)
	$(call gating_expect_failure,test,gating-slice,GATING_RTL=$(GATING_FAILURES)/test/rtl)
	$(call gating_mutant,parent,policer_slice_issue.sv,s/(head_parent_bank & {2{head_valid}})/({head_child[6]$(comma) !head_child[6]} \& {2{head_valid}})/)
	$(call gating_expect_failure,parent,gating-formal,GATING_RTL=$(GATING_FAILURES)/parent/rtl)
	$(call gating_expect_failure,parent,gating-slice,GATING_RTL=$(GATING_FAILURES)/parent/rtl)
	$(call gating_mutant,bypass,policer_ram_child_state.sv,s/\.rclk(read_clock)/.rclk(clk)/)
	$(call gating_expect_failure,bypass,gating-slice,GATING_RTL=$(GATING_FAILURES)/bypass/rtl)
	$(call gating_mutant,tracker,policer_slice_tracker.sv,s/assign hold_refresh = refresh_issued || |/assign hold_refresh = |/)
	$(call gating_expect_failure,tracker,gating-formal,GATING_RTL=$(GATING_FAILURES)/tracker/rtl)
	$(call gating_expect_failure,tracker,gating-slice,GATING_RTL=$(GATING_FAILURES)/tracker/rtl)
	$(if $(GATING_MAP_IN_SRAM),$(gating_map_failures))
	@mkdir -p $(GATING_FAILURES)/late
	@$(PYTHON) tests/gating/late_enable.py $(GATING_NETLIST) '$(GATING_LATE_GATE)' $(GATING_FAILURES)/late/6_final.v
	$(call gating_expect_failure,late,gating-timing,GATING_NETLIST=$(GATING_FAILURES)/late/6_final.v)
	@mkdir -p $(GATING_FAILURES)/tied
	@perl -0pe 's/(\\\Q$(GATING_TIED_GATE)\E +\([^;]*?\.SE\()[^)]+\)/$${1}1\x27b0)/s' $(GATING_NETLIST) \
		> $(GATING_FAILURES)/tied/6_final.v
	@grep -A 4 -F '$(GATING_TIED_GATE) ' $(GATING_FAILURES)/tied/6_final.v | grep -q "SE(1'b0)"
	$(call gating_expect_failure,tied,gating-timing,GATING_NETLIST=$(GATING_FAILURES)/tied/6_final.v)
	@test -s $(GATING_OUT)/netsim/policer_slice/gates.v || $(MAKE) --no-print-directory gating-scan
	@perl -0pe 's/(\\\Q$(GATING_TIED_GATE)\E +\([^;]*?\.SE\()[^)]+\)/$${1}1\x27b0)/s' \
		$(GATING_OUT)/netsim/policer_slice/gates.v > $(GATING_FAILURES)/tied/gates.v
	$(call gating_expect_failure,tied,gating-scan,GATING_SCAN_NETLIST=$(abspath $(GATING_FAILURES)/tied/gates.v) \
		GATING_RESULTS=$(GATING_RESULTS))
	@passed=$$(grep -c '^PASS' $(GATING_FAILURES)/results.txt); failed=$$(grep -c '^FAIL' $(GATING_FAILURES)/results.txt); \
	echo "gating-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(GATING_FAILURE_CASES) ]

# the bad inputs of the map's copies
define gating_map_failures
	$(call gating_mutant,lookup,policer_slice_parent_map.sv,s/\.read_clock_enable(pin_valid)$(comma)/.read_clock_enable(pin_valid \&\& !pin_child[3])$(comma)/)
	$(call gating_expect_failure,lookup,gating-formal,GATING_RTL=$(GATING_FAILURES)/lookup/rtl)
	$(call gating_expect_failure,lookup,gating-slice,GATING_RTL=$(GATING_FAILURES)/lookup/rtl)
	$(call gating_expect_failure,lookup,gating-bench,GATING_RTL=$(GATING_FAILURES)/lookup/rtl GATING_RUNS='$(GATING_FAILURE_RUNS)')
	$(call gating_mutant,sweep,policer_ram_parent_map.sv,s/\.enable(write_enable)$(comma)/.enable(write_enable \&\& !write_mask[63])$(comma)/)
	$(call gating_expect_failure,sweep,gating-formal,GATING_RTL=$(GATING_FAILURES)/sweep/rtl)
	$(call gating_expect_failure,sweep,gating-slice,GATING_RTL=$(GATING_FAILURES)/sweep/rtl)
	$(call gating_expect_failure,sweep,gating-bench,GATING_RTL=$(GATING_FAILURES)/sweep/rtl GATING_RUNS='$(GATING_FAILURE_RUNS)')
endef
