# Tool commands of the ECO stages

# ECO comparison of two syntheses, register by register
# It exits 1 when points differ, which an ECO expects; eco_points.py reads
# the report and fails on any other end.
ECO_POINTS = cd $$(realpath $(ECO_COMPARE)) && cp $(CURDIR)/tools/eco_compare.yaml . && \
	{ $(EQCHECK) eco_compare.yaml > compare.out 2>&1; status=$$?; grep -o 'Verdict: [A-Z-]*' compare.out; \
	test $$status -le 1 || { tail -5 compare.out; exit 1; }; } && \
	$(PYTHON) $(CURDIR)/tools/eco_points.py compare.json points.txt

# Equivalence of the ECO's routed netlist with the patched RTL
# The same two proofs as above: the patched RTL against the patched copy's
# synthesis, then that netlist against the routed one, register by register.
ECO_EQUIVALENCE_DIR = $(ECO_BUILD)/equivalence

.PHONY: eco-equivalence

eco-equivalence: $(ECO_FINAL)/$(DESIGN).v $(ECO_SYNTH)
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(ECO_EQUIVALENCE_DIR)/in/reference.findings \
		-o $(ECO_EQUIVALENCE_DIR)/in/reference.v $(addprefix $(ECO_SRC)/,$(RTL_FILES)) \
		> $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1)
	$(WITHOUT_SCAN_OUT) $(ECO_SYNTH) > $(ECO_EQUIVALENCE_DIR)/in/synth.v
	$(WITHOUT_SCAN_OUT) $(ECO_FINAL)/$(DESIGN).v > $(ECO_EQUIVALENCE_DIR)/in/placed.v
	cp -r $(ECO_SRC)/build/flow/synth/stages $(SLOW_LIBS) $(ECO_EQUIVALENCE_DIR)/in/
	cp tools/equivalence_synth.yaml tools/equivalence_placed.yaml $(ECO_EQUIVALENCE_DIR)/
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && for job in synth placed; do \
		$(EQCHECK) equivalence_$$job.yaml > $$job.out 2>&1 || { tail -5 $$job.out; exit 1; }; \
		echo "ECO equivalence $$job: $$(grep -o 'Verdict: [A-Z-]*' $$job.out)"; done
