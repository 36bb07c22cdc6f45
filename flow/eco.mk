ECO_PATCH ?= $(LAYOUT_BUILD)/eco/patch/patch.v
ECO_MAP ?= $(LAYOUT_BUILD)/eco/patch/map.tsv
ECO_WORK ?= $(LAYOUT_BUILD)/policer_top_eco

ECO_RESULTS = $(ECO_WORK)/results/asap7/policer_top/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/policer_top/base
ECO_SPLICE = $(ECO_WORK)/splice.tcl
ECO_SCRIPT = $(LAYOUT_ROOT)/flow/policer_top/eco_patch.tcl
ECO_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_RESULTS)/policer_slice.lef

# The frozen top's final database enters the ECO folder as its routed stage,
# with the views, netlist and GDS of the metal-only slice in place of the base's,
# and make is told that this is up to date, so that the flow never rebuilds an
# earlier stage there.
ECO_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	-o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
	DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/policer_top/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_CORES) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) SLICE_WORK=$(SLICE_ECO_WORK) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

.PHONY: top-eco-patch top-eco-final

# the patch as odb commands, checked against the libraries and the netlist of
# the frozen database
$(ECO_WORK)/splice.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_MAP) $(LAYOUT_ROOT)/scripts/eco_splice.py $(TOP_RESULTS)/6_final.v,$(ECO_LEFS) $(CELL_LIBS))

$(ECO_SPLICE): $(ECO_WORK)/splice.stamp
	$(PYTHON) $(LAYOUT_ROOT)/scripts/eco_splice.py $(ECO_PATCH) $(ECO_MAP) --design $(TOP_RESULTS)/6_final.v \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(CELL_LIBS)) -o $@.new
	mv $@.new $@

# The stage reruns when the patch, its script or the frozen top change. A
# failed stage leaves no 6_1_fill.odb, and its database is kept as
# 5_4_eco_patch_failed.odb.
$(ECO_WORK)/patch.stamp: $(ECO_SPLICE) FORCE
	$(call stamp,$(ECO_SPLICE) $(ECO_SCRIPT) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
		$(LAYOUT_ROOT)/flow/policer_top/config.mk $(TOP_SDC) $(SLICE_ECO_VIEWS),$(LAYOUT_DONT_USE))

top-eco-patch: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/patch.stamp
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_4_eco_patch_failed.odb
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_patch ECO_SPLICE=$(ECO_SPLICE)
	test -f $@

# the final stage of the ECO folder, run anew whenever its database or the
# metal-only slice change
$(ECO_WORK)/final.stamp: $(ECO_RESULTS)/6_1_fill.odb FORCE
	$(call stamp,$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc \
		$(LAYOUT_ROOT)/flow/policer_top/final_report.tcl $(SLICE_ECO_RESULTS)/6_final.gds,)

top-eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/final.stamp
	rm -f $(ECO_LOGS)/6_report.log $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_FLOW) finish

# The stage's own stops, each seen on a bad input. A script in tests/eco_checks
# loads a copy of the frozen top, spoils it and runs the stage unchanged, which
# must fail with the message given here, after the given number of route
# retries, and keep its failed database. Any other end fails the check. On the
# frozen top of release 1.3 the shut pin leaves router markers, so the stage
# stops before extraction, and missing extraction rules show the stop after it.
.PHONY: eco-check-failures

ECO_STOP_WORK ?= $(LAYOUT_BUILD)/eco-checks
ECO_STOPS := open_net no_sites router_stop shut_pin no_rules

# $(call eco_stop,script,message,retries)
define eco_stop
	@rm -rf $(ECO_STOP_WORK)/$(1) && mkdir -p $(ECO_STOP_WORK)/$(1)/results/asap7/policer_top/base
	@cp $(TOP_RESULTS)/6_final.odb $(ECO_STOP_WORK)/$(1)/results/asap7/policer_top/base/5_route.odb
	@cp $(TOP_RESULTS)/6_final.sdc $(ECO_STOP_WORK)/$(1)/results/asap7/policer_top/base/5_route.sdc
	@start=$$(date +%s); log=$(ECO_STOP_WORK)/$(1).log; results=$(ECO_STOP_WORK)/$(1)/results/asap7/policer_top/base; \
	$(ECO_FLOW) run WORK_HOME=$(ECO_STOP_WORK)/$(1) ECO_SPLICE=$(ECO_SPLICE) ECO_SCRIPT=$(ECO_SCRIPT) \
		RUN_SCRIPT=$(LAYOUT_ROOT)/tests/eco_checks/$(1).tcl RUN_LOG_NAME_STEM=5_4_eco_patch > $$log 2>&1; \
	status=$$?; message=$$(grep -m 1 'ERROR FLW-0989' $$log); retries=$$(grep -c 'WARNING FLW-0984' $$log); \
	if [ $$status -ne 0 ] && echo "$$message" | grep -q -F '$(2)' && [ $$retries -eq $(3) ] && \
		[ -f $$results/5_4_eco_patch_failed.odb ] && [ ! -f $$results/6_1_fill.odb ]; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1): $${message:-no stop of the stage}; $$retries retries, exit $$status, $$(( $$(date +%s) - start )) s"; \
	if [ $$result = FAIL ]; then tail -n 5 $$log; fi; echo $$result > $(ECO_STOP_WORK)/$(1).result; \
	rm -f $$results/5_route.odb
endef

eco-check-failures: $(ECO_SPLICE)
	@mkdir -p $(ECO_STOP_WORK) && rm -f $(ECO_STOP_WORK)/*.result
	$(call eco_stop,open_net,0 router markers and 1 nets without wires are left,0)
	$(call eco_stop,no_sites,no free sites for eco_,0)
	$(call eco_stop,router_stop,detailed route: [ERROR DRT-1231] No access point for,2)
	$(call eco_stop,shut_pin,router markers and 0 nets without wires are left,0)
	$(call eco_stop,no_rules,the routed layout cannot be extracted,0)
	@passed=0; failed=0; for stop in $(ECO_STOPS); do \
		if [ "$$(cat $(ECO_STOP_WORK)/$$stop.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; echo "eco-check-failures: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
