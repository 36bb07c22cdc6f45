.PHONY: metal-review metal-sources metal-inputs metal-equiv metal-layout metal-timing metal-scan \
	metal-rtl metal-gates metal-bench metal-failures

METAL_OUT ?= build/metal
METAL_THREADS ?= 4
METAL_BASE ?= build/policer_slice/results/asap7/policer_slice/base
METAL_ECO ?= build/policer_slice_eco/results/asap7/policer_slice/base
METAL_STAGE ?= build/slice_eco/stage
METAL_ECO_SYNTH ?= build/slice_eco/synth
METAL_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-j $(METAL_THREADS)

# The layout folders are rewritten whenever the flow runs again, so every
# check reads a copy taken once, and the copy's sums go into the log.
METAL_INPUTS = $(METAL_OUT)/inputs
METAL_INPUT_FILES := base/6_final.v base/6_final.def base/6_final.spef eco/6_final.v eco/6_final.def eco/6_final.spef \
	eco/scan_chains.tsv stage/patch.v stage/spares_used.tsv stage/nets.txt

metal-inputs:
	@rm -rf $(METAL_INPUTS) && mkdir -p $(METAL_INPUTS)/base $(METAL_INPUTS)/eco $(METAL_INPUTS)/stage
	@for file in $(METAL_INPUT_FILES); do \
		case $$file in base/*) from=$(METAL_BASE);; eco/*) from=$(METAL_ECO);; *) from=$(METAL_STAGE);; esac; \
		test -s $$from/$${file#*/} || { echo "FAIL missing $$from/$${file#*/}"; exit 1; }; \
		cp $$from/$${file#*/} $(METAL_INPUTS)/$$file || exit 1; \
	done
	@test -s $(METAL_ECO_SYNTH)/stages/hints.lec || { echo "FAIL missing $(METAL_ECO_SYNTH)/stages"; exit 1; }
	@cp -r $(METAL_ECO_SYNTH)/stages $(METAL_INPUTS)/hints
	@cd $(METAL_INPUTS) && sha256sum $(METAL_INPUT_FILES) | cut -c 1-16,65- | tee sums.txt

# patched sources of release 1.3, made from the committed patches in a copy of our own
METAL_SRC = $(METAL_OUT)/src
metal_rtl = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(call rtl_of,policer_slice))

metal-sources:
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl models tb $(METAL_SRC)/
	@for patch in $(sort $(wildcard eco/*.patch)); do \
		patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "FAIL $$patch"; exit 1; }; \
	done
	@grep -q 's6_yellow_drop' $(METAL_SRC)/rtl/policer_meter.sv || { echo "FAIL no yellow_drop in the patched meter"; exit 1; }

# The metal-only netlist against the patched RTL, as make eco-equiv does for
# the top, with the hints of the patched RTL's synthesis (make slice-eco-synth).
# Under the spares' own names the proof finds no relation between the
# registers and gives no answer, so a copy gives the four spare flops of the
# change the RTL's register names, which changes no function.
METAL_NETLIST ?= $(METAL_INPUTS)/eco/6_final.v
METAL_SPARES ?= $(METAL_INPUTS)/stage/spares_used.tsv
METAL_HINTS ?= $(METAL_INPUTS)/hints
METAL_EQUIV_BUDGET_S ?= 1200

metal-equiv:
	@test -s $(METAL_NETLIST) && test -s $(METAL_SPARES) && test -s $(METAL_SRC)/rtl/policer_meter.sv \
		|| { echo "FAIL missing $(METAL_NETLIST), $(METAL_SPARES) or the patched sources"; exit 1; }
	@mkdir -p $(METAL_OUT)/renamed
	@awk -F'\t' 'NR > 1 && $$1 ~ /_yellow_drop\$$/ { print $$2, "\\u_meter." $$1 }' $(METAL_SPARES) \
		> $(METAL_OUT)/renamed/names.txt
	@test $$(wc -l < $(METAL_OUT)/renamed/names.txt) -eq 4 || { echo "FAIL the table names no four spare flops"; exit 1; }
	@awk 'NR == FNR { name[$$1] = $$2; next } $$1 ~ /^SDFH/ && ($$2 in name) { $$2 = name[$$2] " " } { print }' \
		$(METAL_OUT)/renamed/names.txt $(METAL_NETLIST) > $(METAL_OUT)/renamed/6_final.v
	@test $$(grep -c '_yellow_drop\$$_DFF_P_ ' $(METAL_OUT)/renamed/6_final.v) -eq 4 \
		|| { echo "FAIL the spare flops were not renamed"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory metal-prove EQUIV_THREADS=$(METAL_THREADS) EQUIV_BUDGET_S=$(METAL_EQUIV_BUDGET_S) \
		> $(METAL_OUT)/equiv.log 2>&1; status=$$?; \
	echo "metal equiv $(METAL_NETLIST) against the patched RTL: exit $$status in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 3 $(METAL_OUT)/equiv.log | cut -c 1-200; echo "FAIL metal equiv"; exit 1; fi; \
	echo "PASS metal equiv"

.PHONY: metal-prove
metal-prove:
	$(call prove,policer_slice,$(METAL_OUT)/renamed/6_final.v,$(METAL_HINTS),$(METAL_OUT)/equiv,$(metal_rtl))

# a step's closing line, and its failure when the line is missing or counts a failure
# $(call metal_close,step,log,seconds)
define metal_close
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2) | tail -n 1); \
	echo "metal $(1): $${closing:-no result} in $(3) s"; \
	echo "$$closing" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'
endef

# cells, nets, spares and chains of the metal-only DEF against the base's
METAL_LAYOUT_ECO ?= $(METAL_INPUTS)/eco/6_final.def
METAL_LAYOUT = $(METAL_OUT)/layout

metal-layout:
	@mkdir -p $(METAL_LAYOUT)
	@start=$$(date +%s); \
	$(PYTHON) tests/metal/metal_layout.py $(METAL_INPUTS)/base/6_final.def $(METAL_LAYOUT_ECO) \
		--nets $(METAL_INPUTS)/stage/nets.txt --spares $(METAL_SPARES) --chains $(METAL_INPUTS)/eco/scan_chains.tsv \
		> $(METAL_LAYOUT)/check.log 2>&1; status=$$?; cat $(METAL_LAYOUT)/check.log; \
	passed=$$(grep -cE '^PASS (cells|nets|spares|chains):' $(METAL_LAYOUT)/check.log); \
	failed=$$(grep -cE '^FAIL (cells|nets|spares|chains):' $(METAL_LAYOUT)/check.log); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; fi; \
	echo "$$passed passed, $$failed failed" > $(METAL_LAYOUT)/closing.txt; \
	$(call metal_close,layout,$(METAL_LAYOUT)/closing.txt,$$(( $$(date +%s) - start )))

# The timer on the metal-only slice: the links between the spare flops, the
# paths through the spare buffers and into the action, setup and hold at SS
# and hold at FF. The same run on the base gives the base paths through the
# pins that feed the patch, for comparison.
METAL_TIMING = $(METAL_OUT)/timing
METAL_TIMING_NETLIST ?= $(METAL_INPUTS)/eco/6_final.v

# $(call metal_sta,kind,corner,netlist,spef); setup and hold at SS, hold at FF
define metal_sta
	checks='setup hold'; [ $(2) = fast ] && checks=hold; \
	METAL_KIND=$(1) METAL_CORNER=$(2) METAL_CHECKS="$$checks" METAL_NETLIST=$(3) METAL_SPEF=$(4) \
	METAL_SDC=constraints/policer_slice_func.sdc METAL_SPARES=$(METAL_SPARES) METAL_MAP=eco/yellow_drop_map.tsv \
	FLOW_HOME=$(FLOW_HOME) timeout 900 $(STA_EXE) -threads $(METAL_THREADS) -exit -no_init tests/metal/metal_timing.tcl \
		> $(METAL_TIMING)/$(1)-$(2).log 2>&1
endef

metal-timing:
	@rm -rf $(METAL_TIMING) && mkdir -p $(METAL_TIMING)
	@start=$$(date +%s); passed=0; failed=0; \
	for corner in slow fast; do \
		$(call metal_sta,eco,$$corner,$(METAL_TIMING_NETLIST),$(METAL_INPUTS)/eco/6_final.spef); status=$$?; \
		grep -E '^(slow|fast) +(setup|hold) .* (link|into|action|from|whole)|^(slow|fast) +worst|^FAIL ' \
			$(METAL_TIMING)/eco-$$corner.log; \
		if [ $$status -eq 0 ] && grep -q '^PASS spare paths' $(METAL_TIMING)/eco-$$corner.log; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAIL spare paths at $$corner, exit $$status"; fi; \
		$(call metal_sta,base,$$corner,$(METAL_INPUTS)/base/6_final.v,$(METAL_INPUTS)/base/6_final.spef); status=$$?; \
		if [ $$status -ne 0 ]; then failed=$$((failed + 1)); echo "FAIL base run at $$corner, exit $$status"; fi; \
	done; \
	echo "spare buffer    corner check  slack_ps  path"; \
	for corner in slow fast; do \
		awk '$$4 == "ps" && $$5 == "buffer" { printf "%-15s %-6s %-5s %8s  %s -> %s\n", $$6, $$1, $$2, $$3, $$7, $$9 }' \
			$(METAL_TIMING)/eco-$$corner.log; \
	done; \
	echo "base pin or path end, worst base path                       corner check   base_ps    eco_ps  change_ps"; \
	for corner in slow fast; do \
		awk '$$4 == "ps" && ($$5 == "tap" || $$5 == "action") { \
				name = $$5 == "tap" ? $$6 : "u_meter.verdict_action[" $$6 "] D"; key = $$2 " " name; \
				if (FILENAME ~ /base-/) base[key] = $$3; \
				else { eco[key] = $$3; order[++n] = key; corner[key] = $$1; check[key] = $$2; pin[key] = name } } \
			END { for (i = 1; i <= n; i++) { key = order[i]; \
				printf "%-58s %-6s %-5s %9s %9s %9.1f\n", pin[key], corner[key], check[key], base[key], eco[key], eco[key] - base[key] } }' \
			$(METAL_TIMING)/base-$$corner.log $(METAL_TIMING)/eco-$$corner.log; \
	done; \
	echo "$$passed passed, $$failed failed" > $(METAL_TIMING)/closing.txt; \
	$(call metal_close,timing,$(METAL_TIMING)/closing.txt,$$(( $$(date +%s) - start )))

# scan shift and reset of the metal-only netlist, with the base's recorded
# chains, through the netlist simulations of tests/netsim
METAL_SCAN_NETLIST ?= $(METAL_INPUTS)/eco/6_final.v
METAL_NETSIM = LEVEL=policer_slice NETLIST=$(METAL_SCAN_NETLIST) NETSIM_SLICE_CHAINS=$(METAL_INPUTS)/eco/scan_chains.tsv \
	NETSIM_ROOT=$(METAL_OUT)/netsim NETSIM_THREADS=$(METAL_THREADS)

metal-scan:
	@rm -rf $(METAL_OUT)/netsim
	$(MAKE) --no-print-directory scan-shift $(METAL_NETSIM)
	$(MAKE) --no-print-directory reset-sim $(METAL_NETSIM)

# The directed testbench on the patched RTL at 512 children and on a copy
# with 384, where index errors can arise, and the meter alone with index
# errors. METAL_RTL can point at a scratch copy.
METAL_RTL ?= $(METAL_SRC)/rtl
METAL_SIZE ?= 384
METAL_RTL_OUT = $(METAL_OUT)/rtl
metal_slice_files = $(patsubst rtl/%,$(1)/%,$(call rtl_of,policer_slice))

# $(call metal_verilate,folder,top,files)
define metal_verilate
	@rm -rf $(1) && mkdir -p $(1)
	@$(VERILATOR) $(METAL_VERILATOR_FLAGS) --top-module $(2) --Mdir $(1)/obj -o $(abspath $(1))/V$(2) $(3) \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "FAIL build of $(2) in $(1)"; exit 1; }
endef

# $(call metal_verilated_run,folder,top)
define metal_verilated_run
	timeout 600 $(1)/V$(2) > $(1)/run.log 2>&1; \
	grep -E '^(PASS|FAIL) |^(order|precolor|index errors)' $(1)/run.log | sed 's|^|$(notdir $(1)): |'; \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log | tail -n 1); \
	run_passed=$$(echo "$${closing:-0 passed}" | cut -d' ' -f1); run_failed=$$(echo "$${closing:-0 passed, 1 failed}" | cut -d' ' -f3); \
	passed=$$((passed + run_passed)); failed=$$((failed + run_failed))
endef

metal-rtl:
	@test -s $(METAL_RTL)/policer_meter.sv || { echo "FAIL missing $(METAL_RTL)"; exit 1; }
	$(call metal_verilate,$(METAL_RTL_OUT)/slice,metal_slice_tb,tb/clock_gate_model.sv models/*.sv \
		$(call metal_slice_files,$(METAL_RTL)) tests/metal/metal_slice_tb.sv)
	@rm -rf $(METAL_RTL_OUT)/src && mkdir -p $(METAL_RTL_OUT)/src && cp -r $(METAL_RTL) $(METAL_RTL_OUT)/src/rtl
	@sed -i -e 's/\(localparam int CHILDREN = \)[0-9]*;/\1$(METAL_SIZE);/' $(METAL_RTL_OUT)/src/rtl/policer_pkg.sv
	@grep -q 'localparam int CHILDREN = $(METAL_SIZE);' $(METAL_RTL_OUT)/src/rtl/policer_pkg.sv
	$(call metal_verilate,$(METAL_RTL_OUT)/size,metal_slice_tb,tb/clock_gate_model.sv models/*.sv \
		$(call metal_slice_files,$(METAL_RTL_OUT)/src/rtl) tests/metal/metal_slice_tb.sv)
	$(call metal_verilate,$(METAL_RTL_OUT)/meter,metal_meter_tb,$(METAL_RTL)/policer_pkg.sv $(METAL_RTL)/policer_meter.sv \
		tests/metal/metal_meter_tb.sv)
	@start=$$(date +%s); passed=0; failed=0; \
	$(call metal_verilated_run,$(METAL_RTL_OUT)/slice,metal_slice_tb); \
	$(call metal_verilated_run,$(METAL_RTL_OUT)/size,metal_slice_tb); \
	$(call metal_verilated_run,$(METAL_RTL_OUT)/meter,metal_meter_tb); \
	echo "$$passed passed, $$failed failed" > $(METAL_RTL_OUT)/closing.txt; \
	$(call metal_close,rtl,$(METAL_RTL_OUT)/closing.txt,$$(( $$(date +%s) - start )))

# The same testbench on the metal-only netlist, whose report must match the
# RTL run's line for line, and the synthesized patch alone against the action
# rule, in the simulator from X with the kit's cells.
METAL_GATES_NETLIST ?= $(METAL_INPUTS)/eco/6_final.v
METAL_PATCH ?= $(METAL_INPUTS)/stage/patch.v
METAL_GATES_REFERENCE ?= $(METAL_RTL_OUT)/slice/run.log
METAL_GATES = $(METAL_OUT)/gates
metal_report = grep -E '^(PASS|FAIL) |^(order|precolor|index errors)' $(1)

metal-gates: NETSIM_THREADS = $(METAL_THREADS)
metal-gates:
	@rm -rf $(METAL_GATES) && mkdir -p $(METAL_GATES)/slice $(METAL_GATES)/patch
	@test -s $(METAL_GATES_NETLIST) && test -s $(METAL_PATCH) && test -n '$(NETSIM_CELL_MODELS)' \
		|| { echo "FAIL missing $(METAL_GATES_NETLIST), $(METAL_PATCH) or the cell models"; exit 1; }
	@sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t)_(L|SL) /\1_R /' $(METAL_GATES_NETLIST) > $(METAL_GATES)/slice/gates.v
	@printf '%s\n' $(NETSIM_CELL_MODELS) models/*.sv $(METAL_GATES)/slice/gates.v rtl/policer_pkg.sv \
		tests/metal/metal_slice_tb.sv > $(METAL_GATES)/slice/files.f
	@printf '%s\n' $(NETSIM_CELL_MODELS) $(METAL_PATCH) tests/metal/metal_patch_tb.sv > $(METAL_GATES)/patch/files.f
	@start=$$(date +%s); passed=0; failed=0; \
	for part in slice:metal_slice_tb patch:metal_patch_tb; do \
		folder=$(METAL_GATES)/$${part%%:*}; top=$${part#*:}; \
		$(call simulate,$$top,$$folder/files.f,$$folder/sim.log); status=$$?; \
		grep -E '^(PASS|FAIL) |^(order|precolor)' $$folder/sim.log | sed "s|^|$${part%%:*}: |"; \
		closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$folder/sim.log | tail -n 1); \
		run_passed=$$(echo "$${closing:-0 passed}" | cut -d' ' -f1); run_failed=$$(echo "$${closing:-0 passed, 1 failed}" | cut -d' ' -f3); \
		if [ $$status -ne 0 ] && [ $$run_failed -eq 0 ]; then run_failed=1; tail -n 5 $$folder/sim.log; fi; \
		passed=$$((passed + run_passed)); failed=$$((failed + run_failed)); \
	done; \
	$(call metal_report,$(METAL_GATES)/slice/sim.log) > $(METAL_GATES)/slice/report.txt; \
	if [ ! -s $(METAL_GATES_REFERENCE) ]; then failed=$$((failed + 1)); echo "FAIL no RTL report $(METAL_GATES_REFERENCE)"; \
	elif $(call metal_report,$(METAL_GATES_REFERENCE)) | diff - $(METAL_GATES)/slice/report.txt > $(METAL_GATES)/against_rtl.diff; \
		then passed=$$((passed + 1)); \
		echo "PASS against_rtl: $$(wc -l < $(METAL_GATES)/slice/report.txt) report lines as in the RTL run"; \
	else failed=$$((failed + 1)); echo "FAIL against_rtl: the netlist's report differs from the RTL run's"; \
		head -n 6 $(METAL_GATES)/against_rtl.diff; fi; \
	echo "$$passed passed, $$failed failed" > $(METAL_GATES)/closing.txt; \
	$(call metal_close,gates,$(METAL_GATES)/closing.txt,$$(( $$(date +%s) - start )))

# the config run of the patched top testbench, whose counters the testbench
# patch checks for every flag combination and precolor
METAL_BENCH = $(METAL_OUT)/bench
metal_bench_files = tb/clock_gate_model.sv $(METAL_SRC)/models/*.sv \
	$(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(shell $(PYTHON) -c 'import json; \
		print(" ".join(json.load(open("designs/policer_top.json"))["files"]))')) \
	$(METAL_SRC)/tb/policer_model.sv $(METAL_SRC)/tb/policer_tb.sv

metal-bench:
	$(call metal_verilate,$(METAL_BENCH),policer_tb,$(metal_bench_files))
	@start=$$(date +%s); \
	timeout 600 $(METAL_BENCH)/Vpolicer_tb +test=config > $(METAL_BENCH)/config.log 2>&1; \
	grep -E '^yellow_drop check|^- yellow_drop' $(METAL_BENCH)/config.log; \
	last=$$(grep -v '^- ' $(METAL_BENCH)/config.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; fi > $(METAL_BENCH)/closing.txt; \
	echo "config: $$last"; \
	$(call metal_close,bench,$(METAL_BENCH)/closing.txt,$$(( $$(date +%s) - start )))

metal-review: metal-sources metal-inputs
	@failed=; \
	for check in metal-layout metal-equiv metal-timing metal-scan metal-rtl metal-gates metal-bench; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL:$$failed"; exit 1; fi; echo "metal-review: every check passed"

# Each check must fail on a bad input: scratch copies of the metal-only DEF
# with a cell moved by one site, a used spare input back on its tie and a
# chain link cut; of the netlist with the banks of two spare inputs swapped,
# the action's D pin behind forty buffers and a used spare flop off its
# chain; of the synthesized patch with the wrong action bit inverted; and of
# the patched RTL with red_mark ahead of yellow_drop (S-1), the bit one stage
# short, the init sweep writing bit 2 and the index error below the bit or
# without its action.
METAL_FAILURES = $(METAL_OUT)/failures
METAL_KEEP = METAL_INPUTS=$(METAL_INPUTS) METAL_SRC=$(METAL_SRC) METAL_GATES_REFERENCE=$(METAL_RTL_OUT)/slice/run.log

# $(call metal_mutant,name,file,sed expression)
define metal_mutant
	@rm -rf $(METAL_FAILURES)/$(1)/mutant && mkdir -p $(METAL_FAILURES)/$(1) && cp -r $(METAL_SRC)/rtl $(METAL_FAILURES)/$(1)/mutant
	@sed -i -e '$(3)' $(METAL_FAILURES)/$(1)/mutant/$(2)
	@! cmp -s $(METAL_SRC)/rtl/$(2) $(METAL_FAILURES)/$(1)/mutant/$(2) || { echo "FAIL mutant $(1) was not applied"; exit 1; }
	@diff $(METAL_SRC)/rtl/$(2) $(METAL_FAILURES)/$(1)/mutant/$(2) | sed -n 's/^> */$(1): /p'
endef

# $(call metal_scratch,name,file,perl expression,source)
define metal_scratch
	@mkdir -p $(METAL_FAILURES)/$(1)
	@perl -0pe '$(3)' $(4) > $(METAL_FAILURES)/$(1)/$(2)
	@! cmp -s $(4) $(METAL_FAILURES)/$(1)/$(2) || { echo "FAIL scratch copy $(1) was not changed"; exit 1; }
endef

# $(call metal_expect_failure,bad input,target,expected line,settings)
define metal_expect_failure
	@mkdir -p $(METAL_FAILURES)/$(1); start=$$(date +%s); log=$(METAL_FAILURES)/$(1)/$(2).log; \
	$(MAKE) --no-print-directory $(2) METAL_OUT=$(METAL_FAILURES)/$(1) $(METAL_KEEP) $(4) > $$log 2>&1; status=$$?; \
	line=$$(grep -m 1 -E '$(3)' $$log | sed 's/^ *//'); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $(2): exit $$status, $${line:-no line matches '$(3)'}, $$(( $$(date +%s) - start )) s"; \
	echo $$result >> $(METAL_FAILURES)/results.txt
endef


# edits of the scratch copies
METAL_EDIT_MOVED = s/^(\s*- _\d+_ \S+ \+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/me
METAL_EDIT_TIED = s/\( spare_38_inv_0 A \) //; s/^(\s*- spare_38_tie_lo )/$$1( spare_38_inv_0 A ) /m
METAL_EDIT_UNCHAINED = s/\( spare_38_flop_0 SI \) //; s/^(\s*- spare_38_tie_lo )/$$1( spare_38_flop_0 SI ) /m
METAL_EDIT_BANKS = s/(spare_19_oai22_0 \(\.A1\()metal_config_read_3__buffered(.*?\.B1\()metal_config_read_2__buffered/$${1}metal_config_read_2__buffered$${2}metal_config_read_3__buffered/s
METAL_EDIT_OFFCHAIN = s/(spare_38_flop_0 \(.*?\.SI\()spare_38_flop_1_scan_out/$${1}1\x27b0/s
METAL_EDIT_PATCH = s/(_23_ \(\s*\.Y\(_05_\),\s*\.A\(action_d\[)0/$${1}1/

METAL_BAD_DEF = $(METAL_INPUTS)/eco/6_final.def
METAL_BAD_NETLIST = $(METAL_INPUTS)/eco/6_final.v

metal-failures:
	@test -s $(METAL_BAD_DEF) && test -s $(METAL_SRC)/rtl/policer_meter.sv \
		|| { echo "FAIL run make metal-sources metal-inputs first"; exit 1; }
	@rm -rf $(METAL_FAILURES) && mkdir -p $(METAL_FAILURES)
	$(call metal_scratch,moved,6_final.def,$(METAL_EDIT_MOVED),$(METAL_BAD_DEF))
	$(call metal_expect_failure,moved,metal-layout,^FAIL cells:,METAL_LAYOUT_ECO=$(METAL_FAILURES)/moved/6_final.def)
	$(call metal_scratch,tied,6_final.def,$(METAL_EDIT_TIED),$(METAL_BAD_DEF))
	$(call metal_expect_failure,tied,metal-layout,^FAIL spares:,METAL_LAYOUT_ECO=$(METAL_FAILURES)/tied/6_final.def)
	$(call metal_scratch,unchained,6_final.def,$(METAL_EDIT_UNCHAINED),$(METAL_BAD_DEF))
	$(call metal_expect_failure,unchained,metal-layout,^FAIL chains:,METAL_LAYOUT_ECO=$(METAL_FAILURES)/unchained/6_final.def)
	$(call metal_scratch,banks,6_final.v,$(METAL_EDIT_BANKS),$(METAL_BAD_NETLIST))
	$(call metal_expect_failure,banks,metal-equiv,^FAIL metal equiv,METAL_NETLIST=$(METAL_FAILURES)/banks/6_final.v)
	$(call metal_expect_failure,banks,metal-gates,^slice: FAIL flags_and_precolors,METAL_GATES_NETLIST=$(abspath $(METAL_FAILURES)/banks/6_final.v))
	@mkdir -p $(METAL_FAILURES)/late
	@$(PYTHON) tests/metal/late_pin.py $(METAL_BAD_NETLIST) 'u_meter.verdict_action[0]$$_DFF_P_' D $(METAL_FAILURES)/late/6_final.v
	$(call metal_expect_failure,late,metal-timing,^FAIL action 0 setup slack,METAL_TIMING_NETLIST=$(METAL_FAILURES)/late/6_final.v)
	$(call metal_scratch,offchain,6_final.v,$(METAL_EDIT_OFFCHAIN),$(METAL_BAD_NETLIST))
	$(call metal_expect_failure,offchain,metal-scan,^FAIL policer_slice chain 3,METAL_SCAN_NETLIST=$(METAL_FAILURES)/offchain/6_final.v)
	$(call metal_scratch,patch,patch.v,$(METAL_EDIT_PATCH),$(METAL_INPUTS)/stage/patch.v)
	$(call metal_expect_failure,patch,metal-gates,^patch: FAIL patch_rule,METAL_PATCH=$(abspath $(METAL_FAILURES)/patch/patch.v))
	$(call metal_mutant,red_mark,policer_meter.sv,s/else if ((s6_red || !s6_green) \&\& s6_yellow_drop)/else if (!s6_red \&\& !s6_green \&\& s6_yellow_drop)/)
	$(call metal_expect_failure,red_mark,metal-rtl,^slice: FAIL red_never_forwarded,METAL_RTL=$(METAL_FAILURES)/red_mark/mutant)
	$(call metal_mutant,stage,policer_meter.sv,s/s5_yellow_drop <= s4_yellow_drop;/s5_yellow_drop <= s3_yellow_drop;/)
	$(call metal_expect_failure,stage,metal-rtl,^slice: FAIL write_beside_descriptors,METAL_RTL=$(METAL_FAILURES)/stage/mutant)
	$(call metal_mutant,init,policer_slice_issue.sv,s/assign child_config_data = init_active ? 64.d0 :/assign child_config_data = init_active ? 64\x27d4 :/)
	$(call metal_expect_failure,init,metal-rtl,^slice: FAIL init_sweep,METAL_RTL=$(METAL_FAILURES)/init/mutant)
	@if grep -q '^slice: FAIL reset_in_access' $(METAL_FAILURES)/init/metal-rtl.log; then result=PASS; else result=FAIL; fi; \
	echo "$$result init metal-rtl: $$(grep -m 1 -E '^slice: FAIL reset_in_access' $(METAL_FAILURES)/init/metal-rtl.log \
		|| echo 'reset_in_access did not fail')"; echo $$result >> $(METAL_FAILURES)/results.txt
	$(call metal_mutant,index,policer_meter.sv,s/if (s6_index_error) begin/if (s6_index_error \&\& !s6_yellow_drop) begin/)
	$(call metal_expect_failure,index,metal-rtl,^meter: FAIL meter_index_errors,METAL_RTL=$(METAL_FAILURES)/index/mutant)
	$(call metal_mutant,no_index,policer_meter.sv,s/if (s6_index_error) begin/if (1\x27b0) begin/)
	$(call metal_expect_failure,no_index,metal-rtl,^size: FAIL index_errors,METAL_RTL=$(METAL_FAILURES)/no_index/mutant)
	@passed=$$(grep -c '^PASS' $(METAL_FAILURES)/results.txt); failed=$$(grep -c '^FAIL' $(METAL_FAILURES)/results.txt); \
	echo "metal-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq 14 ]
