.PHONY: lockstep-1024 lockstep-1024-failures lockstep-1024-reference-check

# the rules and planted differences of lockstep.mk are reused here
$(if $(LOCKSTEP_PLANTED_meter),,$(error tests/lockstep/lockstep.mk must be included before lockstep_1024.mk))

LOCKSTEP_1024_BUILD ?= build/lockstep-1024
$(if $(strip $(LOCKSTEP_1024_BUILD)),,$(error LOCKSTEP_1024_BUILD is empty))
LOCKSTEP_1024_SEEDS ?= 1 2 3 4
LOCKSTEP_1024_CYCLES ?= 500000
LOCKSTEP_1024_TIMEOUT_S ?= 600
LOCKSTEP_1024_RTL ?= rtl
LOCKSTEP_1024_PLUSARGS ?= +follow_map +quiet_resets +min_accesses=50 +min_upper=10000

$(LOCKSTEP_1024_BUILD)/%: VERILATOR = $(LOCKSTEP_VERILATOR)

# Release 1.4 at 1,024 children, with its parent map in flops, is the
# reference of the derivative, whose RTL takes the size from its design listing.
lockstep_1024_reference = $(filter %_pkg.sv,$(wildcard tests/lockstep/reference_1024/*.sv)) \
	$(filter-out %_pkg.sv,$(wildcard tests/lockstep/reference_1024/*.sv))
lockstep_1024_defines = $(addprefix -D,$(call defines_of,policer_top_1024)) \
	-DLOCKSTEP_REFERENCE_TOP=r14_policer_top -DLOCKSTEP_REFERENCE_PACKAGE=r14_policer_pkg
lockstep_1024_files = tb/clock_gate_model.sv models/*.sv $(patsubst rtl/%,$(1)/%,$(call rtl_of,policer_top_1024)) \
	$(lockstep_1024_reference) tests/lockstep/lockstep_tb.sv

# $(call lockstep_1024_build,folder,rtl folder)
define lockstep_1024_build
	@mkdir -p $(1)
	@test -n '$(lockstep_1024_reference)' || { echo "FAIL no reference in tests/lockstep/reference_1024"; exit 1; }
	@for file in $(call lockstep_1024_files,$(2)); do test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done
	@start=$$(date +%s); \
	$(call verilate_bench,lockstep_tb,$(1),$(LOCKSTEP_THREADS),$(lockstep_1024_defines) $(call lockstep_1024_files,$(2))) \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "FAIL build of the lockstep bench on $(2)"; exit 1; }; \
	echo "built the lockstep bench at 1,024 children on $(2) in $$(( $$(date +%s) - start )) s"
endef

$(LOCKSTEP_1024_BUILD)/rtl/Vlockstep_tb: FORCE
	$(call lockstep_1024_build,$(@D),$(LOCKSTEP_1024_RTL))

lockstep-1024: LOCKSTEP_SEEDS = $(LOCKSTEP_1024_SEEDS)
lockstep-1024: LOCKSTEP_CYCLES = $(LOCKSTEP_1024_CYCLES)
lockstep-1024: LOCKSTEP_TIMEOUT_S = $(LOCKSTEP_1024_TIMEOUT_S)
lockstep-1024: LOCKSTEP_PLUSARGS = $(LOCKSTEP_1024_PLUSARGS)
lockstep-1024: $(LOCKSTEP_1024_BUILD)/rtl/Vlockstep_tb
	$(call lockstep_seeds,$(LOCKSTEP_1024_BUILD)/rtl)
	@echo "LOCKSTEP 1024 PASS"

# Planted differences in copies of the RTL, each of which must fail the bench
# at its first differing port: the meter's borrow of lockstep.mk, queued
# descriptors that keep their parent across a map write of their child, and a
# lookup that misses the map write of the cycle before. The last exists only
# where the map is held in SRAM.
LOCKSTEP_1024_PLANTED := meter queue map
LOCKSTEP_1024_PLANTED_meter := $(LOCKSTEP_PLANTED_meter)
LOCKSTEP_1024_PLANTED_meter_FROM := $(LOCKSTEP_PLANTED_meter_FROM)
LOCKSTEP_1024_PLANTED_meter_TO := $(LOCKSTEP_PLANTED_meter_TO)
LOCKSTEP_1024_PLANTED_queue := policer_slice_queue.sv
LOCKSTEP_1024_PLANTED_queue_FROM := corrected\[slot\]\.parent = map_parent;
LOCKSTEP_1024_PLANTED_queue_TO := corrected[slot].parent = entries[slot].parent;
LOCKSTEP_1024_PLANTED_map := policer_slice_parent_map.sv
LOCKSTEP_1024_PLANTED_map_FROM := assign last_write_match = last_write_valid && last_write_child == lookup_child;
LOCKSTEP_1024_PLANTED_map_TO := assign last_write_match = 1'\''b0;
LOCKSTEP_1024_FAILURE_SEED = $(firstword $(LOCKSTEP_1024_SEEDS))

define lockstep_1024_planted
$(LOCKSTEP_1024_BUILD)/failures/$(1)/rtl/$(LOCKSTEP_1024_PLANTED_$(1)): FORCE
	@rm -rf $$(@D) && mkdir -p $$(@D) && cp $(LOCKSTEP_1024_RTL)/*.sv $$(@D)/
	@sed -i 's/$(LOCKSTEP_1024_PLANTED_$(1)_FROM)/$(LOCKSTEP_1024_PLANTED_$(1)_TO)/' $$@
	@test $$$$(diff $(LOCKSTEP_1024_RTL)/$(LOCKSTEP_1024_PLANTED_$(1)) $$@ | grep -c '^>') -eq 1 \
		|| { echo "FAIL the planted $(1) difference is not one line of $(LOCKSTEP_1024_PLANTED_$(1))"; exit 1; }

lockstep-1024-failures-$(1): $(LOCKSTEP_1024_BUILD)/failures/$(1)/rtl/$(LOCKSTEP_1024_PLANTED_$(1))
	$$(call lockstep_1024_build,$(LOCKSTEP_1024_BUILD)/failures/$(1),$(LOCKSTEP_1024_BUILD)/failures/$(1)/rtl)
	@folder=$(LOCKSTEP_1024_BUILD)/failures/$(1); \
	sh tests/lockstep/run_seed.sh $$$$folder/Vlockstep_tb $$$$folder/seed.log $(LOCKSTEP_1024_TIMEOUT_S) \
		$(LOCKSTEP_1024_FAILURE_SEED) $(LOCKSTEP_1024_CYCLES) $(LOCKSTEP_1024_PLUSARGS) > $$$$folder/result.txt; \
	first=$$$$(grep -m 1 '^LOCKSTEP MISMATCH cycle [0-9]* port ' $$$$folder/seed.log); \
	if grep -q '^FAIL ' $$$$folder/result.txt && grep -qx 'LOCKSTEP FAIL' $$$$folder/seed.log && [ -n "$$$$first" ]; then \
		echo "PASS planted $(1) difference fails the bench at 1,024 children: $$$${first#LOCKSTEP MISMATCH }"; \
	else echo "FAIL planted $(1) difference in $(LOCKSTEP_1024_PLANTED_$(1)) passes the bench at 1,024 children"; \
		cat $$$$folder/result.txt; exit 1; fi
endef

$(foreach planted,$(LOCKSTEP_1024_PLANTED),$(eval $(call lockstep_1024_planted,$(planted))))

.PHONY: lockstep-1024-failures-short $(foreach planted,$(LOCKSTEP_1024_PLANTED),lockstep-1024-failures-$(planted))

# a run of 2,000 cycles, too short for the floor of the stimulus
lockstep-1024-failures-short: $(LOCKSTEP_1024_BUILD)/rtl/Vlockstep_tb
	@folder=$(LOCKSTEP_1024_BUILD)/rtl; \
	sh tests/lockstep/run_seed.sh $$folder/Vlockstep_tb $$folder/short.log 60 $(LOCKSTEP_1024_FAILURE_SEED) 2000 \
		$(LOCKSTEP_1024_PLUSARGS) > $$folder/short.txt; \
	short=$$(grep -c '^LOCKSTEP SHORT ' $$folder/short.log); \
	if grep -q '^FAIL ' $$folder/short.txt && [ $$short -gt 0 ] && ! grep -q '^LOCKSTEP MISMATCH' $$folder/short.log; then \
		echo "PASS a run of 2000 cycles at 1,024 children fails the floor of the stimulus on $$short counts"; \
	else echo "FAIL a run of 2000 cycles at 1,024 children passes the floor of the stimulus"; cat $$folder/short.txt; exit 1; fi

lockstep-1024-failures: $(foreach planted,$(LOCKSTEP_1024_PLANTED),lockstep-1024-failures-$(planted)) \
	lockstep-1024-failures-short
	@echo "LOCKSTEP 1024 FAILURES PASS"

# the committed reference against one written again from the release commit
lockstep-1024-reference-check:
	@rm -rf $(LOCKSTEP_1024_BUILD)/reference
	@$(PYTHON) tests/lockstep/make_reference.py --commit 7e1b2cf --no-patches --prefix r14_ --children 1024 \
		--out $(LOCKSTEP_1024_BUILD)/reference
	@diff -r tests/lockstep/reference_1024 $(LOCKSTEP_1024_BUILD)/reference \
		&& echo "PASS the committed reference at 1,024 children is the one written from release 1.4" \
		|| { echo "FAIL the committed reference at 1,024 children differs from release 1.4's"; exit 1; }
