GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR_EXE ?= laypnr
SIM ?= poppy
VERILATOR ?= verilator
# the simulator's own build of a Verilator bench, which takes Verilator's options
SIM_VERILATOR ?= $(SIM) verilate

# lines of the tools' logs that the project's make rules read: the synthesis
# summary, and the equivalence checker's verdict
SYNTH_SUMMARY_PATTERN := FLOW-040|FLOW-042
EQUIV_VERDICT_PATTERN := Verdict: .*
EQUIV_PASS_LINE := Verdict: EQUIVALENT (exit 0)
EQUIV_FAIL_PATTERN := NOT-EQUIVALENT

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 3600

ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma := ,
empty :=
space := $(empty) $(empty)

SRAMS := fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64 fakeram7_64x28
CELL_LIBS = $(foreach vt,L R SL,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_*.lib*)))
SRAM_LIBS = $(foreach sram,$(SRAMS),$(ASAP7_LIB_DIR)/$(sram).lib)

# synthesis: $(call synthesize,top,sdc,netlist,report folder,sources,macros defined)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_DEFINES='$(6)' \
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# the slices stay boxes in the top's netlist, so they do in its reference too
reference_boxes = $(if $(filter policer_top,$(1)),--blackbox policer_slice)

# equivalence of a netlist with the RTL: $(call prove,top,netlist,hints,folder,sources,macros defined)
# The checker refuses linked paths and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Scan outputs are taken off
# both sides because the chains exist only in the netlist.
define prove
	rm -rf $(4) && mkdir -p $(4)/in
	perl -0pe 's/,\s*scan_out\b(?=[\s,)])//; s/^(\s*)output(\s.*?\bscan_out;)/$$1wire$$2/m' \
		$(2) > $(4)/in/netlist.v
	$(GATESYN) ref --top $(1) $(call reference_boxes,$(1)) $(addprefix -D ,$(6)) \
		$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(4)/in/reference.findings -o $(4)/in/reference.v $(5) > $(4)/reference.log 2>&1 \
		|| { tail -n 20 $(4)/reference.log; exit 1; }
	$(if $(wildcard $(3)),cp -r $(3) $(4)/in/hints)
	sed -e 's|@TOP@|$(1)|' \
		-e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)'))|" \
		-e "s|@HINTS@|$(if $(wildcard $(3)),'in/hints')|" \
		-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		tools/equiv.yaml.in > $(4)/job.yaml
	cd -P $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 3 run.log; exit $$status
endef

# equivalence of a unit below a level, whose ports can lack the scan enable
# and the clock: $(call prove_unit,top,netlist,hints,folder,sources)
# Units have no scan chains, so no port is taken off. The job holds scan_en at
# 0 only where the unit has it, and a unit without clk gets no clock.
define prove_unit
	rm -rf $(4) && mkdir -p $(4)/in
	cp $(2) $(4)/in/netlist.v
	$(GATESYN) ref --top $(1) $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
		--findings $(4)/in/reference.findings -o $(4)/in/reference.v $(5) > $(4)/reference.log 2>&1 \
		|| { tail -n 20 $(4)/reference.log; exit 1; }
	$(if $(wildcard $(3)),cp -r $(3) $(4)/in/hints)
	ports=$$(sed -n '/^module $(1)\b/,/;/p' $(4)/in/netlist.v); \
	test -n "$$ports" || { echo "no module $(1) in $(2)"; exit 1; }; \
	sed -e 's|@TOP@|$(1)|' \
		-e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)'))|" \
		-e "s|@HINTS@|$(if $(wildcard $(3)),'in/hints')|" \
		-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
		$$(echo "$$ports" | grep -qw scan_en || echo '-e /^constants:/d') \
		$$(echo "$$ports" | grep -qw clk || echo '-e /^clock:/d') \
		tools/equiv.yaml.in > $(4)/job.yaml
	cd -P $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -n 3 run.log; exit $$status
endef

# four-state simulation from X with zero-delay cells: $(call simulate,top,file list,log)
simulate = $(SIM) sim -nospecify --threads $(NETSIM_THREADS) --top $(1) -f $(2) > $(3) 2>&1

# a testbench in Verilator, compiled on the given jobs and run on one thread:
# $(call verilate_bench,top,build folder,jobs,files)
verilate_bench = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-j $(3) --top-module $(1) --Mdir $(2)/obj -o $(abspath $(2))/V$(1) $(4)

# gates of a functional ECO, built for area from the SS cells: $(call synthesize_gates,top,netlist,sources)
synthesize_gates = $(GATESYN) --top $(1) $(foreach lib,$(CELL_LIBS),--lib $(lib)) --threads $(SYNTH_THREADS) \
	$(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') -o $(2) $(3)

# gates of a metal-only change, built from the cell types named in a file
# (the spares' types) and no other, for the timing of its own constraints:
# $(call synthesize_spares,top,netlist,sources,cell list,sdc)
synthesize_spares = $(PYTHON) -c 'import gzip, re, sys; \
	allowed = set(open(sys.argv[1]).read().split()); \
	names = {name for path in sys.argv[2:] for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", \
		(gzip.open if path.endswith(".gz") else open)(path, "rt").read(), re.M)}; \
	missing = allowed - names; \
	sys.exit(f"no Liberty cell {sorted(missing)[0]}") if missing else None; \
	print("\n".join(f"--dont-use {name}" for name in sorted(names - allowed)))' \
	$(4) $(CELL_LIBS) > $(2).dont_use && \
	$(GATESYN) --top $(1) $(foreach lib,$(CELL_LIBS),--lib $(lib)) --threads $(SYNTH_THREADS) --same-polarity \
		--sdc $(5) $$(cat $(2).dont_use) -o $(2) $(3)

# the team's tool commands, for the checks that CI makes before it starts
.PHONY: tools-list
tools-list:
	@echo $(GATESYN) $(PNR_EXE) $(SIM) $(EQCHECK)
