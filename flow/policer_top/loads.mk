# Load budgets of the slice outputs in fF of wire and pins, each with the ports
# that it covers. They are the loads at which the slice is signed off, so they
# must equal the set_load lines of its constraints, which the check compares.
SLICE_LOAD_BUDGETS ?= 20:ring_out_*,verdict_*,desc_ready,init_done 16:scan_out*

# The top's flow buffers a slice output net at the pin where its estimate
# comes within the margin (fF) of the budget. On release 1.3's top the
# extracted load of a slice output came out up to 3.1 fF above its estimate on
# global routes and up to 8.4 fF above its estimate from placement, so the
# margin is sized for the pass after global routing.
SLICE_LOAD_MARGIN ?= 4
SLICE_LOAD_BUFFER ?= BUFx4f_ASAP7_75t_SL
export SLICE_LOAD_BUDGETS SLICE_LOAD_MARGIN SLICE_LOAD_BUFFER

.PHONY: top-slice-loads top-slice-loads-failures

# the extracted top, the slice view that it was built on and the SS cells
SLICE_LOADS_TOP ?= $(TOP_RESULTS)
SLICE_LOADS_LIB ?= $(SLICE_RESULTS)/policer_slice_slow.lib
SLICE_LOADS_SDC ?= $(addprefix $(LAYOUT_ROOT)/constraints/,$(SLICE_LEVEL)_func.sdc $(SLICE_LEVEL)_shift.sdc)
SLICE_LOADS_CELL_LIBS = $(foreach vt,R L SL,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*)))
SLICE_LOADS_FAILURES ?= $(TOP_WORK)/slice_loads_failures

slice_loads = $(PYTHON) $(LAYOUT_ROOT)/scripts/slice_loads.py --slice-lib $(SLICE_LOADS_LIB) \
	$(addprefix --lib ,$(SLICE_LOADS_CELL_LIBS))
slice_load_budgets = $(foreach budget,$(SLICE_LOAD_BUDGETS),--budget '$(budget)')

top-slice-loads:
	@$(slice_loads) --netlist $(SLICE_LOADS_TOP)/6_final.v --spef $(SLICE_LOADS_TOP)/6_final.spef \
		$(slice_load_budgets) $(addprefix --sdc ,$(SLICE_LOADS_SDC))

# Every case but the layout's own runs at budgets set 0.1 fF above the largest
# load of each group, with copies of the constraints that carry them, so that
# the case passes on the extracted top as it stands and fails only where it
# is spoiled: the largest net of the first group raised by 10 fF or left out
# of the SPEF, the budget of that group set 0.1 fF under its largest load, a
# group that covers no port, and a set_load of the constraints changed.
top-slice-loads-failures:
	rm -rf $(SLICE_LOADS_FAILURES) && mkdir -p $(SLICE_LOADS_FAILURES)
	@set -f; cd $(SLICE_LOADS_FAILURES) && \
	check() { $(slice_loads) --netlist $(SLICE_LOADS_TOP)/6_final.v "$$@"; }; \
	check --spef $(SLICE_LOADS_TOP)/6_final.spef $(slice_load_budgets) $(addprefix --sdc ,$(SLICE_LOADS_SDC)) > layout.log; \
	status=$$?; \
	if grep -q '^FAIL input' layout.log || ! grep -q '^largest ' layout.log; then \
		echo "FAIL layout: the check did not run on $(SLICE_LOADS_TOP)"; tail -n 3 layout.log; exit 1; fi; \
	echo "layout: exit $$status, $$(grep -c '^FAIL load' layout.log) nets over their budgets"; \
	sed -n 's/^largest \(.*\): .* (net \([^)]*\)) \([0-9.]*\) fF.*/\3 \2 \1/p' layout.log > largest.txt; \
	test $$(wc -l < largest.txt) -eq $(words $(SLICE_LOAD_BUDGETS)) || { echo "FAIL layout: a group has no largest net"; exit 1; }; \
	budgets() { awk -v step=$$1 -v first=$$2 '{ value = $$1 + (NR == 1 ? first : step); patterns = $$3; \
		for (i = 4; i <= NF; i++) patterns = patterns "," $$i; printf "%.1f:%s\n", value, patterns }' largest.txt; }; \
	constraints() { for sdc in $(SLICE_LOADS_SDC); do \
		{ grep -v '^set_load' $$sdc; budgets $$1 $$2 | awk -F: '{ gsub(",", " ", $$2); \
			printf "set_load %s [get_ports {%s}]\n", $$1, $$2 }'; } > $$3_$$(basename $$sdc); done; }; \
	constraints 0.1 0.1 at; constraints 0.1 -0.1 lowered; \
	for sdc in $(SLICE_LOADS_SDC); do { cat at_$$(basename $$sdc); echo 'set_load 1 [get_ports {no_port*}]'; } \
		> empty_$$(basename $$sdc); done; \
	at_budgets=$$(budgets 0.1 0.1 | sed "s/.*/--budget '&'/"); \
	lowered_budgets=$$(budgets 0.1 -0.1 | sed "s/.*/--budget '&'/"); \
	at_sdc=$$(for sdc in $(SLICE_LOADS_SDC); do printf -- '--sdc at_%s ' $$(basename $$sdc); done); \
	lowered_sdc=$$(for sdc in $(SLICE_LOADS_SDC); do printf -- '--sdc lowered_%s ' $$(basename $$sdc); done); \
	empty_sdc=$$(for sdc in $(SLICE_LOADS_SDC); do printf -- '--sdc empty_%s ' $$(basename $$sdc); done); \
	net=$$(awk 'NR == 1 { print $$2 }' largest.txt); \
	awk -v net=$$net '$$1 == "*NAME_MAP" { names = 1 } $$1 == "*PORTS" { names = 0 } \
		names && $$2 == net { id = $$1 } $$1 == "*D_NET" { inside = ($$2 == id || $$2 == net); \
		if (inside) { $$3 += 0.010; first = 1 } } \
		inside && first && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 += 0.010; first = 0 } { print }' \
		$(SLICE_LOADS_TOP)/6_final.spef > raised.spef; \
	awk -v net=$$net '$$1 == "*NAME_MAP" { names = 1 } $$1 == "*PORTS" { names = 0 } \
		names && $$2 == net { id = $$1 } $$1 == "*D_NET" { skip = ($$2 == id || $$2 == net) } \
		!skip { print } $$1 == "*END" { skip = 0 }' $(SLICE_LOADS_TOP)/6_final.spef > missing.spef; \
	sed 's/^set_load \([0-9.]*\)/set_load 1\1/' at_$$(basename $(firstword $(SLICE_LOADS_SDC))) > changed.sdc; \
	failed=0; \
	run() { name=$$1; pattern=$$2; shift 2; eval check "$$@" > $$name.log; status=$$?; \
		message=$$(grep -m 1 -E "$$pattern" $$name.log); \
		if [ $$status -eq 1 ] && [ -n "$$message" ]; then echo "PASS $$name: $$message"; \
		else echo "FAIL $$name: exit $$status, $$(grep -m 1 '^FAIL' $$name.log || echo 'no failure')"; failed=1; fi; }; \
	run raised "^FAIL load: .* \(net $$net\)" --spef raised.spef $$at_budgets $$at_sdc; \
	run missing "^FAIL spef: net $$net .* is not in" --spef missing.spef $$at_budgets $$at_sdc; \
	run lowered "^FAIL load: .* \(net $$net\)" --spef $(SLICE_LOADS_TOP)/6_final.spef $$lowered_budgets $$lowered_sdc; \
	run empty "^FAIL group no_port\*: no loaded net" --spef $(SLICE_LOADS_TOP)/6_final.spef $$at_budgets \
		--budget "'1:no_port*'" $$empty_sdc; \
	run changed "^FAIL sdc changed.sdc" --spef $(SLICE_LOADS_TOP)/6_final.spef $$at_budgets --sdc changed.sdc; \
	eval check --spef $(SLICE_LOADS_TOP)/6_final.spef $$at_budgets $$at_sdc > at.log; status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q '^FAIL' at.log; then echo "PASS at: $$(tail -n 1 at.log)"; \
	else echo "FAIL at: exit $$status, $$(grep -m 1 '^FAIL' at.log || echo 'no failure')"; failed=1; fi; \
	exit $$failed
