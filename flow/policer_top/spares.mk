.PHONY: top-spares top-spares-failures

# spare groups of the routed top, or of the layout that TOP_SPARES_DEF names
TOP_SPARES_DEF ?= $(TOP_RESULTS)/6_final.def
# The derivative's top has 155 groups in 11.85% of its cell area, and its
# bounds keep release 1.4's relative margins around those figures.
TOP_SPARE_LIMITS_fast := --groups 115:150 --share 6:14
TOP_SPARE_LIMITS_1024 := --groups 131:171 --share 6.9:16
TOP_SPARE_CHECK = $(SPARE_CHECK_ANY) --lef $(SLICE_RESULTS)/policer_slice.lef --prefix top_spare_ \
	$(TOP_SPARE_LIMITS_$(GRADE)) --dont-touch
TOP_SPARE_FAILURES = $(TOP_WORK)/spare_failures

top-spares:
	$(TOP_SPARE_CHECK) $(TOP_SPARES_DEF)

# Bad copies of the layout, each of which the check must fail with its own
# message: the group that the check names as most needed deleted, one input of
# a free spare taken off its tie net, a logic spare resized, and a spare input
# of one group moved onto the tie net of another. A copy with one spare
# inverter used on a real net must pass.
top-spares-failures:
	rm -rf $(TOP_SPARE_FAILURES) && mkdir -p $(TOP_SPARE_FAILURES)
	$(TOP_SPARE_CHECK) $(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/layout.log || { tail -n 5 $(TOP_SPARE_FAILURES)/layout.log; exit 1; }
	group=$$(sed -n 's/^most needed group \([0-9]*\):.*/\1/p' $(TOP_SPARE_FAILURES)/layout.log); \
	test -n "$$group" || { echo "no group named in $(TOP_SPARE_FAILURES)/layout.log"; exit 1; }; \
	awk -v prefix=top_spare_$${group}_ 'FNR == NR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
			else if (inside && $$1 == "-" && index($$2, prefix) == 1) dropped++; next } \
		/^COMPONENTS / { inside = 1; $$2 = $$2 - dropped } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && index($$2, prefix) == 1 { next } \
		/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { gsub("\\( " prefix "[a-z0-9_]+ [A-Za-z0-9]+ \\)", "") } \
		{ print }' $(TOP_SPARES_DEF) $(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/no_group.def
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { sub(/\( top_spare_00_nand2_0 A \)/, "") } { print }' \
		$(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/open_input.def
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 == "top_spare_00_nand2_0" { sub(/ NAND2x1_ASAP7_75t_R /, " NAND2x2_ASAP7_75t_R ") } \
		{ print }' $(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/resized.def
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } nets { sub(/\( top_spare_01_inv_0 A \)/, "") } \
		nets && $$1 == "-" && $$2 == "top_spare_00_tie_lo" { sub(/- top_spare_00_tie_lo /, "- top_spare_00_tie_lo ( top_spare_01_inv_0 A ) ") } \
		{ print }' $(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/foreign_tie.def
	awk '/^NETS / { $$2 = $$2 + 1; nets = 1 } /^END NETS/ { print "    - top_spare_00_inv_0_y ( top_spare_00_inv_0 Y ) ;"; nets = 0 } \
		nets { sub(/\( top_spare_00_inv_0 A \)/, "") } nets && $$1 == "-" && $$2 == "scan_en" { sub(/- scan_en /, "- scan_en ( top_spare_00_inv_0 A ) ") } \
		{ print }' $(TOP_SPARES_DEF) > $(TOP_SPARE_FAILURES)/used.def
	@cd $(TOP_SPARE_FAILURES) && failed=0; \
	for case in "no_group:^FAIL (reach|groups):" "open_input:^FAIL input: top_spare_00_nand2_0/A on no net" \
		"resized:^FAIL dont_touch: top_spare_00_nand2_0 is a NAND2x2" \
		"foreign_tie:^FAIL dont_touch: top_spare_00_tie_lo reaches top_spare_01_inv_0 A"; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		$(TOP_SPARE_CHECK) $$name.def > $$name.log; status=$$?; \
		message=$$(grep -m 1 -E "$$pattern" $$name.log); \
		if [ $$status -eq 1 ] && [ -n "$$message" ]; then echo "PASS $$name: $$message"; \
		else echo "FAIL $$name: exit $$status, $$(grep -m 1 '^FAIL' $$name.log || echo 'no failure')"; failed=1; fi; \
	done; \
	$(TOP_SPARE_CHECK) used.def > used.log; status=$$?; \
	if [ $$status -eq 0 ] && awk '$$1 == "inv" && $$3 == 1 { found = 1 } END { exit !found }' used.log; then \
		echo "PASS used: $$(grep -m 1 '^inv ' used.log | tr -s ' ')"; \
	else echo "FAIL used: exit $$status, $$(grep -m 1 '^FAIL' used.log || grep -m 1 '^inv ' used.log)"; failed=1; fi; \
	exit $$failed
