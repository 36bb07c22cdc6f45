.PHONY: rates rates-failures

RATES_BUILD ?= build/rates
RATES_THREADS ?= 4
RATES_TIMEOUT ?= 300

# the simulator's own build by default; RATES_VERILATOR=verilator builds in Verilator
RATES_VERILATOR ?= $(SIM_VERILATOR)
$(RATES_BUILD)/%: VERILATOR = $(RATES_VERILATOR)

rates_files = tb/clock_gate_model.sv $(wildcard models/*.sv) $(call rtl_of,policer_top) tests/rates/rates_tb.sv

$(RATES_BUILD)/bench.stamp: FORCE
	$(call stamp,$(rates_files) tools/tools.mk tests/rates/rates.mk,$(RATES_VERILATOR))

$(RATES_BUILD)/Vrates_tb: $(RATES_BUILD)/bench.stamp
	@rm -rf $(RATES_BUILD)/obj && mkdir -p $(RATES_BUILD)
	@$(call verilate_bench,rates_tb,$(RATES_BUILD),$(RATES_THREADS),$(rates_files)) > $(RATES_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(RATES_BUILD)/build.log; echo "FAIL build: $(RATES_BUILD)/build.log"; echo "RATES FAIL"; exit 1; }

rates: $(RATES_BUILD)/Vrates_tb
	@start=$$(date +%s); \
	timeout $(RATES_TIMEOUT) $< > $(RATES_BUILD)/rates.log 2>&1; status=$$?; \
	$(PYTHON) tests/rates/rates_judge.py $(RATES_BUILD)/rates.log $$status --seconds $$(( $$(date +%s) - start ))

# Each bad case is its plusargs joined by commas, the seconds it may run and
# the check that must fail. The wrong tick is 5% off, the expectation at 480 is
# that of the reset tick, the burst mantissa is 10% short, the run cut at
# 300,000 cycles leaves the second tick's lines missing, and a window of 40 M
# cycles is killed by its 3-second limit. The fast child of slice 5 is written
# 11 mantissa steps (about 5%) short against the same expectation, and a fourth
# field names the only child whose rate lines may fail.
RATES_BAD_CASES := +tick_error=20:$(RATES_TIMEOUT):rate-391-pipe0-slow \
	+expect_tick=480:$(RATES_TIMEOUT):setting-391-slow \
	+burst_error=-21:$(RATES_TIMEOUT):burst-391 \
	+max_cycles=300000:$(RATES_TIMEOUT):rate-466-pipe7-fast \
	+window_ticks=100000,+max_cycles=100000000:3:simulator \
	+error_pipe=5,+fast_error=-11:$(RATES_TIMEOUT):rate-391-pipe5-fast:pipe5-fast

# $(call rates_failures,bench,folder,bad cases,judge options,closing line)
define rates_failures
	@mkdir -p $(2); start=$$(date +%s); failed=0; \
	for case in $(3); do \
		plusarg=$${case%%:*}; rest=$${case#*:}; seconds=$${rest%%:*}; rest=$${rest#*:}; \
		check=$${rest%%:*}; only=$${rest#$$check}; only=$${only#:}; \
		log=$(2)/$$check.log; \
		timeout $$seconds $(1) $$(echo $$plusarg | tr , ' ') > $$log 2>&1; status=$$?; \
		$(PYTHON) tests/rates/rates_judge.py $$log $$status $(4) > $$log.judged; judged=$$?; \
		others=$$(grep '^FAIL ' $$log.judged | grep -c -v -E "^FAIL rate-[0-9]+-$$only: "); \
		if [ $$judged -ne 0 ] && grep -q "^FAIL $$check: " $$log.judged \
			&& { [ $$check = simulator ] || ! grep -q '^FAIL simulator: ' $$log.judged; } \
			&& { [ -z "$$only" ] || [ $$others -eq 0 ]; }; then \
			echo "PASS $$plusarg: $$(grep -m 1 "^FAIL $$check: " $$log.judged)$${only:+ (no other line failed)}"; \
		elif [ -n "$$only" ] && [ $$others -ne 0 ]; then \
			echo "FAIL $$plusarg: $$others failed lines besides the rates of $$only, see $$log.judged"; failed=$$((failed + 1)); \
		else \
			echo "FAIL $$plusarg: $$check did not fail, see $$log.judged"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bad cases $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then echo "$(5) PASS"; else echo "$(5) FAIL"; exit 1; fi
endef

rates-failures: $(RATES_BUILD)/Vrates_tb
	$(call rates_failures,$<,$(RATES_BUILD)/failures,$(RATES_BAD_CASES),,RATES FAILURES)
