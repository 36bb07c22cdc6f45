# the patch, which has no default
METAL_PATCH_SOURCE ?=
METAL_PATCH_SDC ?=
METAL_PATCH_MAP ?=

METAL_BASE_DEF ?= $(SLICE_RESULTS)/6_final.def
METAL_BASE_ODB ?= $(SLICE_RESULTS)/6_final.odb
METAL_WORK ?= $(LAYOUT_BUILD)/metal_only
METAL_THREADS ?= 2

# In release 1.3 every output pin had a spare of each type within 18 um, and a
# spare buffer cost a base path about 2 ps for each um from its tap. The limit
# keeps the nearest group in reach and stops a patch that would go on to the
# next one.
METAL_SPARE_LIMIT_UM ?= 20

METAL_STAGE = $(METAL_WORK)/stage
METAL_RESULTS = $(METAL_WORK)/results/asap7/policer_slice/base
METAL_CASES = $(METAL_WORK)/cases
METAL_TESTS := $(LAYOUT_ROOT)/tests/metal_only
METAL_SCRIPTS := $(addprefix $(LAYOUT_ROOT)/,flow/policer_slice/metal_only.tcl flow/policer_slice/metal_route.tcl \
	flow/policer_slice/metal_load.tcl scripts/spare_splice.py scripts/eco_splice.py scripts/def_splice_nets.py)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
METAL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_MEMORY_LEFS)

.PHONY: slice-metal slice-metal-failures METAL_FORCE

metal_given = @for given in 'METAL_PATCH_SOURCE $(METAL_PATCH_SOURCE)' 'METAL_PATCH_SDC $(METAL_PATCH_SDC)' \
		'METAL_PATCH_MAP $(METAL_PATCH_MAP)'; do set -- $$given; \
	[ -n "$$2" ] && [ -f "$$2" ] || { echo "$$1 must name a file: the metal-only stage has no default patch"; exit 1; }; done

# The stage's inputs and settings by content, in a stamp that is rewritten
# only when one of them changes, so that a new patch, base or limit reruns
# the stage and a file that is only touched does not. The cases of the test
# patch have a stamp of their own.
$(METAL_STAGE)/inputs.stamp: $(METAL_BASE_DEF) METAL_FORCE
	$(metal_given)
	$(call stamp,$(METAL_PATCH_SOURCE) $(METAL_PATCH_SDC) $(METAL_PATCH_MAP) $(METAL_BASE_DEF) $(METAL_BASE_ODB) \
		$(METAL_BASE_ODB:.odb=.sdc) $(METAL_SCRIPTS) $(LAYOUT_ROOT)/tools/tools.mk,$(METAL_SPARE_LIMIT_UM) $(METAL_THREADS))

$(METAL_CASES)/inputs.stamp: $(METAL_BASE_DEF) METAL_FORCE
	$(call stamp,$(METAL_BASE_DEF) $(METAL_SCRIPTS) $(addprefix $(METAL_TESTS)/,test_patch.sv test_patch.sdc test_map.tsv cases.py) \
		$(LAYOUT_ROOT)/tools/tools.mk,$(METAL_SPARE_LIMIT_UM) $(METAL_THREADS))

# the spares' types, a patch flop standing for the spare scan flop of the same flavour
$(METAL_STAGE)/types.txt $(METAL_CASES)/types.txt: %/types.txt: %/inputs.stamp
	mkdir -p $(@D)
	sed -n 's/^ *- spare_[0-9]*_[a-z0-9]*_[0-9]* \([A-Za-z0-9_]*\) .*/\1/p' $(METAL_BASE_DEF) | sort -u > $@.new
	grep -q . $@.new || { echo "no spare cells in $(METAL_BASE_DEF)"; exit 1; }
	sed -n 's/^SDFHx1_ASAP7_75t_\(.*\)/DFFHQNx1_ASAP7_75t_\1/p' $@.new >> $@.new
	mv $@.new $@

# $(call metal_synthesize,source,sdc): the patch's one module on the spares' types
metal_synthesize = @$(call synthesize_spares,$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1)),$@,$(1),$<,$(2)) \
	> $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }; \
	echo "$(notdir $(1)): $$(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' $@) cells on the spares' types"

$(METAL_STAGE)/patch.v $(METAL_CASES)/patch.v: SYNTH_THREADS = $(METAL_THREADS)

$(METAL_STAGE)/patch.v: $(METAL_STAGE)/types.txt $(METAL_STAGE)/inputs.stamp
	$(metal_given)
	rm -f $(METAL_RESULTS)/6_1_fill.odb
	$(call metal_synthesize,$(METAL_PATCH_SOURCE),$(METAL_PATCH_SDC))

# $(call metal_splice,patch,map,base DEF,limit,table,edits)
metal_splice = $(PYTHON) $(LAYOUT_ROOT)/scripts/spare_splice.py $(1) $(2) --def $(3) $(addprefix --lef ,$(METAL_LEFS)) \
	--buffer-inputs --limit-um $(4) --table $(5) -o $(6)

$(METAL_STAGE)/splice.tcl: $(METAL_STAGE)/patch.v $(METAL_STAGE)/inputs.stamp
	$(metal_given)
	rm -f $@.new $(METAL_RESULTS)/6_1_fill.odb
	$(call metal_splice,$<,$(METAL_PATCH_MAP),$(METAL_BASE_DEF),$(METAL_SPARE_LIMIT_UM),$(@D)/spares_used.tsv,$@.new) \
		> $(@D)/splice.log 2>&1; status=$$?; cat $(@D)/splice.log; exit $$status
	mv $@.new $@

# edits, routing of the changed nets and the splice of their wires; a failed
# step of the stage leaves no database
slice-metal: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_STAGE)/splice.tcl $(METAL_STAGE)/inputs.stamp
	rm -f $@ $(METAL_STAGE)/patched.def $(METAL_STAGE)/routed.def $(METAL_STAGE)/spliced.def
	mkdir -p $(METAL_RESULTS)
	METAL_BASE_ODB=$(METAL_BASE_ODB) METAL_SPLICE=$< METAL_NETS=$(METAL_STAGE)/nets.txt \
	METAL_DEF_OUT=$(METAL_STAGE)/patched.def \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_only.tcl \
		> $(METAL_STAGE)/edits.log 2>&1 || { tail -n 5 $(METAL_STAGE)/edits.log; exit 1; }
	@grep 'FLW-0954' $(METAL_STAGE)/edits.log
	METAL_LEFS='$(METAL_LEFS)' METAL_DEF_IN=$(METAL_STAGE)/patched.def METAL_NETS=$(METAL_STAGE)/nets.txt \
	METAL_DEF_OUT=$(METAL_STAGE)/routed.def METAL_DRC_REPORT=$(METAL_STAGE)/route_drc.rpt \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_route.tcl \
		> $(METAL_STAGE)/route.log 2>&1 || { tail -n 5 $(METAL_STAGE)/route.log; exit 1; }
	@grep 'FLW-0962' $(METAL_STAGE)/route.log
	$(PYTHON) $(LAYOUT_ROOT)/scripts/def_splice_nets.py $(METAL_STAGE)/patched.def $(METAL_STAGE)/routed.def \
		--nets $(METAL_STAGE)/nets.txt -o $(METAL_STAGE)/spliced.def
	METAL_LEFS='$(METAL_LEFS)' METAL_DEF_IN=$(METAL_STAGE)/spliced.def METAL_ODB_OUT=$@.new \
		$(PNR_EXE) -exit -no_init -threads $(METAL_THREADS) $(LAYOUT_ROOT)/flow/policer_slice/metal_load.tcl \
		> $(METAL_STAGE)/load.log 2>&1 || { tail -n 5 $(METAL_STAGE)/load.log; exit 1; }
	cp $(METAL_BASE_ODB:.odb=.sdc) $(METAL_RESULTS)/6_1_fill.sdc
	cp $(dir $(METAL_BASE_ODB))scan_chains.tsv $(METAL_RESULTS)/scan_chains.tsv
	mv $@.new $@

# The test patch of tests/metal_only is mapped onto copies of the base: the
# base as it is, where every cell must land within the limit, a copy with one
# spare of each logic type, mapped with the limit beyond the die so that only
# the count can stop it, and a copy without the spares within the limit of the
# map's cells.
METAL_UNLIMITED_UM := 1000

$(METAL_CASES)/patch.v: $(METAL_CASES)/types.txt $(METAL_CASES)/inputs.stamp
	$(call metal_synthesize,$(METAL_TESTS)/test_patch.sv,$(METAL_TESTS)/test_patch.sdc)

# $(call metal_case,case,base DEF,limit,stop message; none where the patch must map)
metal_case = $(PYTHON) $(METAL_TESTS)/cases.py run $(1) --log $(METAL_CASES)/$(1)/splice.log \
	--table $(METAL_CASES)/$(1)/used.tsv --output $(METAL_CASES)/$(1)/splice.tcl --limit-um $(3) \
	$(if $(4),--stop '$(4)') -- $(call metal_splice,$(METAL_CASES)/patch.v,$(METAL_TESTS)/test_map.tsv,$(2),$(3),\
	$(METAL_CASES)/$(1)/used.tsv,$(METAL_CASES)/$(1)/splice.tcl) || failed=$$((failed + 1))

slice-metal-failures: $(METAL_CASES)/patch.v
	@rm -rf $(addprefix $(METAL_CASES)/,within_limit no_spare far_spare)
	@mkdir -p $(addprefix $(METAL_CASES)/,within_limit no_spare far_spare)
	@$(PYTHON) $(METAL_TESTS)/cases.py copy $(METAL_BASE_DEF) --one-each -o $(METAL_CASES)/no_spare/base.def
	@$(PYTHON) $(METAL_TESTS)/cases.py copy $(METAL_BASE_DEF) --clear-around $(METAL_TESTS)/test_map.tsv \
		--radius-um $(METAL_SPARE_LIMIT_UM) $(addprefix --lef ,$(METAL_LEFS)) -o $(METAL_CASES)/far_spare/base.def
	@failed=0; \
	$(call metal_case,within_limit,$(METAL_BASE_DEF),$(METAL_SPARE_LIMIT_UM)); \
	$(call metal_case,no_spare,$(METAL_CASES)/no_spare/base.def,$(METAL_UNLIMITED_UM),no free spare of type [^ ]+ for patch cell); \
	$(call metal_case,far_spare,$(METAL_CASES)/far_spare/base.def,$(METAL_SPARE_LIMIT_UM),no free spare of type [^ ]+ within $(METAL_SPARE_LIMIT_UM) um of the base pins); \
	echo "slice-metal-failures: $$((3 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
