.PHONY: lockstep lockstep-failures lockstep-reference-check

LOCKSTEP_BUILD ?= build/lockstep
$(if $(strip $(LOCKSTEP_BUILD)),,$(error LOCKSTEP_BUILD is empty))
LOCKSTEP_THREADS ?= 4
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 500000
LOCKSTEP_TIMEOUT_S ?= 600
LOCKSTEP_PLUSARGS ?=
LOCKSTEP_RTL ?= rtl

# the simulator's own build by default; LOCKSTEP_VERILATOR=verilator builds in Verilator
LOCKSTEP_VERILATOR ?= $(SIM_VERILATOR)
lockstep%: VERILATOR = $(LOCKSTEP_VERILATOR)
$(LOCKSTEP_BUILD)/%: VERILATOR = $(LOCKSTEP_VERILATOR)

# the reference is committed, package first
lockstep_reference = $(filter %_pkg.sv,$(wildcard tests/lockstep/reference/*.sv)) \
	$(filter-out %_pkg.sv,$(wildcard tests/lockstep/reference/*.sv))
lockstep_files = tb/clock_gate_model.sv models/*.sv $(patsubst rtl/%,$(1)/%,$(call rtl_of,policer_top)) \
	$(lockstep_reference) tests/lockstep/lockstep_tb.sv

# $(call lockstep_build,folder,rtl folder)
define lockstep_build
	@mkdir -p $(1)
	@test -n '$(lockstep_reference)' || { echo "FAIL no reference in tests/lockstep/reference"; exit 1; }
	@for file in $(call lockstep_files,$(2)); do test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done
	@start=$$(date +%s); \
	$(call verilate_bench,lockstep_tb,$(1),$(LOCKSTEP_THREADS),$(call lockstep_files,$(2))) > $(1)/build.log 2>&1 \
		|| { tail -n 20 $(1)/build.log; echo "FAIL build of the lockstep bench on $(2)"; exit 1; }; \
	echo "built the lockstep bench on $(2) in $$(( $$(date +%s) - start )) s"
endef

# every seed on its own thread
# $(call lockstep_seeds,folder)
define lockstep_seeds
	@rm -f $(1)/seed*.log $(1)/seed*.txt
	@start=$$(date +%s); \
	printf '%s\n' $(LOCKSTEP_SEEDS) | xargs -P $(LOCKSTEP_THREADS) -I SEED sh -c \
		'sh tests/lockstep/run_seed.sh $(1)/Vlockstep_tb $(1)/seedSEED.log $(LOCKSTEP_TIMEOUT_S) SEED $(LOCKSTEP_CYCLES) \
			$(LOCKSTEP_PLUSARGS) > $(1)/seedSEED.txt'; \
	passed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
		cat $(1)/seed$$seed.txt 2>/dev/null || echo "FAIL seed $$seed: no result"; \
		grep -q '^PASS ' $(1)/seed$$seed.txt 2>/dev/null && passed=$$((passed + 1)); \
	done; \
	failed=$$(( $(words $(LOCKSTEP_SEEDS)) - passed )); \
	echo "lockstep: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

$(LOCKSTEP_BUILD)/rtl/Vlockstep_tb: FORCE
	$(call lockstep_build,$(@D),$(LOCKSTEP_RTL))

lockstep: $(LOCKSTEP_BUILD)/rtl/Vlockstep_tb
	$(call lockstep_seeds,$(LOCKSTEP_BUILD)/rtl)
	@echo "LOCKSTEP PASS"

# Planted differences in copies of rtl/, each of which the bench must fail
# and name the port where the first difference shows. The borrow of the meter
# flips for 1 length in 256, a read-and-clear loses the verdict of its own
# cycle, and a read in the carry cycle after a 40-bit counter wraps returns
# 2 to the 40th, as release 1.0 did. A short run must also fail, on the floor
# of the stimulus, and a run cut by the time limit must fail too.
LOCKSTEP_PLANTED := meter counters wrap
LOCKSTEP_PLANTED_meter := policer_meter.sv
LOCKSTEP_PLANTED_meter_FROM := assign s6_borrow = s6_borrow_candidate && s6_pool_ok;
LOCKSTEP_PLANTED_meter_TO := assign s6_borrow = s6_borrow_candidate \&\& (s6_pool_ok ^ (s6_length[7:0] == 8'\''d77));
LOCKSTEP_PLANTED_counters := policer_top_counters.sv
LOCKSTEP_PLANTED_counters_FROM := low <= increment;
LOCKSTEP_PLANTED_counters_TO := low <= 24'\''d0;
LOCKSTEP_PLANTED_wrap := policer_top_counters.sv
LOCKSTEP_PLANTED_wrap_FROM := 24'\''h00_FFFF);
LOCKSTEP_PLANTED_wrap_TO := 24'\''h01_FFFF);
LOCKSTEP_FAILURE_SEED = $(firstword $(LOCKSTEP_SEEDS))

define lockstep_planted
$(LOCKSTEP_BUILD)/failures/$(1)/rtl/$(LOCKSTEP_PLANTED_$(1)): FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D) && cp $(LOCKSTEP_RTL)/*.sv $$(@D)/
	@sed -i 's/$(LOCKSTEP_PLANTED_$(1)_FROM)/$(LOCKSTEP_PLANTED_$(1)_TO)/' $$@
	@test $$$$(diff $(LOCKSTEP_RTL)/$(LOCKSTEP_PLANTED_$(1)) $$@ | grep -c '^>') -eq 1 \
		|| { echo "FAIL the planted $(1) difference is not one line of $(LOCKSTEP_PLANTED_$(1))"; exit 1; }

lockstep-failures-$(1): $(LOCKSTEP_BUILD)/failures/$(1)/rtl/$(LOCKSTEP_PLANTED_$(1))
	$$(call lockstep_build,$(LOCKSTEP_BUILD)/failures/$(1),$(LOCKSTEP_BUILD)/failures/$(1)/rtl)
	@folder=$(LOCKSTEP_BUILD)/failures/$(1); \
	sh tests/lockstep/run_seed.sh $$$$folder/Vlockstep_tb $$$$folder/seed.log $(LOCKSTEP_TIMEOUT_S) \
		$(LOCKSTEP_FAILURE_SEED) $(LOCKSTEP_CYCLES) $(LOCKSTEP_PLUSARGS) > $$$$folder/result.txt; \
	first=$$$$(grep -m 1 '^LOCKSTEP MISMATCH cycle [0-9]* port ' $$$$folder/seed.log); \
	if grep -q '^FAIL ' $$$$folder/result.txt && grep -qx 'LOCKSTEP FAIL' $$$$folder/seed.log && [ -n "$$$$first" ]; then \
		echo "PASS planted $(1) difference fails the bench: $$$${first#LOCKSTEP MISMATCH }"; \
	else echo "FAIL planted $(1) difference in $(LOCKSTEP_PLANTED_$(1)) passes the bench"; cat $$$$folder/result.txt; exit 1; fi
endef

$(foreach planted,$(LOCKSTEP_PLANTED),$(eval $(call lockstep_planted,$(planted))))

.PHONY: lockstep-failures-short lockstep-failures-time lockstep-failures-equiv $(foreach planted,$(LOCKSTEP_PLANTED),lockstep-failures-$(planted))

lockstep-failures-short: $(LOCKSTEP_BUILD)/rtl/Vlockstep_tb
	@folder=$(LOCKSTEP_BUILD)/rtl; \
	sh tests/lockstep/run_seed.sh $$folder/Vlockstep_tb $$folder/short.log 60 $(LOCKSTEP_FAILURE_SEED) 2000 > $$folder/short.txt; \
	short=$$(grep -c '^LOCKSTEP SHORT ' $$folder/short.log); \
	if grep -q '^FAIL ' $$folder/short.txt && [ $$short -gt 0 ] && ! grep -q '^LOCKSTEP MISMATCH' $$folder/short.log; then \
		echo "PASS a run of 2000 cycles fails the floor of the stimulus on $$short counts"; \
	else echo "FAIL a run of 2000 cycles passes the floor of the stimulus"; cat $$folder/short.txt; exit 1; fi

lockstep-failures-time: $(LOCKSTEP_BUILD)/rtl/Vlockstep_tb
	@folder=$(LOCKSTEP_BUILD)/rtl; \
	sh tests/lockstep/run_seed.sh $$folder/Vlockstep_tb $$folder/time.log 2 $(LOCKSTEP_FAILURE_SEED) 100000000 > $$folder/time.txt; \
	if grep -q '^FAIL .*timed out' $$folder/time.txt; then echo "PASS a run cut at 2 s fails"; \
	else echo "FAIL a run cut at 2 s does not fail"; cat $$folder/time.txt; exit 1; fi

# the meter with its planted difference must fail its proof
lockstep-failures-equiv: $(LOCKSTEP_BUILD)/failures/meter/rtl/$(LOCKSTEP_PLANTED_meter)
	@$(MAKE) --no-print-directory lockstep-equiv LOCKSTEP_BUILD=$(LOCKSTEP_BUILD)/failures/meter \
		LOCKSTEP_RTL=$(LOCKSTEP_BUILD)/failures/meter/rtl LOCKSTEP_EQUIV_UNITS=policer_meter \
		> $(LOCKSTEP_BUILD)/failures/meter/equiv.log 2>&1; \
	status=$$?; result=$$(grep -h '^[A-Z]* policer_meter ' $(LOCKSTEP_BUILD)/failures/meter/equiv/policer_meter/result.txt 2>/dev/null); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -q '^FAIL .*$(EQUIV_FAIL_PATTERN)'; then \
		echo "PASS planted meter difference fails its proof: $${result#FAIL }"; \
	else echo "FAIL planted meter difference is not found by its proof: $${result:-no result}"; exit 1; fi

lockstep-failures: $(foreach planted,$(LOCKSTEP_PLANTED),lockstep-failures-$(planted)) lockstep-failures-short lockstep-failures-time \
	lockstep-failures-equiv
	@echo "LOCKSTEP FAILURES PASS"

# The committed reference against one written again from the release commit.
# This needs the repository's history, so no build step depends on it.
lockstep-reference-check:
	@rm -rf $(LOCKSTEP_BUILD)/reference
	@$(PYTHON) tests/lockstep/make_reference.py --out $(LOCKSTEP_BUILD)/reference
	@diff -r tests/lockstep/reference $(LOCKSTEP_BUILD)/reference \
		&& echo "PASS the committed reference is the one written from the release commit" \
		|| { echo "FAIL the committed reference differs from the release commit's"; exit 1; }

# Each unit synthesized from LOCKSTEP_RTL and proven equal to the reference
# unit under the RTL's own names. The SRAMs are boxes of their Liberty views
# on both sides and are compared at their pins. The clock gates are the kit's
# cell, instantiated by name in both. The two whole tops are left to the
# lockstep bench, and so is the slice's ring: its request register follows
# the ring while idle since the 1.25 GHz grade, so its outputs differ from
# release 1.3's in idle cycles, in which the slice reads nothing from them.
LOCKSTEP_EQUIV = $(LOCKSTEP_BUILD)/equiv
LOCKSTEP_EQUIV_BUDGET_S ?= 900
LOCKSTEP_EQUIV_UNITS ?= policer_clock_gate policer_ram_child_config policer_ram_child_state policer_ram_parent_config \
	policer_ram_parent_state policer_slice_init policer_slice_parent_map policer_slice_queue \
	policer_slice_refresh policer_slice_ages policer_slice_issue policer_slice_tracker policer_slice_memory \
	policer_meter policer_top_reset policer_top_station policer_top_ring policer_top_config policer_top_time \
	policer_top_counters policer_top_scan
lockstep_equiv_reference = $(patsubst tests/lockstep/reference/ref_%,$(LOCKSTEP_EQUIV)/reference/%,$(lockstep_reference))

.PHONY: lockstep-equiv lockstep-equiv-unit lockstep-equiv-synth

$(LOCKSTEP_EQUIV)/reference/stamp: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@test -n '$(lockstep_reference)' || { echo "FAIL no reference in tests/lockstep/reference"; exit 1; }
	@for file in $(lockstep_reference); do \
		name=$$(basename $$file); \
		tail -n +2 $$file | sed 's/\bref_policer_/policer_/g' > $(@D)/$${name#ref_}; \
	done
	@! grep -l '\bref_' $(@D)/*.sv || { echo "FAIL a ref_ name is left in the reference"; exit 1; }
	@touch $@

# timing plays no part in the proof
$(LOCKSTEP_EQUIV)/clock.sdc:
	@mkdir -p $(@D)
	@echo 'create_clock -name clk -period 0.8 [get_ports clk]' > $@

# The parent map has the inputs of its SRAM copies, which it reads only above
# 512 children and which release 1.3's unit lacks. It is proved through a
# wrapper with release 1.3's ports that holds them at 0. That they reach
# nothing at 512 shows in the synthesized netlists of both levels, which are
# byte for byte those of release 1.4.
LOCKSTEP_UNIT_COPY = $(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/rtl
lockstep_unit_sources = $(if $(filter policer_slice_parent_map,$(LOCKSTEP_UNIT)),\
	$(patsubst rtl/%,$(LOCKSTEP_RTL)/%,$(filter-out rtl/policer_slice_parent_map.sv,$(call rtl_of,policer_top))) \
	$(LOCKSTEP_UNIT_COPY)/policer_slice_parent_map.sv tests/lockstep/parent_map_unit.sv,\
	$(patsubst rtl/%,$(LOCKSTEP_RTL)/%,$(call rtl_of,policer_top)))

lockstep-equiv-synth:
	@mkdir -p $(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)
	@if [ $(LOCKSTEP_UNIT) = policer_slice_parent_map ]; then \
		mkdir -p $(LOCKSTEP_UNIT_COPY) && \
		sed 's/^module policer_slice_parent_map$$/module policer_slice_parent_map_unit/' \
			$(LOCKSTEP_RTL)/policer_slice_parent_map.sv > $(LOCKSTEP_UNIT_COPY)/policer_slice_parent_map.sv && \
		grep -q '^module policer_slice_parent_map_unit$$' $(LOCKSTEP_UNIT_COPY)/policer_slice_parent_map.sv \
			|| { echo "FAIL no module policer_slice_parent_map in $(LOCKSTEP_RTL)"; exit 1; }; \
	fi
	$(call synthesize,$(LOCKSTEP_UNIT),$(LOCKSTEP_EQUIV)/clock.sdc,$(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/synth.v,\
		$(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/synth,$(lockstep_unit_sources))

lockstep-equiv-unit: lockstep-equiv-synth
	$(call prove_unit,$(LOCKSTEP_UNIT),$(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/synth.v,$(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/synth/stages,\
		$(LOCKSTEP_EQUIV)/$(LOCKSTEP_UNIT)/prove,$(lockstep_equiv_reference))

# one unit after another, each on LOCKSTEP_THREADS threads
$(LOCKSTEP_EQUIV)/%/result.txt: $(LOCKSTEP_EQUIV)/reference/stamp $(LOCKSTEP_EQUIV)/clock.sdc FORCE
	@rm -f $@ && mkdir -p $(@D)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory lockstep-equiv-unit LOCKSTEP_UNIT=$* LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) \
		LOCKSTEP_RTL=$(LOCKSTEP_RTL) SYNTH_THREADS=$(LOCKSTEP_THREADS) EQUIV_THREADS=$(LOCKSTEP_THREADS) \
		EQUIV_BUDGET_S=$(LOCKSTEP_EQUIV_BUDGET_S) > $(@D)/unit.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -h -o '$(EQUIV_VERDICT_PATTERN)' $(@D)/prove/run.log 2>/dev/null | tail -n 1 | cut -c 1-90); \
	if [ $$status -eq 0 ] && grep -q -F '$(EQUIV_PASS_LINE)' $(@D)/prove/run.log; then result=PASS; else result=FAIL; fi; \
	echo "$$result $* in $$seconds s: $${verdict:-no verdict, exit $$status}" | tee $@

lockstep-equiv: $(foreach unit,$(LOCKSTEP_EQUIV_UNITS),$(LOCKSTEP_EQUIV)/$(unit)/result.txt)
	@passed=$$(cat $^ | grep -c '^PASS '); failed=$$(( $(words $(LOCKSTEP_EQUIV_UNITS)) - passed )); \
	echo "lockstep equiv: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
