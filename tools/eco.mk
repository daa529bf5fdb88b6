# Tool commands of the ECO stages

# ECO comparison of two syntheses, register by register
# It exits 1 when points differ, which an ECO expects; eco_points.py reads
# the report and fails on any other end.
ECO_POINTS = cd $$(realpath $(ECO_COMPARE)) && cp $(CURDIR)/tools/eco_compare.yaml . && \
	{ $(EQCHECK) eco_compare.yaml > compare.out 2>&1; status=$$?; grep -o 'Verdict: [A-Z-]*' compare.out; \
	test $$status -le 1 || { tail -5 compare.out; exit 1; }; } && \
	$(PYTHON) $(CURDIR)/tools/eco_points.py compare.json points.txt

# Equivalence of the ECO's routed netlist with the patched RTL
# The same two proofs as make equivalence: the patched RTL against the
# patched copy's synthesis, then that netlist against the routed one,
# register by register.
ECO_EQUIVALENCE_DIR = $(ECO_BUILD)/equivalence

.PHONY: eco-equivalence

eco-equivalence: $(ECO_FINAL)/$(DESIGN).v $(ECO_SYNTH)
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(ECO_EQUIVALENCE_DIR)/in/reference.findings \
		-o $(ECO_EQUIVALENCE_DIR)/in/reference.v $(addprefix $(ECO_SRC)/,$(ECO_RTL_LIST)) \
		> $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1)
	$(WITHOUT_SCAN_OUT) $(ECO_SYNTH) > $(ECO_EQUIVALENCE_DIR)/in/synth.v
	$(WITHOUT_SCAN_OUT) $(ECO_FINAL)/$(DESIGN).v > $(ECO_EQUIVALENCE_DIR)/in/placed.v
	cp -r $(ECO_SRC)/build/flow/synth/stages $(SLOW_LIBS) $(ECO_EQUIVALENCE_DIR)/in/
	cp tools/equivalence_synth.yaml tools/equivalence_placed.yaml $(ECO_EQUIVALENCE_DIR)/
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && for job in synth placed; do \
		$(EQCHECK) equivalence_$$job.yaml > $$job.out 2>&1 || { tail -5 $$job.out; exit 1; }; \
		echo "ECO equivalence $$job: $$(grep -o 'Verdict: [A-Z-]*' $$job.out)"; done

# Both on broken inputs: the routed netlist with one gate changed must fail
# the second proof, and a comparison report that left points undecided, or
# whose count of differences disagrees with its list, must stop the cones.
.PHONY: eco-equivalence-selftest eco-compare-selftest

eco-equivalence-selftest: eco-equivalence
	rm -rf $(ECO_EQUIVALENCE_DIR)/selftest
	mkdir -p $(ECO_EQUIVALENCE_DIR)/selftest/in
	cp $(ECO_EQUIVALENCE_DIR)/in/*.lib $(ECO_EQUIVALENCE_DIR)/in/synth.v $(ECO_EQUIVALENCE_DIR)/selftest/in/
	perl -0pe 's/\bsg13g2_and2_1\b/sg13g2_or2_1/' $(ECO_EQUIVALENCE_DIR)/in/placed.v > $(ECO_EQUIVALENCE_DIR)/selftest/in/placed.v
	cp tools/equivalence_placed.yaml $(ECO_EQUIVALENCE_DIR)/selftest/
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)/selftest) && $(EQCHECK) equivalence_placed.yaml > placed.out 2>&1; \
		status=$$?; echo "ECO equivalence selftest: $$(grep -o 'Verdict: [A-Z-]*' placed.out)"; test $$status -eq 1

eco-compare-selftest: $(ECO_PATCH)
	@rm -rf $(ECO_COMPARE)/selftest && mkdir -p $(ECO_COMPARE)/selftest
	@for fault in undecided count; do \
		$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
			report["diagnosis"]["undecided"] = 1 if sys.argv[2] == "undecided" else 0; \
			report["comparison"]["differences_found"] += sys.argv[2] == "count"; \
			json.dump(report, open(sys.argv[3], "w"))' \
			$(ECO_COMPARE)/compare.json $$fault $(ECO_COMPARE)/selftest/$$fault.json || exit 1; \
		if $(PYTHON) tools/eco_points.py $(ECO_COMPARE)/selftest/$$fault.json $(ECO_COMPARE)/selftest/$$fault.txt \
			> $(ECO_COMPARE)/selftest/$$fault.log 2>&1; then \
			echo "eco-compare selftest: the $$fault report passed"; exit 1; fi; \
		echo "eco-compare selftest: the $$fault report fails: $$(cat $(ECO_COMPARE)/selftest/$$fault.log)"; \
	done

