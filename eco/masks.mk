# Mask comparison of two GDS files, layer by layer

.PHONY: mask-xor mask-xor-selftest

MASK_LAYERS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
MASK_XOR = $(KLAYOUT_PYTHON) scripts/mask_xor.py --layers $(MASK_LAYERS) --top $(DESIGN) --threads 2

mask-xor:
	@test -n "$(MASK_BEFORE)" -a -n "$(MASK_AFTER)" -a -n "$(MASK_OUT)" \
		|| { echo "$@: MASK_BEFORE, MASK_AFTER and MASK_OUT must be given"; exit 1; }
	$(call need,$(MASK_BEFORE) $(MASK_AFTER) $(MASK_LAYERS))
	@mkdir -p $(dir $(MASK_OUT))
	$(MASK_XOR) $(MASK_BEFORE) $(MASK_AFTER) --report $(MASK_OUT)

# The file against itself must pass with no layer changed. Each broken copy
# must give its own verdict line: a GatPoly shape of one instance moved by
# 10 nm and a Cont square added fail on that base layer alone, a Metal2
# wire moved by 10 nm passes with Metal2 alone, and a shape on a layer that
# the kit does not name fails. A file that is no GDS must fail as
# unreadable. The copies are deleted once judged.
MASK_SELFTEST = $(CHECKS)/selftest/masks

mask-xor-selftest:
	@test -n "$(MASK_BEFORE)" || { echo "$@: MASK_BEFORE must be given"; exit 1; }
	$(call need,$(MASK_BEFORE) $(MASK_LAYERS))
	@rm -rf $(MASK_SELFTEST)
	@mkdir -p $(MASK_SELFTEST)
	@status=0; \
	$(MASK_XOR) $(MASK_BEFORE) $(MASK_BEFORE) --report $(MASK_SELFTEST)/same.rpt > $(MASK_SELFTEST)/same.log 2>&1; \
	if test $$? -eq 0 && grep -qx "mask_xor: PASS no layer changed" $(MASK_SELFTEST)/same.log; then \
		echo "mask_xor selftest: the file against itself passes with no layer changed"; \
	else echo "mask_xor selftest: the file against itself did NOT pass unchanged, see $(MASK_SELFTEST)/same.log"; status=1; fi; \
	for kind in gatpoly cont metal unknown; do \
		case $$kind in \
			gatpoly) result=1; expected="FAIL base layers changed: GatPoly.drawing 5/0";; \
			cont) result=1; expected="FAIL base layers changed: Cont.drawing 6/0";; \
			metal) result=0; expected="PASS only metal and via layers changed: Metal2.drawing 10/0";; \
			unknown) result=1; expected="FAIL unknown layers 250/0, which the layer map does not name";; \
		esac; \
		stem=$(MASK_SELFTEST)/$$kind; \
		$(MASK_XOR) $(MASK_BEFORE) --break $$kind --out $$stem.gds > $$stem.log 2>&1 \
			|| { echo "mask_xor selftest: no $$kind copy, see $$stem.log"; status=1; continue; }; \
		$(MASK_XOR) $(MASK_BEFORE) $$stem.gds --report $$stem.rpt >> $$stem.log 2>&1; code=$$?; \
		rm -f $$stem.gds; \
		if test $$code -eq $$result && grep -qx "mask_xor: $$expected" $$stem.log; then \
			echo "mask_xor selftest: $$kind: $$(sed -n 's/^mask_xor: broken copy [^:]*: //p' $$stem.log): $$expected"; \
		else echo "mask_xor selftest: $$kind did NOT give \"$$expected\", see $$stem.log"; status=1; fi; \
	done; \
	echo "not a stream file" > $(MASK_SELFTEST)/junk.gds; \
	$(MASK_XOR) $(MASK_BEFORE) $(MASK_SELFTEST)/junk.gds > $(MASK_SELFTEST)/junk.log 2>&1; code=$$?; \
	if test $$code -eq 1 && grep -q "^mask_xor: FAIL unreadable input:" $(MASK_SELFTEST)/junk.log; then \
		echo "mask_xor selftest: a file that is no GDS fails as unreadable"; \
	else echo "mask_xor selftest: a file that is no GDS did NOT fail as unreadable, see $(MASK_SELFTEST)/junk.log"; status=1; fi; \
	if test $$status -eq 0; then echo "mask_xor selftest: PASS"; else echo "mask_xor selftest: FAIL"; exit 1; fi
