.PHONY: rates-1024 rates-1024-failures

# the bench and bad-case rules of rates.mk are reused here
$(if $(value rates_failures),,$(error tests/rates/rates.mk must be included before rates_1024.mk))

RATES_1024_BUILD ?= build/rates-1024
RATES_1024_TIMEOUT ?= 300
RATES_1024_TICKS := 480

$(RATES_1024_BUILD)/%: VERILATOR = $(RATES_VERILATOR)

# the derivative's RTL at the size of its design listing, in the grade of 889 ps
rates_1024_files = tb/clock_gate_model.sv $(wildcard models/*.sv) $(call rtl_of,policer_top_1024) tests/rates/rates_tb.sv
rates_1024_defines = $(addprefix -D,$(call defines_of,policer_top_1024)) -DRATES_889PS

$(RATES_1024_BUILD)/bench.stamp: FORCE
	$(call stamp,$(rates_1024_files) tools/tools.mk tests/rates/rates.mk tests/rates/rates_1024.mk,$(RATES_VERILATOR) $(rates_1024_defines))

$(RATES_1024_BUILD)/Vrates_tb: $(RATES_1024_BUILD)/bench.stamp
	@rm -rf $(RATES_1024_BUILD)/obj && mkdir -p $(RATES_1024_BUILD)
	@$(call verilate_bench,rates_tb,$(RATES_1024_BUILD),$(RATES_THREADS),$(rates_1024_defines) $(rates_1024_files)) \
		> $(RATES_1024_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(RATES_1024_BUILD)/build.log; echo "FAIL build: $(RATES_1024_BUILD)/build.log"; echo "RATES FAIL"; exit 1; }

rates-1024: $(RATES_1024_BUILD)/Vrates_tb
	@start=$$(date +%s); \
	timeout $(RATES_1024_TIMEOUT) $< > $(RATES_1024_BUILD)/rates.log 2>&1; status=$$?; \
	$(PYTHON) tests/rates/rates_judge.py $(RATES_1024_BUILD)/rates.log $$status --ticks $(RATES_1024_TICKS) \
		--seconds $$(( $$(date +%s) - start ))

# The cases of rates.mk at the reset tick: a tick 5% long, the expectation at
# the 1.25 GHz grade's tick of 466, a burst mantissa 10% short, a run cut at
# 300,000 cycles before any rate line, and a killed simulator. The fast child
# of slice 4, in the upper half of the children, is written 13 mantissa steps
# (about 5%) short, and only its rate line may fail.
RATES_1024_BAD_CASES := +tick_error=24:$(RATES_1024_TIMEOUT):rate-480-pipe0-slow \
	+expect_tick=466:$(RATES_1024_TIMEOUT):setting-480-slow \
	+burst_error=-18:$(RATES_1024_TIMEOUT):burst-480 \
	+max_cycles=300000:$(RATES_1024_TIMEOUT):rate-480-pipe7-fast \
	+window_ticks=100000,+max_cycles=100000000:3:simulator \
	+error_pipe=4,+fast_error=-13:$(RATES_1024_TIMEOUT):rate-480-pipe4-fast:pipe4-fast

rates-1024-failures: $(RATES_1024_BUILD)/Vrates_tb
	$(call rates_failures,$<,$(RATES_1024_BUILD)/failures,$(RATES_1024_BAD_CASES),--ticks $(RATES_1024_TICKS),RATES 1024 FAILURES)
