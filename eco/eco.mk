# Release 1.1: ECO 1 on the routed database of release 1.0

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_SRC)/build/flow
ECO1_PATCHES := eco/rtl.patch eco/tests.patch eco/xprop.patch
ECO1_CASE_DIRS := eco/cases
ECO_PATCHES := $(ECO1_PATCHES)
ECO_CASE_DIRS := $(ECO1_CASE_DIRS)
ECO_CASES := $(wildcard $(addsuffix /*/*,$(ECO_CASE_DIRS)))
ECO_DESIGN := $(ECO_BUILD)/design.json

# What an ECO starts from: release 1.0's synthesis, routed database and
# chains. A later ECO gives its own on make's command line (eco/eco2.mk).
ECO_RTL_LIST := $(RTL_FILES)
ECO_RELEASE_SYNTH := $(SYNTH_NETLIST)
ECO_RELEASE_FLOW := $(FLOW)
ECO_START_DB := $(call stage_db,final)
ECO_START_DEF := $(FINAL)/$(DESIGN).def
ECO_REVISION :=
ECO_CHAIN := eco_cones eco_place eco_scan eco_clock eco_repair eco_route
ECO_REPAIR_FROM := clock
ECO_SCAN_CHAINS := $(ECO_FLOW)/eco_scan/scan_chains.tsv
ECO_ROUTED_STAGE := route
ECO_OWN_EXTRA :=
ECO_SDC_REFERENCE :=
ECO_HANDOFF_EXTRA :=
ECO_RELEASE := 1.1
# Defines of the copy's bench beside its case folder, as NAME=VALUE
ECO_DEFINES :=

# Frozen files that the patches start from, and what synthesis reads
ECO_COPIED := $(RTL_FILES) $(wildcard tb/* model/*.py) design.json $(CONSTRAINTS) \
	flow/settings.tcl tools/synth.tcl tests/xprop/xprop_tb.sv

.PHONY: eco-src eco-synth eco-compare

eco-src: $(ECO_DESIGN)

# The copy's sources are made afresh whenever a frozen file, a patch or a
# case changes, and its build folder is kept. The new cases are copied
# beside the frozen ones.
ECO_TREES := rtl tb model tests design.json constraints flow tools

$(ECO_DESIGN): $(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) eco/eco_design.py signoff/oconee_dbf_$(ECO).toml)
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES))
	mkdir -p $(ECO_SRC)/build
	tar -cf - $(ECO_COPIED) tests/cases | tar -xf - -C $(ECO_SRC)
	for dir in $(ECO_CASE_DIRS); do cp -r $$dir/* $(ECO_SRC)/tests/cases/ || exit 1; done
	ln -sfn ../../../kit $(ECO_SRC)/build/kit
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/eco_design.py --src $(ECO_SRC) --out $@ --config signoff/oconee_dbf_$(ECO).toml \
		--extra-root $(ECO_BUILD)/extra $(foreach define,$(ECO_DEFINES),--define "$(define)")

# The runs of the extra bench, built and run as the bench script runs the
# design's twelve
.PHONY: eco-bench

eco-bench:
	$(call need,$(ECO_BUILD)/extra/design.json)
	sh $(ECO_BUILD)/extra/tb/run.sh

# Synthesis of the patched copy
# The same script runs inside the copy, whose build folder holds the
# synthesis results and links to the technology set-up.
ECO_SYNTH := $(ECO_SRC)/build/flow/synth/$(DESIGN).v

eco-synth: $(ECO_SYNTH)

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_RTL_LIST))
$(ECO_RTL_FILES): $(ECO_DESIGN) ;

$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_LIST)
$(ECO_SYNTH): $(call stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl) $(KIT_LEF)
	@mkdir -p $(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) > build/flow/synth/synth.log 2>&1 || (tail -20 build/flow/synth/synth.log; exit 1)
	@cat $(ECO_SRC)/build/flow/synth/units.txt

# Register-by-register comparison with the release's synthesis
# The check pairs every register that both netlists have, and names each
# point that differs. Its report is read by a script of the tool's own.
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_PATCH := $(ECO_COMPARE)/patch.tcl

eco-compare: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_SYNTH) $(ECO_RELEASE_SYNTH) $(call stamp,eco/compare.py eco/netlist.py tools/eco_compare.yaml \
		tools/eco_points.py)
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in
	$(PYTHON) eco/compare.py prepare --release $(ECO_RELEASE_SYNTH) --eco $(ECO_SYNTH) $(if $(ECO_REVISION),--revision '$(ECO_REVISION)') \
		--out-release $(ECO_COMPARE)/in/release.v --out-eco $(ECO_COMPARE)/in/eco.v \
		--registers $(ECO_COMPARE)/registers.json
	cp $(SLOW_LIBS) $(ECO_COMPARE)/in/
	$(ECO_POINTS)
	$(PYTHON) eco/compare.py cones --release $(ECO_RELEASE_SYNTH) --eco $(ECO_SYNTH) \
		--registers $(ECO_COMPARE)/registers.json --points $(ECO_COMPARE)/points.txt \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --out $(ECO_COMPARE)/patch.json --summary $(ECO_COMPARE)/summary.txt

# Layout stages on the release's routed database
ECO_SCRIPTS := flow/eco/common.tcl $(FLOW_SCRIPTS) flow/corners.tcl $(CONSTRAINTS)
# They run inside the patched copy, whose build folder then holds them.
eco_db = $(ECO_FLOW)/eco_$(1)/$(DESIGN).odb
ECO_LAYOUT = cd $(ECO_SRC) && RELEASE_FLOW=$$(realpath $(CURDIR)/$(ECO_RELEASE_FLOW)) \
	ECO_PATCH=$$(realpath -m $(CURDIR)/$(ECO_PATCH)) ECO_PREFIX=$(ECO)_ ECO_CHAIN="$(ECO_CHAIN)" \
	ECO_CONNECTIONS=$(CURDIR)/$(ECO_CONNECTIONS) ECO_RELEASE_CHAINS=$$(realpath -m $(CURDIR)/$(ECO_RELEASE_CHAINS)) $(LAYOUT)

define eco_stage
.PHONY: eco-$(1)
eco-$(1): $(call eco_db,$(1))

$(call eco_db,$(1)): $(call stamp,flow/eco/$(1).tcl $(ECO_SCRIPTS)) $(2)
	@mkdir -p $(ECO_FLOW)/eco_$(1)
	$(ECO_LAYOUT) $(CURDIR)/flow/eco/$(1).tcl > build/flow/eco_$(1)/eco_$(1).log 2>&1 \
		|| (tail -20 $(CURDIR)/$(ECO_FLOW)/eco_$(1)/eco_$(1).log; exit 1)
	@grep "^$(1):" $(ECO_FLOW)/eco_$(1)/eco_$(1).log
endef

$(eval $(call eco_stage,cones,$(ECO_START_DB) $(ECO_PATCH)))
$(eval $(call eco_stage,place,$(call eco_db,cones)))
$(eval $(call eco_stage,scan,$(call eco_db,place) $(FLOW)/scan_stitch/scan_chains.tsv))
$(eval $(call eco_stage,clock,$(call eco_db,scan)))
$(eval $(call eco_stage,spares,$(call eco_db,place) $(call stamp,eco/spares_plan.py)))
$(eval $(call eco_stage,repair,$(call eco_db,$(ECO_REPAIR_FROM))))
$(ECO_FLOW)/eco_scan/scan_chains.tsv: $(call eco_db,scan) ;
$(eval $(call eco_stage,route,$(call eco_db,repair)))

# Metal-only stages: connection changes to spares, listed under the ECO's
# folder, and a route of the changed nets. The chains start from the
# release's description.
ECO_CONNECTIONS = eco/$(ECO)/connections.tcl
ECO_RELEASE_CHAINS ?= $(ECO_SCAN_CHAINS)
# The comparison with the release runs first, for the record.
$(eval $(call eco_stage,map,$(ECO_START_DB) $(ECO_RELEASE_CHAINS) $(call stamp,$(ECO_CONNECTIONS)) | $(ECO_DESIGN) $(ECO_PATCH)))
$(eval $(call eco_stage,metal_route,$(call eco_db,map) $(call stamp,flow/eco/guard_layers.py)))
$(ECO_FLOW)/eco_map/scan_chains.tsv: $(call eco_db,map) ;

# Final checks and views: the release's own stage, run inside the copy on
# the ECO's routed checkpoint
ECO_FINAL := $(ECO_FLOW)/final
ECO_GDS := $(ECO_FINAL)/$(DESIGN).gds

.PHONY: eco-final eco-gds eco-picture

eco-final: $(ECO_FINAL)/$(DESIGN).odb

$(ECO_FINAL)/$(DESIGN).odb: $(call eco_db,$(ECO_ROUTED_STAGE)) $(call stamp,flow/final.tcl flow/corners.tcl $(FLOW_SCRIPTS))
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

include tools/eco.mk

# Layout pictures: the routed ECO, and its new cells alone beside the macros
ECO_PICTURE := $(ECO_FINAL)/$(DESIGN).png
ECO_CELLS_PICTURE := $(ECO_FLOW)/eco_cells/$(DESIGN).png

eco-picture: $(ECO_PICTURE) $(ECO_CELLS_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl)
	cd $(ECO_SRC) && PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl \
		> build/flow/final/picture.log 2>&1 || (tail -20 $(CURDIR)/$(ECO_FINAL)/picture.log; exit 1)

$(ECO_CELLS_PICTURE): $(ECO_FINAL)/$(DESIGN).def $(ECO_START_DEF) $(call stamp,flow/picture.tcl eco/new_cells_def.py)
	@mkdir -p $(@D)
	$(PYTHON) eco/new_cells_def.py --def $(ECO_FINAL)/$(DESIGN).def --start $(ECO_START_DEF) \
		--out $(ECO_FLOW)/eco_cells/$(DESIGN).def
	cd $(ECO_SRC) && PICTURE_STAGE=eco_cells QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl \
		> build/flow/eco_cells/picture.log 2>&1 || (tail -20 $(CURDIR)/$(ECO_FLOW)/eco_cells/picture.log; exit 1)

# Sign-off runs of the ECO
ECO_SIGNOFF_CONFIG := signoff/oconee_dbf_$(ECO).toml
ECO_SIGNOFF_FULL := $(SIGNOFF_OUT)/$(ECO)_full
ECO_SIGNOFF_REPORT := $(ECO_SIGNOFF_FULL)/report.json
ECO_SIGNOFF_FULL_RUN = signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --out $(ECO_SIGNOFF_FULL)

.PHONY: eco-signoff-function eco-signoff-run eco-signoff-release eco-signoff-own eco-handoff

eco-signoff-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 \
		--out $(SIGNOFF_OUT)/$(ECO)_function

# A metal-only ECO's layout needs no synthesis of its own, but sign-off
# compares the routed netlist with it, so every run waits for it.
eco-signoff-run: $(ECO_GDS) $(ECO_SYNTH)
	$(ECO_SIGNOFF_FULL_RUN)

eco-signoff-release: $(ECO_GDS) $(ECO_SYNTH)
	signoff run $(ECO_SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)/$(ECO)_release

$(ECO_SIGNOFF_REPORT): $(ECO_FINAL)/$(DESIGN).def $(ECO_GDS) $(ECO_SYNTH)
	$(ECO_SIGNOFF_FULL_RUN)

# Own checks on the ECO's layout, netlist and chains
ECO_CHECK_VARIABLES = CHECKS=$(BUILD)/checks_$(ECO) VERIF=$(BUILD)/verif_$(ECO) \
	CLOCK_DB=$(ECO_FINAL)/$(DESIGN).odb TRUNK_DB=$(ECO_FINAL)/$(DESIGN).odb LAYOUT_DEF=$(ECO_FINAL)/$(DESIGN).def \
	LAYOUT_GDS=$(ECO_GDS) EM_CURRENTS=$(ECO_SIGNOFF_FULL)/ir SIM_NETLIST=$(ECO_FINAL)/$(DESIGN).v \
	SCAN_CHAINS=$(ECO_SCAN_CHAINS) XPROP_TB=$(ECO_SRC)/tests/xprop/xprop_tb.sv

# One own check of the ECO, by name (eco-own-scan-shift, say)
eco-own-%:
	$(MAKE) $* $(ECO_CHECK_VARIABLES)

eco-signoff-own:
	@status=0; \
	for target in check-layout check-layout-selftest scan-shift scan-shift-selftest xprop-netlist xprop-netlist-selftest \
			eco-lef eco-lef-selftest eco-equivalence eco-equivalence-selftest eco-compare-selftest eco-model \
			eco-prove-handoff $(ECO_OWN_EXTRA); do \
		$(MAKE) $$target $(ECO_CHECK_VARIABLES) || { echo "own check of the ECO failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Hand-off views of release 1.1
# The same views as release 1.0's, from the ECO's layout and its whole
# sign-off run. The abstract and the timing views are written inside the
# patched copy, whose build folder holds the ECO's final stage.
ECO_HANDOFF := $(BUILD)/handoff_$(ECO)
ECO_HANDOFF_WORK := $(ECO_HANDOFF)/work
ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_power.v \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc trunk.rpt current_density.rpt scan_chains.tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),2).spef \
		$(ECO_HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),1).lib) \
	$(addprefix $(ECO_HANDOFF)/,$(ECO_HANDOFF_EXTRA))

eco-handoff: $(ECO_HANDOFF)/MANIFEST.txt

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_GDS)
$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_FINAL)/$(DESIGN).v
$(ECO_HANDOFF)/$(DESIGN)_power.v: $(ECO_FINAL)/$(DESIGN).odb
$(ECO_HANDOFF)/scan_chains.tsv: $(ECO_SCAN_CHAINS)
$(ECO_HANDOFF)/$(DESIGN).gds $(ECO_HANDOFF)/$(DESIGN).v:
	@mkdir -p $(@D)
	cp $< $@
$(ECO_HANDOFF)/$(DESIGN)_power.v:
	@mkdir -p $(@D)
	cp $(ECO_FINAL)/$(DESIGN)_power.v $@
$(ECO_HANDOFF)/scan_chains.tsv:
	@mkdir -p $(@D)
	cp $(ECO_SCAN_CHAINS) $@

# From release 1.2 on (ECO_SDC_REFERENCE set), the port budgets stand
# against the reference pins that sign-off's whole run took for each clock,
# in place of those that the flow's session chose.
$(ECO_HANDOFF)/$(DESIGN)_func.sdc $(ECO_HANDOFF)/$(DESIGN)_shift.sdc: $(ECO_HANDOFF)/%: $(ECO_FINAL)/$(DESIGN).odb \
		$(if $(ECO_SDC_REFERENCE),$(ECO_SIGNOFF_REPORT) $(call stamp,scripts/handoff_reference.py))
	@mkdir -p $(@D) $(ECO_HANDOFF_WORK)
	sed -E '/^set_driving_cell/s/ -library [^ ]+//' $(ECO_FINAL)/$* > $@.new
	@if grep -En '^\s*(source|read_sdc|read_liberty)\b|\s-library\s' $@.new; then \
		echo "$@: the lines above need files outside the hand-off"; rm $@.new; exit 1; fi
	$(if $(ECO_SDC_REFERENCE),$(PYTHON) scripts/handoff_reference.py --sdc $@.new \
		--signoff $(ECO_SIGNOFF_FULL)/timing/$(patsubst $(DESIGN)_%.sdc,%,$*)/$(ECO_SDC_REFERENCE)/effective.sdc \
		--out $@.ref --report $(ECO_HANDOFF_WORK)/reference_$(patsubst $(DESIGN)_%.sdc,%,$*).txt && mv $@.ref $@.new)
	mv $@.new $@

$(ECO_HANDOFF_WORK)/$(DESIGN)_view.sdc: $(ECO_FINAL)/$(DESIGN).odb
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(ECO_FINAL)/$(DESIGN)_func.sdc > $@

define eco_handoff_corner
$(ECO_HANDOFF)/$(DESIGN)_$(2).spef: $(ECO_SIGNOFF_REPORT)
	$$(call need,$(ECO_SIGNOFF_FULL)/parasitics/$(3).spef)
	@mkdir -p $$(@D)
	cp $(ECO_SIGNOFF_FULL)/parasitics/$(3).spef $$@

$(ECO_HANDOFF)/$(DESIGN)_$(1).lib: $(ECO_FINAL)/$(DESIGN).odb $(ECO_HANDOFF)/$(DESIGN)_$(2).spef \
		$(ECO_HANDOFF_WORK)/$(DESIGN)_view.sdc $(call stamp,flow/timing_view.tcl flow/corners.tcl)
	cd $(ECO_SRC) && VIEW_CORNER=$(1) VIEW_SPEF=$(CURDIR)/$(ECO_HANDOFF)/$(DESIGN)_$(2).spef \
		VIEW_SDC=$(CURDIR)/$(ECO_HANDOFF_WORK)/$(DESIGN)_view.sdc VIEW_LIB=$(CURDIR)/$$@ \
		$(LAYOUT) $(CURDIR)/flow/timing_view.tcl > $(CURDIR)/$(ECO_HANDOFF_WORK)/timing_view_$(1).log 2>&1 \
		|| (tail -20 $(CURDIR)/$(ECO_HANDOFF_WORK)/timing_view_$(1).log; rm -f $(CURDIR)/$$@; exit 1)
	@grep "^timing view" $(ECO_HANDOFF_WORK)/timing_view_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_handoff_corner,$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3))))

$(ECO_HANDOFF)/$(DESIGN).lef: $(ECO_FINAL)/$(DESIGN).odb $(call stamp,flow/abstract.tcl)
	@mkdir -p $(ECO_HANDOFF_WORK)
	cd $(ECO_SRC) && ABSTRACT_LEF=$(CURDIR)/$@ $(LAYOUT) $(CURDIR)/flow/abstract.tcl \
		> $(CURDIR)/$(ECO_HANDOFF_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(ECO_HANDOFF_WORK)/abstract.log; rm -f $(CURDIR)/$@; exit 1)
	@grep "^abstract:" $(ECO_HANDOFF_WORK)/abstract.log

$(ECO_HANDOFF)/trunk.rpt: $(ECO_FINAL)/$(DESIGN).odb $(call stamp,scripts/check_trunk.tcl)
	rm -f $(ECO_HANDOFF_WORK)/trunk/trunk.rpt
	-$(MAKE) --no-print-directory check-trunk CHECKS=$(ECO_HANDOFF_WORK) TRUNK_DB=$(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_HANDOFF_WORK)/trunk/trunk.rpt $@

$(ECO_HANDOFF)/current_density.rpt: $(ECO_SIGNOFF_REPORT) $(ECO_FINAL)/$(DESIGN).def $(call stamp,scripts/check_em.py)
	rm -f $(ECO_HANDOFF_WORK)/em/em.rpt
	-$(MAKE) --no-print-directory check-em CHECKS=$(ECO_HANDOFF_WORK) EM_CURRENTS=$(ECO_SIGNOFF_FULL)/ir \
		LAYOUT_DEF=$(ECO_FINAL)/$(DESIGN).def
	cp $(ECO_HANDOFF_WORK)/em/em.rpt $@

$(ECO_HANDOFF)/MANIFEST.txt: $(ECO_HANDOFF_VIEWS) $(ECO_SIGNOFF_REPORT) $(call stamp,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --report $(ECO_SIGNOFF_REPORT) \
		--signed $(ECO_FINAL)/$(DESIGN).def --signed $(ECO_GDS) --out $@ $(ECO_HANDOFF_VIEWS)

# The chip keeps its abstract: release 1.1's LEF must equal release 1.0's.
# The self-test moves one pin rectangle of a copy by 5 nm, and the check
# must refuse the copy.
RELEASE_LEF ?= $(HANDOFF)/$(DESIGN).lef
ECO_LEF ?= $(ECO_HANDOFF)/$(DESIGN).lef

.PHONY: eco-lef eco-lef-selftest

eco-lef: $(RELEASE_LEF) $(ECO_LEF)
	$(call need,$(RELEASE_LEF) $(ECO_LEF))
	@if cmp -s $(RELEASE_LEF) $(ECO_LEF); then echo "eco-lef: the abstract of release $(ECO_RELEASE) equals release 1.0's"; \
	else diff $(RELEASE_LEF) $(ECO_LEF) | head -20; echo "eco-lef: FAIL, the abstracts differ"; exit 1; fi

eco-lef-selftest:
	$(call need,$(ECO_LEF))
	@mkdir -p $(ECO_HANDOFF_WORK)
	@perl -0pe 's/(PIN apb_psel\b.*?RECT\s+)(-?[0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.005)/se or die "no apb_psel rectangle\n"' \
		$(ECO_LEF) > $(ECO_HANDOFF_WORK)/broken.lef
	@$(MAKE) --no-print-directory eco-lef RELEASE_LEF=$(ECO_LEF) ECO_LEF=$(ECO_HANDOFF_WORK)/broken.lef \
		> $(ECO_HANDOFF_WORK)/broken_lef.log 2>&1; status=$$?; \
		if test $$status -ne 0 && grep -q "eco-lef: FAIL" $(ECO_HANDOFF_WORK)/broken_lef.log; then \
			echo "eco-lef selftest: the copy with apb_psel moved by 5 nm fails: $$(grep -m 1 '^[<>]' $(ECO_HANDOFF_WORK)/broken_lef.log)"; \
		else echo "eco-lef selftest: the broken copy passed"; exit 1; fi

# The patched model's unit tests, and every case, those of release 1.0
# included, regenerated by the patched generator and compared byte by byte
.PHONY: eco-model

eco-model: $(ECO_DESIGN)
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --check > $(CURDIR)/$(ECO_BUILD)/gen_cases.log 2>&1 \
		|| (grep -i fail $(CURDIR)/$(ECO_BUILD)/gen_cases.log | head; exit 1)
	@echo "eco-model: every case regenerates unchanged"

# The proof of the pass hand-off on the patched copy's units; the task with
# pass 2 held back 5 cycles must fail, as for release 1.0
.PHONY: eco-prove-handoff

eco-prove-handoff: $(ECO_DESIGN) formal/handoff.sby formal/handoff_top.sv
	rm -rf $(ECO_BUILD)/formal && mkdir -p $(ECO_BUILD)/formal
	sed 's|^\.\./rtl/|../src/rtl/|' formal/handoff.sby > $(ECO_BUILD)/formal/handoff.sby
	cp formal/handoff_top.sv $(ECO_BUILD)/formal/
	cd $(ECO_BUILD)/formal && TMPDIR=/tmp sby -f --prefix handoff handoff.sby > handoff.log 2>&1 \
		|| (tail -20 handoff.log; exit 1)
	@grep "DONE" $(ECO_BUILD)/formal/handoff.log
