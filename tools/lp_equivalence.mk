# Tool commands of the equivalence of release 2.0's RTL with release 1.3's

# Synthesis of a copy, inside it, with the file list on make's command line
.PHONY: lp-equivalence-synthesis

lp-equivalence-synthesis:
	@test -n "$(LP_SYNTHESIS_COPY)" || { echo "$@: set LP_SYNTHESIS_COPY"; exit 1; }
	@mkdir -p $(LP_SYNTHESIS_COPY)/build/flow/synth
	cd $(LP_SYNTHESIS_COPY) && $(SYNTHESIS) > build/flow/synth/synth.log 2>&1 \
		|| (tail -20 build/flow/synth/synth.log; exit 1)
	@echo "$(LP_SYNTHESIS_COPY): $$(tail -1 $(LP_SYNTHESIS_COPY)/build/flow/synth/units.txt)"

# The RTL of the copy $(1) against the copy's synthesis, in the folder $(2),
# with the job of make equivalence's first proof
define lp_equivalence_synth
	rm -rf $(2) && mkdir -p $(2)/in
	cd $(1) && gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(abspath $(2))/in/reference.findings -o $(abspath $(2))/in/reference.v \
		$(call eco3_design_files,.) > $(abspath $(2))/reference.log 2>&1 \
		|| (tail -20 $(abspath $(2))/reference.log; exit 1)
	$(WITHOUT_SCAN_OUT) $(1)/build/flow/synth/$(DESIGN).v > $(2)/in/synth.v
	cp -r $(1)/build/flow/synth/stages $(SLOW_LIBS) $(2)/in/
	cp tools/equivalence_synth.yaml $(2)/
	cd $$(realpath $(2)) && $(EQCHECK) equivalence_synth.yaml > synth.out 2>&1 || { tail -5 synth.out; exit 1; }
	@echo "lp-equivalence-rtl: $(notdir $(1:/src=)) RTL against its synthesis: $$(grep -o 'Verdict: [A-Z-]*' $(2)/synth.out)"

endef

# Release 1.3's synthesis against release 2.0's, register by register, in the
# folder $(1), whose in/ holds release.v and lp.v. Every clock gate stands
# for the enable of its flip-flops, and scan_en and test_mode are held at 0.
# The report decides, so that a run that ends without one fails; $(2) may ask
# for a difference at a named register instead (--differs TEXT).
define lp_equivalence_gates
	cp $(SLOW_LIBS) $(1)/in/
	cp tools/lp_equivalence_gates.yaml $(1)/
	cd $$(realpath $(1)) && rm -f gates.json && { $(EQCHECK) lp_equivalence_gates.yaml > gates.out 2>&1; \
		echo "exit $$?" >> gates.out; } && $(PYTHON) $(CURDIR)/tools/lp_gates_report.py gates.json $(2) \
		|| { tail -5 gates.out; exit 1; }

endef
