# Spare clusters of a layout: the check, its self-test and the hand-off list

.PHONY: check-spares check-spares-selftest spares-report

CHECK_SPARES = $(PYTHON) scripts/check_spares.py --lef $(CELL_LEF) $(MACRO_LEFS)

# After a metal change, SPARES_USED=1 takes the spares that the layout
# connects out of the inventory, and coverage is judged on what is left.
SPARES_USED ?=

check-spares:
	$(call need,$(LAYOUT_DEF) $(CELL_LEF))
	@mkdir -p $(CHECKS)/spares
	$(CHECK_SPARES) $(LAYOUT_DEF) $(if $(SPARES_USED),--used) --report $(CHECKS)/spares/check_spares.rpt

# Each broken copy must fail with its own message: a whole cluster taken out
# (coverage), one cell taken out (clusters), one input left floating (ties),
# every cluster crowded to the west (spread), and one input of the cluster
# that alone covers the most logic moved onto a logic net, checked with the
# used spares taken out (coverage). The copies are deleted once judged.
SPARES_FAULTS := cluster:coverage cell:clusters float:ties crowd:spread use:coverage

check-spares-selftest:
	$(call need,$(LAYOUT_DEF) $(CELL_LEF))
	@rm -rf $(CHECKS)/selftest/spares
	@mkdir -p $(CHECKS)/selftest/spares
	@status=0; for fault in $(SPARES_FAULTS); do \
		kind=$${fault%%:*}; message=$${fault#*:}; stem=$(CHECKS)/selftest/spares/$$kind; \
		$(CHECK_SPARES) $(LAYOUT_DEF) --break $$kind --out $$stem.def || { status=1; continue; }; \
		options=; if test $$kind = use; then options=--used; fi; \
		$(CHECK_SPARES) $$stem.def $$options --report $$stem.rpt > $$stem.log 2>&1; result=$$?; \
		rm -f $$stem.def; \
		if test $$kind = use && ! grep -q "^check_spares: used in cluster [0-9]*: spare_[0-9]*_nand2_0 (A=" $$stem.log; then \
			echo "check_spares selftest: use did NOT list the used cell, see $$stem.log"; status=1; \
		elif test $$result -eq 1 && grep -q "^check_spares: FAIL $$message:" $$stem.log; then \
			echo "check_spares selftest: $$kind refused: $$(grep -m1 "^check_spares: FAIL $$message:" $$stem.log | cut -d" " -f2-)"; \
		else echo "check_spares selftest: $$kind NOT refused with a $$message failure, see $$stem.log"; status=1; fi; \
	done; \
	if test $$status -eq 0; then echo "check_spares selftest: PASS"; else echo "check_spares selftest: FAIL"; exit 1; fi

spares-report:
	$(call need,$(LAYOUT_DEF) $(CELL_LEF))
	@mkdir -p $(CHECKS)/spares
	$(CHECK_SPARES) $(LAYOUT_DEF) --listing $(CHECKS)/spares/spares.rpt
