# testbench on copies of the RTL built with other slice sizes

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 6
BENCH_SIZES ?= 256 1024
BENCH_SIZE_RUNS ?= rates ages
BENCH_PERIOD_NS ?= 0.889

bench_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/policer_top.json"))["files"]))')
bench_files := tb/clock_gate_model.sv models/*.sv $(bench_design_files) tb/policer_model.sv tb/policer_tb.sv

.PHONY: bench-sizes

bench-sizes: $(foreach children,$(BENCH_SIZES),build/bench-sizes/$(children)/passed)

# the RTL built with another number of children, by its macro alone
build/bench-sizes/%/Vpolicer_tb: FORCE
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -DPOLICER_CHILDREN=$* --top-module policer_tb --Mdir $(@D)/obj -o $(abspath $@) \
		$(bench_files) > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }

# a run passes when its last line is BENCH PASS
build/bench-sizes/%/passed: build/bench-sizes/%/Vpolicer_tb
	rm -f $@
	@for run in $(BENCH_SIZE_RUNS); do \
		$< +test=$$run +children=$* +period_ns=$(BENCH_PERIOD_NS) > $(@D)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(@D)/$$run.log | tail -n 1); \
		echo "children $* test=$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || exit 1; \
	done
	touch $@

.PHONY: FORCE
FORCE:
