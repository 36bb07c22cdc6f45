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
# flips for 1 length in 256, and a read-and-clear loses the verdict of its
# own cycle. A short run must also fail, on the floor of the stimulus, and a
# run cut by the time limit must fail too.
LOCKSTEP_PLANTED := meter counters
LOCKSTEP_PLANTED_meter := policer_meter.sv
LOCKSTEP_PLANTED_meter_FROM := assign s6_borrow = s6_borrow_candidate && s6_pool_ok;
LOCKSTEP_PLANTED_meter_TO := assign s6_borrow = s6_borrow_candidate \&\& (s6_pool_ok ^ (s6_length[7:0] == 8'\''d77));
LOCKSTEP_PLANTED_counters := policer_top_counters.sv
LOCKSTEP_PLANTED_counters_FROM := low <= increment;
LOCKSTEP_PLANTED_counters_TO := low <= 24'\''d0;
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

.PHONY: lockstep-failures-short lockstep-failures-time $(foreach planted,$(LOCKSTEP_PLANTED),lockstep-failures-$(planted))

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

lockstep-failures: $(foreach planted,$(LOCKSTEP_PLANTED),lockstep-failures-$(planted)) lockstep-failures-short lockstep-failures-time
	@echo "LOCKSTEP FAILURES PASS"

# The committed reference against one written again from the release commit.
# This needs the repository's history, so no build step depends on it.
lockstep-reference-check:
	@rm -rf $(LOCKSTEP_BUILD)/reference
	@$(PYTHON) tests/lockstep/make_reference.py --out $(LOCKSTEP_BUILD)/reference
	@diff -r tests/lockstep/reference $(LOCKSTEP_BUILD)/reference \
		&& echo "PASS the committed reference is the one written from the release commit" \
		|| { echo "FAIL the committed reference differs from the release commit's"; exit 1; }
