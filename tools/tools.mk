# Tool commands of the flow

SYNTHESIS = RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# Equivalence of the placed netlist with the RTL
# scan_out is taken off every side, because the RTL ties it low and the
# stitch drives it. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with its inputs one level down.
EQUIVALENCE_DIR = $(FLOW)/equivalence
WITHOUT_SCAN_OUT = perl -0pe 's/,\s*scan_out\)/)/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/'
EQCHECK = eqcheck --config

.PHONY: equivalence equivalence-selftest

equivalence: $(FLOW)/detail_place/$(DESIGN).v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
		--remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/reference.findings \
		-o $(EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)
	$(WITHOUT_SCAN_OUT) $(SYNTH_NETLIST) > $(EQUIVALENCE_DIR)/in/synth.v
	$(WITHOUT_SCAN_OUT) $(FLOW)/detail_place/$(DESIGN).v > $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(FLOW)/synth/stages $(SLOW_LIBS) $(EQUIVALENCE_DIR)/in/
	cp tools/equivalence_synth.yaml tools/equivalence_placed.yaml $(EQUIVALENCE_DIR)/
	cd $$(realpath $(EQUIVALENCE_DIR)) && for job in synth placed; do \
		$(EQCHECK) equivalence_$$job.yaml > $$job.out 2>&1 || { tail -5 $$job.out; exit 1; }; \
		echo "equivalence $$job: $$(grep -o 'Verdict: [A-Z-]*' $$job.out)"; done

# Placed proof on a changed gate
equivalence-selftest: equivalence
	rm -rf $(EQUIVALENCE_DIR)/selftest
	mkdir -p $(EQUIVALENCE_DIR)/selftest/in
	cp $(EQUIVALENCE_DIR)/in/*.lib $(EQUIVALENCE_DIR)/in/synth.v $(EQUIVALENCE_DIR)/selftest/in/
	perl -0pe 's/\bsg13g2_and2_1\b/sg13g2_or2_1/' $(EQUIVALENCE_DIR)/in/placed.v > $(EQUIVALENCE_DIR)/selftest/in/placed.v
	cp tools/equivalence_placed.yaml $(EQUIVALENCE_DIR)/selftest/
	cd $$(realpath $(EQUIVALENCE_DIR)/selftest) && $(EQCHECK) equivalence_placed.yaml > placed.out 2>&1; \
		status=$$?; echo "equivalence selftest: $$(grep -o 'Verdict: [A-Z-]*' placed.out)"; test $$status -eq 1

# Equivalence of the routed netlist with the RTL
# The same two proofs as make equivalence, with the final netlist in place of
# the placed one.
ROUTED_EQUIVALENCE_DIR = $(FLOW)/equivalence_routed

.PHONY: equivalence-routed equivalence-routed-selftest

equivalence-routed: $(FLOW)/final/$(DESIGN).v $(SYNTH_NETLIST)
	rm -rf $(ROUTED_EQUIVALENCE_DIR)
	mkdir -p $(ROUTED_EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
		--remove-port scan_out --findings $(ROUTED_EQUIVALENCE_DIR)/in/reference.findings \
		-o $(ROUTED_EQUIVALENCE_DIR)/in/reference.v $(RTL_FILES) > $(ROUTED_EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| (tail -20 $(ROUTED_EQUIVALENCE_DIR)/reference.log; exit 1)
	$(WITHOUT_SCAN_OUT) $(SYNTH_NETLIST) > $(ROUTED_EQUIVALENCE_DIR)/in/synth.v
	$(WITHOUT_SCAN_OUT) $(FLOW)/final/$(DESIGN).v > $(ROUTED_EQUIVALENCE_DIR)/in/placed.v
	cp -r $(FLOW)/synth/stages $(SLOW_LIBS) $(ROUTED_EQUIVALENCE_DIR)/in/
	cp tools/equivalence_synth.yaml tools/equivalence_placed.yaml $(ROUTED_EQUIVALENCE_DIR)/
	cd $$(realpath $(ROUTED_EQUIVALENCE_DIR)) && for job in synth placed; do \
		$(EQCHECK) equivalence_$$job.yaml > $$job.out 2>&1 || { tail -5 $$job.out; exit 1; }; \
		echo "routed equivalence $$job: $$(grep -o 'Verdict: [A-Z-]*' $$job.out)"; done

# The routed netlist with one gate changed must fail the second proof.
equivalence-routed-selftest: equivalence-routed
	rm -rf $(ROUTED_EQUIVALENCE_DIR)/selftest
	mkdir -p $(ROUTED_EQUIVALENCE_DIR)/selftest/in
	cp $(ROUTED_EQUIVALENCE_DIR)/in/*.lib $(ROUTED_EQUIVALENCE_DIR)/in/synth.v $(ROUTED_EQUIVALENCE_DIR)/selftest/in/
	perl -0pe 's/\bsg13g2_and2_1\b/sg13g2_or2_1/' $(ROUTED_EQUIVALENCE_DIR)/in/placed.v > $(ROUTED_EQUIVALENCE_DIR)/selftest/in/placed.v
	cp tools/equivalence_placed.yaml $(ROUTED_EQUIVALENCE_DIR)/selftest/
	cd $$(realpath $(ROUTED_EQUIVALENCE_DIR)/selftest) && $(EQCHECK) equivalence_placed.yaml > placed.out 2>&1; \
		status=$$?; echo "routed equivalence selftest: $$(grep -o 'Verdict: [A-Z-]*' placed.out)"; test $$status -eq 1
