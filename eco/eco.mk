# Release 1.1: ECO 1 on the routed database of release 1.0

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_SRC)/build/flow
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_CASES := $(wildcard eco/cases/*/*)
ECO_DESIGN := $(ECO_BUILD)/design.json

# Frozen files that the patches start from, and what synthesis reads
ECO_COPIED := $(RTL_FILES) $(wildcard tb/* model/*.py) design.json $(CONSTRAINTS) \
	flow/settings.tcl tools/synth.tcl

.PHONY: eco-src eco-synth eco-compare

eco-src: $(ECO_DESIGN)

# The copy is made afresh whenever a frozen file, a patch or a case changes.
# The new cases are copied beside the frozen ones.
$(ECO_DESIGN): $(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) eco/eco_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/build
	tar -cf - $(ECO_COPIED) tests/cases | tar -xf - -C $(ECO_SRC)
	$(if $(ECO_CASES),cp -r eco/cases/* $(ECO_SRC)/tests/cases/)
	ln -s ../../../kit $(ECO_SRC)/build/kit
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/eco_design.py --src $(ECO_SRC) --out $@

# Synthesis of the patched copy
# The same script runs inside the copy, whose build folder holds the
# synthesis results and links to the technology set-up.
ECO_SYNTH := $(ECO_SRC)/build/flow/synth/$(DESIGN).v

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_DESIGN) $(KIT_LEF)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) > build/flow/synth/synth.log 2>&1 || (tail -20 build/flow/synth/synth.log; exit 1)
	@cat $(ECO_SRC)/build/flow/synth/units.txt

# Register-by-register comparison with the release's synthesis
# The check pairs every register that both netlists have, and names each
# point that differs. Its report is read by a script of the tool's own.
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_PATCH := $(ECO_COMPARE)/patch.tcl

eco-compare: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_SYNTH) $(SYNTH_NETLIST) $(call stamp,eco/compare.py eco/netlist.py tools/eco_compare.yaml \
		tools/eco_points.py)
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(PYTHON) eco/compare.py prepare --release $(SYNTH_NETLIST) --eco $(ECO_SYNTH) \
		--out-release $(ECO_COMPARE)/in/release.v --out-eco $(ECO_COMPARE)/in/eco.v \
		--registers $(ECO_COMPARE)/registers.json
	cp $(SLOW_LIBS) $(ECO_COMPARE)/in/
	$(ECO_POINTS)
	$(PYTHON) eco/compare.py cones --release $(SYNTH_NETLIST) --eco $(ECO_SYNTH) \
		--registers $(ECO_COMPARE)/registers.json --points $(ECO_COMPARE)/points.txt \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --out $(ECO_COMPARE)/patch.json --summary $(ECO_COMPARE)/summary.txt

# Layout stages on the release's routed database
ECO_SCRIPTS := flow/eco/common.tcl $(FLOW_SCRIPTS) flow/corners.tcl $(CONSTRAINTS)
# They run inside the patched copy, whose build folder then holds them.
eco_db = $(ECO_FLOW)/eco_$(1)/$(DESIGN).odb
ECO_LAYOUT = cd $(ECO_SRC) && RELEASE_FLOW=$$(realpath $(CURDIR)/$(FLOW)) ECO_PATCH=$$(realpath $(CURDIR)/$(ECO_PATCH)) $(LAYOUT)

define eco_stage
.PHONY: eco-$(1)
eco-$(1): $(call eco_db,$(1))

$(call eco_db,$(1)): $(call stamp,flow/eco/$(1).tcl $(ECO_SCRIPTS)) $(2)
	@mkdir -p $(ECO_FLOW)/eco_$(1)
	$(ECO_LAYOUT) $(CURDIR)/flow/eco/$(1).tcl > build/flow/eco_$(1)/eco_$(1).log 2>&1 \
		|| (tail -20 $(CURDIR)/$(ECO_FLOW)/eco_$(1)/eco_$(1).log; exit 1)
	@grep "^$(1):" $(ECO_FLOW)/eco_$(1)/eco_$(1).log
endef

$(eval $(call eco_stage,cones,$(call stage_db,final) $(ECO_PATCH)))
$(eval $(call eco_stage,place,$(call eco_db,cones)))
$(eval $(call eco_stage,scan,$(call eco_db,place) $(FLOW)/scan_stitch/scan_chains.tsv))
$(eval $(call eco_stage,clock,$(call eco_db,scan)))
$(eval $(call eco_stage,repair,$(call eco_db,clock)))
$(eval $(call eco_stage,route,$(call eco_db,repair)))

# Final checks and views: the release's own stage, run inside the copy on
# the ECO's routed checkpoint
ECO_FINAL := $(ECO_FLOW)/final
ECO_GDS := $(ECO_FINAL)/$(DESIGN).gds

.PHONY: eco-final eco-gds eco-picture

eco-final: $(ECO_FINAL)/$(DESIGN).odb

$(ECO_FINAL)/$(DESIGN).odb: $(call eco_db,route) $(call stamp,flow/final.tcl flow/corners.tcl $(FLOW_SCRIPTS))
	@mkdir -p $(ECO_FINAL)
	cd $(ECO_SRC) && $(LAYOUT) $(CURDIR)/flow/final.tcl > build/flow/final/final.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(ECO_FINAL)/final.log; exit 1)
	@cat $(ECO_FINAL)/figures.txt

$(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef: $(ECO_FINAL)/$(DESIGN).odb ;

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL)/$(DESIGN).def $(call stamp,flow/merge_gds.py)
	mkdir -p $(ECO_FINAL)/klayout
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(ECO_FINAL)/klayout/
	$(PYTHON) flow/merge_gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(ECO_FINAL)/klayout/sg13g2.lyt --map $(ECO_FINAL)/klayout/sg13g2.map \
		--lef $(KIT_LEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
			--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) > $(ECO_FINAL)/merge_gds.log 2>&1 \
		|| (tail -20 $(ECO_FINAL)/merge_gds.log; exit 1)
	@tail -1 $(ECO_FINAL)/merge_gds.log
