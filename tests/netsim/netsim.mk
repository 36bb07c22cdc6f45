FLOW_HOME ?= /opt/orfs/flow
LEVEL ?= policer_slice
NETSIM_THREADS ?= 4
NETSIM_STAGE ?= 3_place
NETSIM_ROOT := build/netsim
NETSIM_LEVELS := policer_slice policer_top
NETSIM_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# a level's results, which NETSIM_RESULTS_<level> can point elsewhere
netsim_results = $(or $(NETSIM_RESULTS_$(1)),build/$(1)/results/asap7/$(1)/base)

# The Makefile gives NETLIST the synthesized netlist by default, which has no
# chains yet, so only a NETLIST set on the command line replaces the placed one.
NETSIM_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(NETSIM_ROOT)/$(LEVEL)/$(NETSIM_STAGE).v)
NETSIM_SLICE_NETLIST ?= $(NETSIM_ROOT)/policer_slice/$(NETSIM_STAGE).v
NETSIM_SLICE_CHAINS ?= $(call netsim_results,policer_slice)/scan_chains.tsv
NETSIM_TOP_CHAINS ?= $(call netsim_results,policer_top)/scan_chains.tsv

# module:netlist:chain records of each netlist that the level simulates
netsim_parts = $(if $(filter policer_top,$(LEVEL)),\
	policer_slice:$(NETSIM_SLICE_NETLIST):$(NETSIM_SLICE_CHAINS) policer_top:$(NETSIM_NETLIST):$(NETSIM_TOP_CHAINS),\
	policer_slice:$(NETSIM_NETLIST):$(NETSIM_SLICE_CHAINS))
netsim_netlists = $(foreach part,$(netsim_parts),$(word 2,$(subst :, ,$(part))))
netsim_inputs = $(subst :, ,$(netsim_parts)) tests/netsim/$(LEVEL)_netsim.sv

# netlist of a stage, written from its database
define netsim_written
$(NETSIM_ROOT)/$(1)/%.v: $(call netsim_results,$(1))/%.odb
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@.new $$(PNR_EXE) -exit -no_init scripts/write_netlist.tcl \
		> $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(NETSIM_LEVELS),$(eval $(call netsim_written,$(level))))

.PHONY: scan-shift reset-sim netsim-inputs

netsim-inputs: $(filter $(NETSIM_ROOT)/%,$(netsim_netlists))
	@status=0; \
	case '$(LEVEL)' in policer_slice|policer_top) ;; *) echo 'FAIL LEVEL=$(LEVEL) is no level'; status=1 ;; esac; \
	test -n '$(NETSIM_CELL_MODELS)' || { echo 'FAIL no cell models under $(FLOW_HOME)'; status=1; }; \
	for input in $(filter-out policer_%,$(netsim_inputs)) $(NETSIM_CELL_MODELS) models/*.sv; do \
		test -s $$input || { echo "FAIL missing $$input"; status=1; }; \
	done; \
	exit $$status

# The kit's models are of RVT cells only. LVT and SLVT cells have the same
# function, so the simulated copy of the netlist names them as RVT.
# The top's copy holds the slice's netlist, for all eight slices.
$(NETSIM_ROOT)/$(LEVEL)/gates.v: FORCE | netsim-inputs
	@mkdir -p $(@D)
	@cat $(netsim_netlists) | sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t)_(L|SL) /\1_R /' > $@

# every flop of the level is a scan flop in the recorded chains, and the
# lengths for the testbench are counted from the records
$(NETSIM_ROOT)/$(LEVEL)/lengths.f: FORCE | netsim-inputs
	@mkdir -p $(@D)
	@for part in $(netsim_parts); do \
		module=$${part%%:*}; rest=$${part#*:}; netlist=$${rest%%:*}; chains=$${rest#*:}; \
		flops=$$(grep -cE '^ *(SDF|DFF)[A-Za-z0-9_]+ ' $$netlist); \
		recorded=$$(tail -n +2 $$chains | cut -f 3 | sort -u | wc -l); \
		if [ "$$flops" -eq "$$recorded" ] && [ "$$flops" -gt 0 ]; then \
			echo "PASS $$module flops on chains $$recorded of $$flops"; \
		else echo "FAIL $$module flops on chains $$recorded of $$flops"; exit 1; fi; \
	done
	@awk -F'\t' -v level=$(LEVEL) 'FNR == 1 { table++; next } \
		table == 1 { slice[$$1]++ } table == 2 { top[$$1]++ } \
		END { \
			if (level == "policer_slice") for (chain in slice) printf "+length_%d=%d\n", chain, slice[chain]; \
			else { \
				for (s = 0; s < 8; s++) for (chain in slice) printf "+length_%d=%d\n", 4 * s + chain, slice[chain]; \
				for (chain in top) printf "+length_%d=%d\n", chain, top[chain]; \
			} \
		}' $(NETSIM_SLICE_CHAINS) $(if $(filter policer_top,$(LEVEL)),$(NETSIM_TOP_CHAINS)) > $@

# $(call netsim_run,check,testbench,extra files)
define netsim_run
	@mkdir -p $(NETSIM_ROOT)/$(LEVEL)/$(1)
	@printf '%s\n' $(NETSIM_CELL_MODELS) models/*.sv $(NETSIM_ROOT)/$(LEVEL)/gates.v \
		tests/netsim/$(LEVEL)_netsim.sv tests/netsim/$(2).sv $(3) > $(NETSIM_ROOT)/$(LEVEL)/$(1)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(2),$(NETSIM_ROOT)/$(LEVEL)/$(1)/files.f,$(NETSIM_ROOT)/$(LEVEL)/$(1)/sim.log); \
	status=$$?; log=$(NETSIM_ROOT)/$(LEVEL)/$(1)/sim.log; \
	grep -E '^(PASS|FAIL) ' $$log; \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	echo "$(1) $(LEVEL) $(netsim_netlists): $${closing:-no result} in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! echo "$$closing" | grep -qE '^[1-9][0-9]* passed, 0 failed$$'; then \
		grep -vE '^(PASS|FAIL) ' $$log | tail -n 20; echo "FAIL $(LEVEL) $(1)"; exit 1; \
	fi
endef

scan-shift: $(NETSIM_ROOT)/$(LEVEL)/gates.v $(NETSIM_ROOT)/$(LEVEL)/lengths.f
	$(call netsim_run,scan-shift,netsim_scan_tb,-f $(NETSIM_ROOT)/$(LEVEL)/lengths.f)

reset-sim: $(NETSIM_ROOT)/$(LEVEL)/gates.v
	$(call netsim_run,reset-sim,netsim_reset_tb)
