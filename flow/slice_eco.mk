# Release 1.3's metal-only change of the slice. The patch is synthesized onto
# the spares' cell types alone and mapped onto the free spares of the routed
# base. The edits join pins to nets and nothing else, the changed nets are
# routed in a scratch session that holds every other net as special wiring,
# and their wires are spliced into the base's layout. The final stage then
# extracts it and writes the GDS and views of policer_slice_eco.

SLICE_ECO_WORK ?= $(LAYOUT_BUILD)/policer_slice_eco
SLICE_ECO_RESULTS := $(SLICE_ECO_WORK)/results/asap7/policer_slice/base
SLICE_ECO_VIEWS = $(addprefix $(SLICE_ECO_RESULTS)/,policer_slice.lef policer_slice_slow.lib policer_slice_fast.lib)
SLICE_ECO_STAGE := $(LAYOUT_BUILD)/slice_eco/stage
SLICE_ECO_PATCH_SOURCE := $(LAYOUT_ROOT)/eco/yellow_drop_patch.sv
SLICE_ECO_PATCH_SDC := $(LAYOUT_ROOT)/eco/yellow_drop_patch.sdc
SLICE_ECO_MAP := $(LAYOUT_ROOT)/eco/yellow_drop_map.tsv
SLICE_ECO_SCRIPTS := $(addprefix $(LAYOUT_ROOT)/,flow/policer_slice/metal_only.tcl flow/policer_slice/metal_route.tcl \
	flow/policer_slice/metal_load.tcl scripts/spare_splice.py scripts/eco_splice.py scripts/def_splice_nets.py)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
METAL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MEMORY_LEFS)
METAL_THREADS ?= 4

# In release 1.3 every output pin had a spare of each type within 18 um, and a
# spare buffer cost a base path about 2 ps for each um from its tap. The limit
# keeps the nearest group in reach and stops a patch that would go on to the
# next one.
METAL_SPARE_LIMIT_UM ?= 20

SLICE_ECO_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(SLICE_ECO_RESULTS)/5_route.odb -o $(SLICE_ECO_RESULTS)/5_route.sdc \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/policer_slice/config.mk \
	WORK_HOME=$(SLICE_ECO_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

.PHONY: slice-metal slice-metal-final slice-metal-abstract slice-metal-failures

# the spares' types, a patch flop standing for the spare scan flop of the same flavour
$(SLICE_ECO_STAGE)/types.txt: $(SLICE_RESULTS)/6_final.def
	mkdir -p $(@D)
	sed -n 's/^ *- spare_[0-9]*_[a-z0-9]*_[0-9]* \([A-Za-z0-9_]*\) .*/\1/p' $< | sort -u > $@.new
	grep -q . $@.new || { echo "no spare cells in $<"; exit 1; }
	sed -n 's/^SDFHx1_ASAP7_75t_\(.*\)/DFFHQNx1_ASAP7_75t_\1/p' $@.new >> $@.new
	mv $@.new $@

$(SLICE_ECO_STAGE)/patch.v: $(SLICE_ECO_STAGE)/types.txt $(SLICE_ECO_PATCH_SOURCE) $(SLICE_ECO_PATCH_SDC) \
		$(LAYOUT_ROOT)/tools/tools.mk
	$(call synthesize_spares,policer_slice_yellow_drop_patch,$@,$(SLICE_ECO_PATCH_SOURCE),$<,$(SLICE_ECO_PATCH_SDC)) \
		> $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/patch.log

$(SLICE_ECO_STAGE)/splice.tcl: $(SLICE_ECO_STAGE)/patch.v $(SLICE_ECO_MAP) $(SLICE_RESULTS)/6_final.def $(SLICE_ECO_SCRIPTS)
	$(PYTHON) $(LAYOUT_ROOT)/scripts/spare_splice.py $< $(SLICE_ECO_MAP) --def $(SLICE_RESULTS)/6_final.def \
		$(addprefix --lef ,$(METAL_LEFS)) --buffer-inputs --limit-um $(METAL_SPARE_LIMIT_UM) \
		--table $(@D)/spares_used.tsv -o $@.new | tee $(@D)/splice.log
	mv $@.new $@

# edits, routing of the changed nets and the splice of their wires; a failed
# step leaves no database for the final stage
slice-metal: $(SLICE_ECO_RESULTS)/6_1_fill.odb

$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(SLICE_ECO_STAGE)/splice.tcl $(SLICE_RESULTS)/6_final.odb
	rm -f $@ $(SLICE_ECO_STAGE)/patched.def $(SLICE_ECO_STAGE)/routed.def $(SLICE_ECO_STAGE)/spliced.def
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO_WORK)/logs/asap7/policer_slice/base
	METAL_BASE_ODB=$(SLICE_RESULTS)/6_final.odb METAL_SPLICE=$< METAL_NETS=$(SLICE_ECO_STAGE)/nets.txt \
	METAL_DEF_OUT=$(SLICE_ECO_STAGE)/patched.def \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_only.tcl \
		> $(SLICE_ECO_STAGE)/edits.log 2>&1 || { tail -n 5 $(SLICE_ECO_STAGE)/edits.log; exit 1; }
	@grep 'FLW-0954' $(SLICE_ECO_STAGE)/edits.log
	METAL_LEFS='$(METAL_LEFS)' METAL_DEF_IN=$(SLICE_ECO_STAGE)/patched.def METAL_NETS=$(SLICE_ECO_STAGE)/nets.txt \
	METAL_DEF_OUT=$(SLICE_ECO_STAGE)/routed.def METAL_DRC_REPORT=$(SLICE_ECO_STAGE)/route_drc.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_route.tcl \
		> $(SLICE_ECO_STAGE)/route.log 2>&1 || { tail -n 5 $(SLICE_ECO_STAGE)/route.log; exit 1; }
	@grep 'FLW-0962' $(SLICE_ECO_STAGE)/route.log
	$(PYTHON) $(LAYOUT_ROOT)/scripts/def_splice_nets.py $(SLICE_ECO_STAGE)/patched.def $(SLICE_ECO_STAGE)/routed.def \
		--nets $(SLICE_ECO_STAGE)/nets.txt -o $(SLICE_ECO_STAGE)/spliced.def
	METAL_LEFS='$(METAL_LEFS)' METAL_DEF_IN=$(SLICE_ECO_STAGE)/spliced.def METAL_ODB_OUT=$@.new \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_load.tcl \
		> $(SLICE_ECO_STAGE)/load.log 2>&1 || { tail -n 5 $(SLICE_ECO_STAGE)/load.log; exit 1; }
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	cp $(SLICE_RESULTS)/scan_chains.tsv $(SLICE_ECO_RESULTS)/scan_chains.tsv
	mv $@.new $@

# the final stage, run anew whenever the spliced database changes
slice-metal-final: $(SLICE_ECO_RESULTS)/6_final.gds

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_1_fill.odb
	rm -f $(SLICE_ECO_WORK)/logs/asap7/policer_slice/base/6_report.log $(SLICE_ECO_RESULTS)/6_final.* \
		$(SLICE_ECO_RESULTS)/6_1_merged.gds
	$(SLICE_ECO_FLOW) finish

# timing views and abstract, one session a corner, as for the base
slice-metal-abstract: $(SLICE_ECO_RESULTS)/policer_slice.lef

$(SLICE_ECO_RESULTS)/policer_slice.lef: $(SLICE_ECO_RESULTS)/6_final.gds
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_views.odb
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(SLICE_ECO_RESULTS)/6_final.sdc > $(SLICE_ECO_RESULTS)/6_views.sdc
	$(SLICE_ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=slow
	$(SLICE_ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=typical
	$(SLICE_ECO_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=fast

# The stage must stop with its own message where a patch cell finds no free
# spare of its type. The bad input is a copy of the base layout that keeps one
# spare of each logic type and no more, mapped with the limit beyond the die
# so that only the count can stop it.
SLICE_ECO_STOP := $(LAYOUT_BUILD)/slice_eco/no_spare

slice-metal-failures: $(SLICE_ECO_STAGE)/patch.v
	@rm -rf $(SLICE_ECO_STOP) && mkdir -p $(SLICE_ECO_STOP)
	@awk '/^ *- spare_[0-9]+_[a-z0-9]+_[0-9]+ / { split($$2, part, "_"); \
		if (part[3] != "flop" && (part[2] != "00" || part[4] != "0")) next } { print }' $(SLICE_RESULTS)/6_final.def > $(SLICE_ECO_STOP)/base.def
	@$(PYTHON) $(LAYOUT_ROOT)/scripts/spare_splice.py $(SLICE_ECO_STAGE)/patch.v $(SLICE_ECO_MAP) \
		--def $(SLICE_ECO_STOP)/base.def $(addprefix --lef ,$(METAL_LEFS)) --limit-um 1000 --table $(SLICE_ECO_STOP)/used.tsv \
		-o $(SLICE_ECO_STOP)/splice.tcl > $(SLICE_ECO_STOP)/splice.log 2>&1; status=$$?; \
	message=$$(grep -m 1 'no free spare of type' $(SLICE_ECO_STOP)/splice.log); \
	if [ $$status -ne 0 ] && [ -n "$$message" ] && [ ! -f $(SLICE_ECO_STOP)/splice.tcl ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result no_spare: exit $$status, $${message:-no stop of the stage}"; [ $$result = PASS ]
