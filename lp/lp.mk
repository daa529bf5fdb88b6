# Release 2.0: release 1.3's function with fine-grain clock gating, as a new
# full-mask layout on release 1.0's outline, pins and grid
# The copy under build/lp is made by the ECO machinery in a make of its own,
# with release 1.3's patches and lp/rtl.patch on top. The whole flow of
# release 1.0 then runs inside the copy, so that its build folder holds it.

LP := lp
LP_BUILD := $(BUILD)/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_FLOW := $(LP_SRC)/build/flow
LP_DESIGN := $(LP_BUILD)/design.json
LP_SYNTH := $(LP_FLOW)/synth/$(DESIGN).v
LP_ID := 32'h0DBF_0200

# The copy's RTL list is its own design.json's, since lp/rtl.patch adds
# files. Before the copy exists, release 1.3's list stands in.
LP_RTL_LIST = $(or $(shell test -f $(LP_SRC)/design.json && $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))'),$(ECO2_RTL_LIST))

LP_VARIABLES = ECO=$(LP) \
	ECO_PATCHES="$(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tests.patch eco/eco2/xprop.patch $(ECO3_PATCHES) lp/rtl.patch" \
	ECO_CASE_DIRS="$(ECO1_CASE_DIRS) $(wildcard eco/eco2/cases eco/eco3/cases)" \
	ECO_RTL_LIST="$(LP_RTL_LIST)" \
	ECO_DEFINES="EXPECTED_ID=$(LP_ID)"

LP_MAKE = $(MAKE) --no-print-directory $(LP_VARIABLES)

.PHONY: lp-src lp-synth lp-bench lp-signoff-function

# These rules belong to the project's own make. The copy's make, which
# includes this file too, has eco/eco.mk's rules for the same files.
ifneq ($(ECO),$(LP))

lp-src: $(LP_DESIGN)
lp-synth: $(LP_SYNTH)

# The copy's make decides what is out of date, so these always ask it.
$(LP_DESIGN): FORCE
	$(LP_MAKE) eco-src

$(LP_SYNTH): $(LP_DESIGN) FORCE
	$(LP_MAKE) eco-synth

lp-bench lp-signoff-function: $(LP_DESIGN)
	$(LP_MAKE) $(subst lp-,eco-,$@)

# The extra bench (the new cases of releases 1.1 to 1.3) and the twelve
# design runs on release 2.0's copy as it stands, for the [[fault]] entries of
# signoff/oconee_dbf_lp.toml: the copy is not made afresh, so that a fault
# planted in it (lp/planted) stays.
.PHONY: lp-extra-bench lp-design-bench

lp-extra-bench:
	$(call need,$(LP_BUILD)/extra/design.json)
	sh $(LP_BUILD)/extra/tb/run.sh

# The design runs go through a root of links to the copy, like the extra
# bench's, whose design.json adds release 2.0's ID to the copy's.
LP_DESIGN_RUNS := $(LP_BUILD)/design_runs

lp-design-bench:
	$(call need,$(LP_SRC)/design.json)
	@rm -rf $(LP_DESIGN_RUNS) && mkdir -p $(LP_DESIGN_RUNS)
	@for tree in rtl tb tests; do ln -s ../src/$$tree $(LP_DESIGN_RUNS)/$$tree || exit 1; done
	@EXPECTED_ID="$(LP_ID)" $(PYTHON) -c 'import json, os; design = json.load(open("$(LP_SRC)/design.json")); \
		bench = design["bench"]; bench["defines"] = {**(bench.get("defines") or {}), "EXPECTED_ID": os.environ["EXPECTED_ID"]}; \
		json.dump(design, open("$(LP_DESIGN_RUNS)/design.json", "w"), indent=2)'
	sh $(LP_DESIGN_RUNS)/tb/run.sh

# The routed netlist against the copy's RTL, in the two proofs of the ECOs.
# The copy's make takes the final stage as made here, or it would look for
# it at the end of an ECO's stages.
.PHONY: lp-equivalence lp-equivalence-selftest

lp-equivalence lp-equivalence-selftest: $(LP_SYNTH) $(LP_FLOW)/final/$(DESIGN).v
	$(LP_MAKE) -o $(LP_FLOW)/final/$(DESIGN).odb -o $(LP_FLOW)/final/$(DESIGN).v $(subst lp-,eco-,$@)

endif

# Interface of release 1.0: the pins after the floorplan and after the scan
# stitch, and the cells and wires of the port nets in the routed layout
LP_INTERFACE := $(LP_BUILD)/interface
LP_FROZEN := $(LP_INTERFACE)/floorplan_pins.def $(LP_INTERFACE)/scan_stitch_pins.def $(LP_INTERFACE)/ports.tcl

ifneq ($(ECO),$(LP))

$(LP_INTERFACE)/floorplan_pins.def: $(call stage_db,floorplan) $(call stamp,flow/frozen_interface.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/frozen_interface.py $(FLOW)/floorplan/$(DESIGN).def --pins $@

$(LP_INTERFACE)/scan_stitch_pins.def: $(call stage_db,scan_stitch) $(call stamp,flow/frozen_interface.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/frozen_interface.py $(FLOW)/scan_stitch/$(DESIGN).def --pins $@

$(LP_INTERFACE)/ports.tcl: $(FINAL)/$(DESIGN).def $(call stamp,flow/frozen_interface.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/frozen_interface.py $< --ports $@

endif

# Layout stages of release 1.0, each from the checkpoint of the one before,
# run inside the copy with release 2.0's settings on top of the flow's
lp_db = $(LP_FLOW)/$(1)/$(DESIGN).odb
LP_CONSTRAINTS := $(addprefix $(LP_SRC)/,$(CONSTRAINTS))
LP_SCRIPTS := $(FLOW_SCRIPTS) flow/release.tcl lp/settings.tcl
LP_LAYOUT = cd $(LP_SRC) && RELEASE_SETTINGS=$(CURDIR)/lp/settings.tcl $(LAYOUT)

ifneq ($(ECO),$(LP))

$(LP_CONSTRAINTS): $(LP_DESIGN) ;

define lp_stage
.PHONY: lp-$(1)
lp-$(1): $(call lp_db,$(1))

$(call lp_db,$(1)): $(call stamp,flow/$(1).tcl $(LP_SCRIPTS) $(LP_CONSTRAINTS) $(2))
	@mkdir -p $(LP_FLOW)/$(1)
	$(LP_LAYOUT) $(CURDIR)/flow/$(1).tcl > build/flow/$(1)/$(1).log 2>&1 \
		|| (tail -20 $(CURDIR)/$(LP_FLOW)/$(1)/$(1).log; exit 1)
endef

$(eval $(call lp_stage,floorplan,$(LP_SYNTH) $(LP_INTERFACE)/floorplan_pins.def))
$(eval $(call lp_stage,scan_swap,$(call lp_db,floorplan)))
$(eval $(call lp_stage,pdn,$(call lp_db,scan_swap)))
$(eval $(call lp_stage,global_place,$(call lp_db,pdn)))
$(eval $(call lp_stage,scan_stitch,$(call lp_db,global_place) $(LP_FLOW)/synth/synchronisers.txt \
	$(LP_INTERFACE)/scan_stitch_pins.def))
$(eval $(call lp_stage,detail_place,$(call lp_db,scan_stitch) $(LP_INTERFACE)/ports.tcl flow/interface.tcl))

$(LP_FLOW)/synth/synchronisers.txt: $(LP_SYNTH) ;

endif

# Placed timing, congestion probe and picture
LP_PLACED_REPORT := $(LP_FLOW)/report_place/figures.txt

.PHONY: lp-place

lp-place: $(LP_PLACED_REPORT) $(LP_FLOW)/detail_place/$(DESIGN).png

ifneq ($(ECO),$(LP))

$(LP_PLACED_REPORT): $(call stamp,flow/report_place.tcl $(LP_SCRIPTS) $(LP_CONSTRAINTS) $(call lp_db,detail_place))
	@mkdir -p $(@D)
	$(LP_LAYOUT) $(CURDIR)/flow/report_place.tcl > build/flow/report_place/report_place.log 2>&1 || \
		(tail -20 $(CURDIR)/$(LP_FLOW)/report_place/report_place.log; exit 1)
	@cat $@

$(LP_FLOW)/detail_place/$(DESIGN).png: $(call stamp,flow/picture.tcl $(call lp_db,detail_place))
	cd $(LP_SRC) && PICTURE_STAGE=detail_place QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl \
		> build/flow/detail_place/picture.log 2>&1 || (tail -20 $(CURDIR)/$(LP_FLOW)/detail_place/picture.log; exit 1)

endif

# Spares of release 1.2's plan, on the placed database
# Release 1.2's spare stage runs unchanged. It reads the placed database
# under the name of the ECO stage before it (eco_place), and writes
# eco_spares, which the clock tree then reads. Every placed cell is locked
# while the spares are legalised.
LP_SPARES := $(LP_FLOW)/eco_spares/$(DESIGN).odb

.PHONY: lp-spares lp-check-spares lp-check-spares-selftest

lp-spares: $(LP_SPARES)

ifneq ($(ECO),$(LP))

$(LP_SPARES): $(call stamp,flow/eco/spares.tcl flow/eco/common.tcl eco/spares_plan.py $(LP_SCRIPTS) flow/corners.tcl \
		$(LP_CONSTRAINTS) $(call lp_db,detail_place))
	@mkdir -p $(LP_FLOW)/eco_place $(LP_FLOW)/eco_spares
	cp $(call lp_db,detail_place) $(LP_FLOW)/eco_place/$(DESIGN).odb
	cd $(LP_SRC) && RELEASE_FLOW=$(CURDIR)/$(FLOW) $(LAYOUT) $(CURDIR)/flow/eco/spares.tcl \
		> build/flow/eco_spares/eco_spares.log 2>&1 || (tail -20 $(CURDIR)/$(LP_FLOW)/eco_spares/eco_spares.log; exit 1)
	@grep "^spares:" $(LP_FLOW)/eco_spares/eco_spares.log

endif

# Clock tree to routed layout
ifneq ($(ECO),$(LP))

$(eval $(call lp_stage,clock_tree,$(LP_SPARES) flow/corners.tcl flow/interface.tcl $(LP_INTERFACE)/ports.tcl))
$(eval $(call lp_stage,global_route,$(call lp_db,clock_tree) flow/corners.tcl flow/interface.tcl))
$(eval $(call lp_stage,detail_route,$(call lp_db,global_route) flow/corners.tcl flow/interface.tcl))
$(eval $(call lp_stage,route_eco,$(call lp_db,detail_route) flow/corners.tcl flow/interface.tcl))
$(eval $(call lp_stage,final,$(call lp_db,route_eco) flow/corners.tcl))

endif

# GDS merge, picture, abstract and the layout's own checks
LP_FINAL := $(LP_FLOW)/final
LP_GDS := $(LP_FINAL)/$(DESIGN).gds
LP_PICTURE := $(LP_FINAL)/$(DESIGN).png
LP_ABSTRACT := $(LP_BUILD)/abstract
LP_LEF := $(LP_ABSTRACT)/$(DESIGN).lef
LP_CHECKS := $(LP_BUILD)/checks

.PHONY: lp-gds lp-picture lp-lef lp-lef-selftest lp-interface lp-interface-selftest lp-clock-report lp-own

lp-gds: $(LP_GDS)
lp-picture: $(LP_PICTURE)

ifneq ($(ECO),$(LP))

$(LP_FINAL)/$(DESIGN).def $(LP_FINAL)/$(DESIGN).v $(LP_FINAL)/$(DESIGN).spef: $(call lp_db,final) ;

$(LP_GDS): $(LP_FINAL)/$(DESIGN).def $(call stamp,flow/merge_gds.py)
	mkdir -p $(LP_FINAL)/klayout
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(LP_FINAL)/klayout/
	$(PYTHON) flow/merge_gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(LP_FINAL)/klayout/sg13g2.lyt --map $(LP_FINAL)/klayout/sg13g2.map \
		--lef $(KIT_LEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
			--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) > $(LP_FINAL)/merge_gds.log 2>&1 \
		|| (tail -20 $(LP_FINAL)/merge_gds.log; exit 1)
	@tail -1 $(LP_FINAL)/merge_gds.log

$(LP_PICTURE): $(LP_FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl)
	cd $(LP_SRC) && PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl \
		> build/flow/final/picture.log 2>&1 || (tail -20 $(CURDIR)/$(LP_FINAL)/picture.log; exit 1)

# The abstract, written inside the copy from its final stage, and held to
# release 1.0's byte for byte. The self-test moves one pin rectangle of a
# copy by 5 nm, and the check must refuse the copy.
$(LP_LEF): $(call lp_db,final) $(call stamp,flow/abstract.tcl)
	@mkdir -p $(@D)
	cd $(LP_SRC) && ABSTRACT_LEF=$(CURDIR)/$@ $(LAYOUT) $(CURDIR)/flow/abstract.tcl \
		> $(CURDIR)/$(LP_ABSTRACT)/abstract.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(LP_ABSTRACT)/abstract.log; rm -f $(CURDIR)/$@; exit 1)
	@grep "^abstract:" $(LP_ABSTRACT)/abstract.log

lp-lef: $(LP_LEF)
	$(MAKE) --no-print-directory eco-lef ECO_LEF=$(LP_LEF) ECO_RELEASE=2.0

lp-lef-selftest: $(LP_LEF)
	@perl -0pe 's/(PIN apb_psel\b.*?RECT\s+)(-?[0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.005)/se or die "no apb_psel rectangle\n"' \
		$(LP_LEF) > $(LP_ABSTRACT)/broken.lef
	@$(MAKE) --no-print-directory eco-lef ECO_LEF=$(LP_ABSTRACT)/broken.lef ECO_RELEASE=2.0 \
		> $(LP_ABSTRACT)/broken_lef.log 2>&1; status=$$?; \
		if test $$status -ne 0 && grep -q "eco-lef: FAIL" $(LP_ABSTRACT)/broken_lef.log; then \
			echo "lp-lef selftest: the copy with apb_psel moved by 5 nm fails: $$(grep -m 1 '^[<>]' $(LP_ABSTRACT)/broken_lef.log)"; \
		else echo "lp-lef selftest: the broken copy passed"; exit 1; fi

# Interface against release 1.0: outline, pins and macros after the
# floorplan and after the scan stitch, and in the final layout the port
# cells and port wires too. The self-test moves one pin of a copy of the
# final DEF by 5 nm and one port cell by a site, and each must fail.
LP_INTERFACE_CHECK = $(PYTHON) flow/frozen_interface.py

lp-interface: $(call lp_db,final) $(call stage_db,final)
	$(LP_INTERFACE_CHECK) $(LP_FLOW)/floorplan/$(DESIGN).def --against $(FLOW)/floorplan/$(DESIGN).def --parts outline,pins,macros
	$(LP_INTERFACE_CHECK) $(LP_FLOW)/scan_stitch/$(DESIGN).def --against $(FLOW)/scan_stitch/$(DESIGN).def --parts outline,pins,macros
	$(LP_INTERFACE_CHECK) $(LP_FINAL)/$(DESIGN).def --against $(FINAL)/$(DESIGN).def

lp-interface-selftest: $(call lp_db,final) $(call stage_db,final)
	@mkdir -p $(LP_CHECKS)/selftest/interface
	@perl -pe 'if (/^\s*- apb_psel \+ NET/ .. /;\s*$$/) { s/\+ (PLACED|FIXED) \( (\d+) (\d+) \)/"+ $$1 ( $$2 " . ($$3 + 5) . " )"/e }' \
		$(LP_FINAL)/$(DESIGN).def > $(LP_CHECKS)/selftest/interface/pin.def
	@perl -pe 'if (!$$done && /^\s*- \S+ sg13g2_dlygate4sd3_1 .*\+ FIXED \( (\d+) (\d+) \)/) { my $$x = $$1 + 480; s/\+ FIXED \( \d+/+ FIXED ( $$x/; $$done = 1 }' \
		$(LP_FINAL)/$(DESIGN).def > $(LP_CHECKS)/selftest/interface/cell.def
	@for fault in pin:pins cell:cells; do kind=$${fault%%:*}; part=$${fault#*:}; \
		if $(LP_INTERFACE_CHECK) $(LP_CHECKS)/selftest/interface/$$kind.def --against $(FINAL)/$(DESIGN).def \
			> $(LP_CHECKS)/selftest/interface/$$kind.log 2>&1; then \
			echo "lp-interface selftest: the copy with a moved $$kind passed"; exit 1; fi; \
		grep -q "FAIL $$part:" $(LP_CHECKS)/selftest/interface/$$kind.log \
			|| { echo "lp-interface selftest: the moved $$kind failed without a $$part fault"; exit 1; }; \
		echo "lp-interface selftest: the copy with a moved $$kind fails: $$(grep -m 1 "FAIL $$part:" $(LP_CHECKS)/selftest/interface/$$kind.log)"; \
		rm -f $(LP_CHECKS)/selftest/interface/$$kind.def; done

# Clock network figures of release 2.0 and, beside them, of release 1.0
lp-clock-report: $(call lp_db,final) $(call stage_db,final) $(call stamp,scripts/report_clock_tree.tcl)
	@mkdir -p $(LP_CHECKS)/clock_tree
	for release in 1.0:$(FINAL) 2.0:$(LP_FINAL); do final=$${release#*:}; \
		CLOCK_DB=$$final/$(DESIGN).odb CLOCK_SPEF=$$final/$(DESIGN).spef \
		CLOCK_REPORT=$(LP_CHECKS)/clock_tree/release_$${release%%:*}.txt $(LAYOUT) scripts/report_clock_tree.tcl \
			> $(LP_CHECKS)/clock_tree/release_$${release%%:*}.log 2>&1 \
			|| { tail -5 $(LP_CHECKS)/clock_tree/release_$${release%%:*}.log; exit 1; }; done
	@awk 'FNR == 1 {next} NR == FNR {first[$$1] = $$2; next} {printf "%-24s %10s %10s\n", $$1, \
		($$1 in first) ? first[$$1] : 0, $$2}' $(LP_CHECKS)/clock_tree/release_1.0.txt \
		$(LP_CHECKS)/clock_tree/release_2.0.txt | sed '1i figure                     release 1.0 release 2.0'

endif

# The project's own layout checks on release 2.0: clock slew, insertion and
# skew at every corner and mode, trunk layers, outline and utilization,
# TopMetal2, the spare clusters and the scan shift through every chain of
# the routed netlist. Current density needs a whole sign-off run's currents
# and is left to it.
LP_CHECK_VARIABLES = CHECKS=$(LP_CHECKS) VERIF=$(LP_BUILD)/verif CLOCK_DB=$(LP_FINAL)/$(DESIGN).odb \
	TRUNK_DB=$(LP_FINAL)/$(DESIGN).odb LAYOUT_DEF=$(LP_FINAL)/$(DESIGN).def START_DEF=$(LP_FLOW)/floorplan/$(DESIGN).def \
	LAYOUT_GDS=$(LP_GDS) SIM_NETLIST=$(LP_FINAL)/$(DESIGN).v SCAN_CHAINS=$(LP_FLOW)/scan_stitch/scan_chains.tsv

lp-check-spares lp-check-spares-selftest: $(call lp_db,final)
	$(MAKE) --no-print-directory $(subst lp-,,$@) $(LP_CHECK_VARIABLES)

lp-own: $(LP_GDS)
	@status=0; \
	for target in check-clock check-trunk check-outline check-tm2 check-spares check-spares-selftest \
			scan-shift scan-shift-selftest; do \
		$(MAKE) --no-print-directory $$target $(LP_CHECK_VARIABLES) || { echo "own check of release 2.0 failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Routing demand at global route, for judging the route before the detailed
# one (the router's own overflow is in the stage's congestion reports)
LP_CONGESTION := $(LP_FLOW)/global_route/$(DESIGN)_congestion.png

.PHONY: lp-congestion-picture

lp-congestion-picture: $(LP_CONGESTION)

ifneq ($(ECO),$(LP))

$(LP_FLOW)/global_route/$(DESIGN).def: $(call lp_db,global_route) $(call stamp,flow/stage_def.tcl)
	cd $(LP_SRC) && DEF_STAGE=global_route $(LAYOUT) $(CURDIR)/flow/stage_def.tcl > build/flow/global_route/stage_def.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(LP_FLOW)/global_route/stage_def.log; exit 1)

$(LP_CONGESTION): $(LP_FLOW)/global_route/$(DESIGN).def $(call stamp,flow/congestion_picture.tcl)
	cd $(LP_SRC) && PICTURE_STAGE=global_route QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/congestion_picture.tcl \
		> build/flow/global_route/congestion_picture.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(LP_FLOW)/global_route/congestion_picture.log; exit 1)

endif
