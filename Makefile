# oconee_dbf: deblocking and deringing post-processor, IHP SG13G2

DESIGN := oconee_dbf
BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

DESIGN_JSON := $(wildcard design.json)
design_key = $(if $(DESIGN_JSON),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"] or []))'))
MACROS := $(call design_key,macros)
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SLOW_LIBS := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(KIT)/$(macro)_slow_1p08V_125C.lib)
FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl

# The current release and its sign-off configuration
RELEASE_VERSION := 4.0
RELEASE_ID := 32'h0DBF_0400
SIGNOFF_CONFIG := signoff/$(DESIGN)_area.toml

.DEFAULT_GOAL := all

# Content stamps, defined ahead of the includes, whose rules name them
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

include tools/tools.mk
include tools/sim.mk
include tests/bench.mk
include tests/survivors/survivors.mk
include flow/checks.mk
include flow/decks.mk
include releases/rebuild.mk

.PHONY: all layout ci kit synth floorplan scan_swap pdn global_place scan_stitch detail_place place picture \
	ci-flow check-floorplan check-floorplan-selftest flow-selftest clean-flow FORCE

all: layout

layout: gds route-picture

# Content stamps: a stamp changes only when its file's content does, so make
# restarts from the first stage whose inputs really changed.
# Each make writes its own temporary file and renames it into place, so that
# two makes that run side by side (make signoff runs two) can both check a
# stamp.
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

FORCE:

# Technology set-up
KIT_LEF := $(KIT)/sg13g2_tech.lef

kit: $(KIT_LEF)

$(KIT_LEF): $(call stamp,scripts/tech_setup.py)
	$(PYTHON) scripts/tech_setup.py --out $(KIT) $(MACROS)

# Synthesis
SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl) $(KIT_LEF)
	@test -n "$(RTL_FILES)" || (echo "synthesis: no RTL files, design.json is missing"; exit 1)
	@mkdir -p $(@D)
	$(SYNTHESIS) > $(FLOW)/synth/synth.log 2>&1 || (tail -20 $(FLOW)/synth/synth.log; exit 1)
	@cat $(FLOW)/synth/units.txt

$(FLOW)/synth/synchronisers.txt: $(SYNTH_NETLIST) ;

# Layout stages, each from the checkpoint of the one before
stage_db = $(FLOW)/$(1)/$(DESIGN).odb

define layout_stage
$(1): $(call stage_db,$(1))

$(call stage_db,$(1)): $(call stamp,flow/$(1).tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(2))
	@mkdir -p $(FLOW)/$(1)
	$(LAYOUT) flow/$(1).tcl > $(FLOW)/$(1)/$(1).log 2>&1 || (tail -20 $(FLOW)/$(1)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST) flow/pins_release_3_0.tsv))
$(eval $(call layout_stage,scan_swap,$(call stage_db,floorplan)))
$(eval $(call layout_stage,pdn,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,global_place,$(call stage_db,pdn)))
$(eval $(call layout_stage,scan_stitch,$(call stage_db,global_place) $(FLOW)/synth/synchronisers.txt))
$(eval $(call layout_stage,detail_place,$(call stage_db,scan_stitch)))

$(FLOW)/detail_place/$(DESIGN).v: $(call stage_db,detail_place) ;

# Spares
# The spare stage reads the placed database under the name eco_place and
# writes eco_spares, which the clock tree then reads. Every placed cell is
# locked while the spares are legalised.
SPARES_DB := $(FLOW)/eco_spares/$(DESIGN).odb

.PHONY: spares

spares: $(SPARES_DB)

$(SPARES_DB): $(call stamp,flow/eco/spares.tcl flow/eco/common.tcl eco/spares_plan.py $(FLOW_SCRIPTS) flow/corners.tcl \
		$(CONSTRAINTS) $(call stage_db,detail_place))
	@mkdir -p $(FLOW)/eco_place $(FLOW)/eco_spares
	cp $(call stage_db,detail_place) $(FLOW)/eco_place/$(DESIGN).odb
	RELEASE_FLOW=$(CURDIR)/$(FLOW) $(LAYOUT) flow/eco/spares.tcl > $(FLOW)/eco_spares/eco_spares.log 2>&1 \
		|| (tail -20 $(FLOW)/eco_spares/eco_spares.log; exit 1)
	@grep "^spares:" $(FLOW)/eco_spares/eco_spares.log

# Clock tree to routed layout
$(eval $(call layout_stage,clock_tree,$(SPARES_DB) flow/corners.tcl))
$(eval $(call layout_stage,global_route,$(call stage_db,clock_tree) flow/corners.tcl))
$(eval $(call layout_stage,detail_route,$(call stage_db,global_route) flow/corners.tcl))
$(eval $(call layout_stage,route_eco,$(call stage_db,detail_route) flow/corners.tcl))
$(eval $(call layout_stage,final,$(call stage_db,route_eco) flow/corners.tcl))

.PHONY: clock_tree global_route detail_route route_eco final gds route-picture

FINAL := $(FLOW)/final
FINAL_VIEWS := $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef \
	$(FINAL)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN)_shift.sdc $(FINAL)/$(DESIGN)_power.v
$(FINAL_VIEWS): $(call stage_db,final) ;

# GDS merge
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_TECH := $(FINAL)/klayout
GDS := $(FINAL)/$(DESIGN).gds

gds: $(GDS)

$(GDS): $(FINAL)/$(DESIGN).def $(call stamp,flow/merge_gds.py)
	mkdir -p $(KLAYOUT_TECH)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(KLAYOUT_TECH)/
	$(PYTHON) flow/merge_gds.py --def $< --top $(DESIGN) --out $@ \
		--tech $(KLAYOUT_TECH)/sg13g2.lyt --map $(KLAYOUT_TECH)/sg13g2.map \
		--lef $(KIT_LEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
			--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) > $(FINAL)/merge_gds.log 2>&1 \
		|| (tail -20 $(FINAL)/merge_gds.log; exit 1)
	@tail -1 $(FINAL)/merge_gds.log

# Pictures: the routed layout, and the clock network alone (macros, gates,
# tree buffers and the wires of every clock net)
ROUTE_PICTURE := $(FINAL)/$(DESIGN).png
CLOCK_PICTURE := $(FLOW)/clock_cells/$(DESIGN).png

.PHONY: clock-picture

route-picture: $(ROUTE_PICTURE)
clock-picture: $(CLOCK_PICTURE)

$(ROUTE_PICTURE): $(FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FINAL)/picture.log 2>&1 || (tail -20 $(FINAL)/picture.log; exit 1)

$(CLOCK_PICTURE): $(FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl lp/clock_def.py)
	@mkdir -p $(@D)
	$(PYTHON) lp/clock_def.py --def $(FINAL)/$(DESIGN).def --out $(FLOW)/clock_cells/$(DESIGN).def
	PICTURE_STAGE=clock_cells QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FLOW)/clock_cells/picture.log 2>&1 || (tail -20 $(FLOW)/clock_cells/picture.log; exit 1)

# Placed timing, congestion probe and picture
PLACED_REPORT := $(FLOW)/report_place/figures.txt
PICTURE := $(FLOW)/detail_place/$(DESIGN).png

$(PLACED_REPORT): $(call stamp,flow/report_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(call stage_db,detail_place))
	@mkdir -p $(@D)
	$(LAYOUT) flow/report_place.tcl > $(FLOW)/report_place/report_place.log 2>&1 || \
		(tail -20 $(FLOW)/report_place/report_place.log; exit 1)
	@cat $@

$(PICTURE): $(call stamp,flow/picture.tcl $(call stage_db,detail_place))
	PICTURE_STAGE=detail_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FLOW)/detail_place/picture.log 2>&1 || (tail -20 $(FLOW)/detail_place/picture.log; exit 1)

picture: $(PICTURE)

place: $(PLACED_REPORT) $(PICTURE)

# Routing demand at global route, for judging the route before the detailed
# one (the router's own overflow is in the stage's congestion reports)
CONGESTION_PICTURE := $(FLOW)/global_route/$(DESIGN)_congestion.png

.PHONY: congestion-picture

congestion-picture: $(CONGESTION_PICTURE)

$(FLOW)/global_route/$(DESIGN).def: $(call stage_db,global_route) $(call stamp,flow/stage_def.tcl)
	DEF_STAGE=global_route $(LAYOUT) flow/stage_def.tcl > $(FLOW)/global_route/stage_def.log 2>&1 \
		|| (tail -20 $(FLOW)/global_route/stage_def.log; exit 1)

$(CONGESTION_PICTURE): $(FLOW)/global_route/$(DESIGN).def $(call stamp,flow/congestion_picture.tcl)
	PICTURE_STAGE=global_route QT_QPA_PLATFORM=offscreen openroad -exit flow/congestion_picture.tcl \
		> $(FLOW)/global_route/congestion_picture.log 2>&1 || (tail -20 $(FLOW)/global_route/congestion_picture.log; exit 1)

# Floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	--lef $(KIT_LEF) --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
	--figures $(FLOW)/floorplan/floorplan.txt --synchronisers $(FLOW)/synth/synchronisers.txt \
	--chains $(FLOW)/scan_stitch/scan_chains.tsv

check-floorplan: $(call stage_db,detail_place)
	$(CHECK_FLOORPLAN) $(FLOW)/detail_place/$(DESIGN).def

# Checker on broken copies
check-floorplan-selftest: $(call stage_db,detail_place)
	$(CHECK_FLOORPLAN) --selftest $(FLOW)/selftest/check_floorplan $(FLOW)/detail_place/$(DESIGN).def

# Flow checks on broken copies
flow-selftest: $(call stage_db,detail_place)
	$(LAYOUT) flow/selftest.tcl > $(FLOW)/selftest.log 2>&1 || (cat $(FLOW)/selftest.log; exit 1)
	@grep "flow selftest:" $(FLOW)/selftest.log

clean-flow:
	rm -rf $(FLOW) $(KIT)

# Sign-off runs
# Each run gets a folder of its own, because a run empties its folder first.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FULL := $(SIGNOFF_OUT)/full
SIGNOFF_REPORT := $(SIGNOFF_FULL)/report.json
SIGNOFF_FULL_RUN = signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_FULL)

.PHONY: signoff-function signoff-early signoff-run signoff-release power-corners

signoff-function: $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

signoff-early: $(call stage_db,detail_place) $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/detail_place/$(DESIGN).def --out $(SIGNOFF_OUT)/early

signoff-run: $(GDS) $(SYNTH_NETLIST) $(BENCH_DESIGN)
	$(SIGNOFF_FULL_RUN)

signoff-release: $(GDS) $(SYNTH_NETLIST) $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)/release

# A report newer than the routed DEF and GDS stands for the whole run.
$(SIGNOFF_REPORT): $(FINAL)/$(DESIGN).def $(GDS) $(SYNTH_NETLIST) $(BENCH_DESIGN)
	$(SIGNOFF_FULL_RUN)

# Power, drop and grid currents at the fast and slow corners, for the record
power-corners: $(GDS) $(SYNTH_NETLIST) $(BENCH_DESIGN)
	@status=0; for corner in fast slow; do \
		signoff run signoff/$(DESIGN)_area_power_$$corner.toml --only power,ir -j 8 \
			--out $(SIGNOFF_OUT)/power_$$corner || status=1; \
	done; exit $$status

# Hand-off views
# The SPEF files are copied from the whole sign-off run, so that the views
# match what it timed, and the port budgets of the SDC stand against the
# reference pins that the run took for each clock. An input that no rule
# here makes must exist or the view fails.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
SIGNOFF_PARASITICS := $(SIGNOFF_FULL)/parasitics
SDC_REFERENCE := slow_1p08V_125C

# View corner, RC corner, sign-off corner and VDD in V
# Sign-off scales one nominal extraction by 1.12 for max RC and 0.88 for min RC.
HANDOFF_CORNERS := slow:rcmax:slow_1p08V_125C:1.08 fast:rcmin:fast_1p32V_m40C:1.32 typ:rctyp:typ_1p20V_25C:1.20
corner_field = $(word $(2),$(subst :, ,$(1)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_power.v \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc trunk.rpt current_density.rpt scan_chains.tsv spares.rpt) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),2).spef \
		$(HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),1).lib)

.PHONY: handoff

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/$(DESIGN).gds: $(GDS)
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v: $(HANDOFF)/%: $(FINAL)/%
$(HANDOFF)/scan_chains.tsv: $(FLOW)/scan_stitch/scan_chains.tsv
$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v $(HANDOFF)/scan_chains.tsv:
	@mkdir -p $(@D)
	cp $< $@

# The flow writes every driving cell with the slow library's name, which a
# session at another corner has not loaded. The hand-off copies name the
# cell alone, so that it binds in whichever library is loaded. No line may
# then read another file.
$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/%: $(FINAL)/% $(SIGNOFF_REPORT) \
		$(call stamp,scripts/handoff_reference.py)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	sed -E '/^set_driving_cell/s/ -library [^ ]+//' $(FINAL)/$* > $@.new
	@if grep -En '^\s*(source|read_sdc|read_liberty)\b|\s-library\s' $@.new; then \
		echo "$@: the lines above need files outside the hand-off"; rm $@.new; exit 1; fi
	$(PYTHON) scripts/handoff_reference.py --sdc $@.new \
		--signoff $(SIGNOFF_FULL)/timing/$(patsubst $(DESIGN)_%.sdc,%,$*)/$(SDC_REFERENCE)/effective.sdc \
		--out $@.ref --report $(HANDOFF_WORK)/reference_$(patsubst $(DESIGN)_%.sdc,%,$*).txt
	mv $@.ref $@
	rm -f $@.new

$(HANDOFF_WORK)/$(DESIGN)_view.sdc: $(FINAL)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# SPEF and Liberty of one corner ($(1) view, $(2) RC, $(3) sign-off corner,
# $(4) VDD)
# Each Liberty is written in a session of its own, from the functional
# constraints less their driving cells. The router's writer gives the view
# its voltage map and pg_pin groups but leaves the signal pins without
# related pins, so scripts/liberty_supplies.py adds those to the written
# model and holds the rest to the corner's VDD.
define handoff_corner
$(HANDOFF)/$(DESIGN)_$(2).spef: $(SIGNOFF_REPORT)
	$$(call need,$(SIGNOFF_PARASITICS)/$(3).spef)
	@mkdir -p $$(@D)
	cp $(SIGNOFF_PARASITICS)/$(3).spef $$@

$(HANDOFF)/$(DESIGN)_$(1).lib: $(call stage_db,final) $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF_WORK)/$(DESIGN)_view.sdc \
		$(call stamp,flow/timing_view.tcl flow/corners.tcl scripts/liberty_supplies.py)
	rm -f $$@
	VIEW_CORNER=$(1) VIEW_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef VIEW_SDC=$(HANDOFF_WORK)/$(DESIGN)_view.sdc \
		VIEW_LIB=$(HANDOFF_WORK)/$(DESIGN)_$(1)_model.lib $(LAYOUT) flow/timing_view.tcl > $(HANDOFF_WORK)/timing_view_$(1).log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/timing_view_$(1).log; rm -f $(HANDOFF_WORK)/$(DESIGN)_$(1)_model.lib; exit 1)
	@grep "^timing view" $(HANDOFF_WORK)/timing_view_$(1).log
	$(PYTHON) scripts/liberty_supplies.py --voltage $(4) $(HANDOFF_WORK)/$(DESIGN)_$(1)_model.lib $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3),$(call corner_field,$(corner),4))))

# Liberty read-back
# Each view is read in sta and in the router's timing session and linked in
# a wrapper netlist, its supplies are read from the file, and its pins, arcs
# and messages must be those of the model that the router wrote. Neither
# timer shows related pins or voltages, hence the file read. The router's
# session warns, on the model as on the view, that the three tied-off
# fbw_addr bits have no timing group and that the wrapper is linked without
# LEF, and the check lists both messages.
STA ?= sta -no_init -no_splash -exit
LIBERTY_CHECK = $(PYTHON) scripts/liberty_check.py --timer sta="$(STA)" --timer router="$(LAYOUT)"
LIBERTY_CHECKS := $(CHECKS)/liberty
liberty_model = $(HANDOFF_WORK)/$(DESIGN)_$(1)_model.lib
liberty_view = $(HANDOFF)/$(DESIGN)_$(1).lib
LIBERTY_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(call liberty_view,$(call corner_field,$(corner),1)) \
	$(call liberty_model,$(call corner_field,$(corner),1)))

.PHONY: liberty-check liberty-check-selftest

liberty-check:
	$(call need,$(LIBERTY_VIEWS))
	@status=0; \
	$(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_CHECK) --name $(call corner_field,$(corner),1) \
		--voltage $(call corner_field,$(corner),4) --model $(call liberty_model,$(call corner_field,$(corner),1)) \
		--work $(LIBERTY_CHECKS)/$(call corner_field,$(corner),1) $(call liberty_view,$(call corner_field,$(corner),1)) \
		|| status=1;) \
	exit $$status

# Broken copies of the slow view, each of which must fail with its fault
LIBERTY_SELFTEST := $(CHECKS)/selftest/liberty
LIBERTY_SELFTEST_CORNER := $(call corner_field,$(firstword $(HANDOFF_CORNERS)),1)
LIBERTY_SELFTEST_VDD := $(call corner_field,$(firstword $(HANDOFF_CORNERS)),4)

liberty-check-selftest:
	$(call need,$(LIBERTY_VIEWS))
	@rm -rf $(LIBERTY_SELFTEST)
	@mkdir -p $(LIBERTY_SELFTEST)
	@view=$(call liberty_view,$(LIBERTY_SELFTEST_CORNER)); \
	perl -0pe 's/(pin\("fbw_valid"\) \{\n)\s*related_power_pin : "VDD";\n/$$1/ or die "no fbw_valid\n"' \
		$$view > $(LIBERTY_SELFTEST)/related.lib && \
	perl -0pe 's/(pg_pin\("VSS"\) \{\n\s*pg_type : )primary_ground/$${1}primary_power/ or die "no pg_pin VSS\n"' \
		$$view > $(LIBERTY_SELFTEST)/type.lib && \
	perl -0pe 's/(voltage_map\("VDD", )[0-9.]+/$${1}1.20/ or die "no voltage_map VDD\n"' \
		$$view > $(LIBERTY_SELFTEST)/voltage.lib && \
	perl -0pe 's/(pin\("apb_penable"\) \{.*?)\n      timing\(\) \{\n.*?\n      \}\n/$$1\n/s or die "no apb_penable timing group\n"' \
		$$view > $(LIBERTY_SELFTEST)/arc.lib
	@status=0; \
	for fault in "related:fbw_valid without related_power_pin:related pins are not" \
		"type:pg_pin VSS of type primary_power:pg_type primary_power" \
		"voltage:VDD mapped to 1.20 V:voltage_map VDD is 1.2 V" \
		"arc:the first timing group of apb_penable left out:arc sets"; do \
		copy=$${fault%%:*}; rest=$${fault#*:}; broken=$${rest%%:*}; expected=$${rest#*:}; \
		if $(LIBERTY_CHECK) --name selftest --voltage $(LIBERTY_SELFTEST_VDD) \
			--model $(call liberty_model,$(LIBERTY_SELFTEST_CORNER)) --work $(LIBERTY_SELFTEST)/$$copy \
			$(LIBERTY_SELFTEST)/$$copy.lib > $(LIBERTY_SELFTEST)/$$copy.log 2>&1; then \
			echo "liberty-check selftest: the copy with $$broken passed"; status=1; \
		elif grep -q "FAIL.*$$expected" $(LIBERTY_SELFTEST)/$$copy.log; then \
			echo "liberty-check selftest: the copy with $$broken fails: $$(grep -m 1 "FAIL.*$$expected" $(LIBERTY_SELFTEST)/$$copy.log)"; \
		else echo "liberty-check selftest: the copy with $$broken failed without '$$expected'"; \
			tail -5 $(LIBERTY_SELFTEST)/$$copy.log; status=1; fi; \
	done; exit $$status

$(HANDOFF)/$(DESIGN).lef: $(call stage_db,final) $(call stamp,flow/abstract.tcl)
	@mkdir -p $(HANDOFF_WORK)
	ABSTRACT_LEF=$@ $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1)
	@grep "^abstract:" $(HANDOFF_WORK)/abstract.log

# Trunk, current-density and spare reports
# A failing check still writes the report that the manifest quotes, but a
# check that writes none fails the hand-off.
$(HANDOFF)/trunk.rpt: $(call stage_db,final) $(call stamp,scripts/check_trunk.tcl)
	rm -f $(HANDOFF_WORK)/trunk/trunk.rpt
	-$(MAKE) --no-print-directory check-trunk CHECKS=$(HANDOFF_WORK) TRUNK_DB=$(FINAL)/$(DESIGN).odb
	cp $(HANDOFF_WORK)/trunk/trunk.rpt $@

$(HANDOFF)/current_density.rpt: $(SIGNOFF_REPORT) $(FINAL)/$(DESIGN).def $(call stamp,scripts/check_em.py)
	rm -f $(HANDOFF_WORK)/em/em.rpt
	-$(MAKE) --no-print-directory check-em CHECKS=$(HANDOFF_WORK) EM_CURRENTS=$(SIGNOFF_FULL)/ir \
		LAYOUT_DEF=$(FINAL)/$(DESIGN).def
	cp $(HANDOFF_WORK)/em/em.rpt $@

$(HANDOFF)/spares.rpt: $(FINAL)/$(DESIGN).def $(call stamp,scripts/check_spares.py)
	$(MAKE) --no-print-directory spares-report LAYOUT_DEF=$(FINAL)/$(DESIGN).def CHECKS=$(HANDOFF_WORK)
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/spares/spares.rpt $@

# Manifest
# It fails when the routed DEF or GDS is not the one that the run judged.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(SIGNOFF_REPORT) $(call stamp,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --report $(SIGNOFF_REPORT) \
		--signed $(FINAL)/$(DESIGN).def --signed $(GDS) --out $@ $(HANDOFF_VIEWS)

# Own checks of the layout
# Clock slew, insertion and skew at every corner and mode, trunk layers,
# current density from the whole run's currents, outline, TopMetal2, spare
# clusters, the scan shift through every chain and the four-state run of the
# routed netlist, release 3.0's pin order in the layout and abstract, the routed netlist
# against the RTL and the revision trial. Each runs even when one before
# fails. The kit's extra and density rules (make decks, flow/decks.mk) are
# not among them yet: the extra deck took 3 h 5 min on release 3.0's GDS.
OWN_CHECK_VARIABLES = EM_CURRENTS=$(SIGNOFF_FULL)/ir SIM_NETLIST=$(FINAL)/$(DESIGN).v
OWN_LAYOUT_CHECKS := check-layout check-layout-selftest check-spares check-spares-selftest scan-shift scan-shift-selftest \
	xprop-netlist xprop-netlist-selftest pin-order-check pin-order-check-selftest \
	liberty-check liberty-check-selftest equivalence-routed equivalence-routed-selftest clock-report correlation \
	revision-trial revision-trial-selftest

# The checks of the RTL: its proofs, its write-port words and its outputs in
# every cycle against release 3.0's (tests/words.mk), its words against
# release 1.3's (lp/verify.mk), the listed misses of the bench, the
# four-state runs, the checks of pass 2 and the late-metadata bench
# (tests/survivors), the core resets against the committed set
# (tests/core_reset), the survivor proofs and the watches (lp/watch.mk).
# Release 2.0's register-by-register equivalence with release 1.3
# (lp-equivalence-rtl) is no check of the head, which keeps release 3.0's
# RTL: its store wrappers load their read data an edge later and its window
# unit holds no copy of it.
OWN_RTL_CHECKS := prove-handoff prove-store-reads prove-apb-retry words words-selftest ports ports-selftest bench-misses lp-words lp-words-selftest \
	xprop-rtl xprop-selftest check-survivors check-survivors-selftest check-late-metadata check-late-metadata-selftest \
	check-core-reset check-core-reset-selftest lp-prove-survivors lp-prove-survivors-selftest \
	lp-survivor-watch lp-gate-watch lp-gate-watch-mutants

.PHONY: signoff-own signoff-own-layout signoff-own-rtl

define own_loop
	@status=0; \
	for target in $(1); do \
		$(MAKE) --no-print-directory $$target $(OWN_CHECK_VARIABLES) || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status
endef

signoff-own: signoff-own-layout signoff-own-rtl

signoff-own-layout:
	$(call own_loop,$(OWN_LAYOUT_CHECKS))

signoff-own-rtl:
	$(call own_loop,$(OWN_RTL_CHECKS))

# Pins against release 3.0's: the same pins on the same edges, layers and
# sizes, in the same order along each edge, after the floorplan, after the
# scan stitch, in the final layout and in the abstract. The self-test swaps
# the places of two west pins in the check's copy of the final DEF, and the
# check must refuse it.
PIN_TABLE := flow/pins_release_3_0.tsv
PIN_ORDER = $(PYTHON) flow/pin_order.py

.PHONY: pin-order-check pin-order-check-selftest clock-report

pin-order-check: $(call stage_db,final) $(HANDOFF)/$(DESIGN).lef
	$(PIN_ORDER) $(FLOW)/floorplan/$(DESIGN).def --check $(PIN_TABLE)
	$(PIN_ORDER) $(FLOW)/scan_stitch/$(DESIGN).def --check $(PIN_TABLE)
	$(PIN_ORDER) $(FINAL)/$(DESIGN).def --check $(PIN_TABLE)
	$(PIN_ORDER) $(HANDOFF)/$(DESIGN).lef --check $(PIN_TABLE)

pin-order-check-selftest: $(call stage_db,final)
	@mkdir -p $(CHECKS)/selftest/pin_order
	@if $(PIN_ORDER) $(FINAL)/$(DESIGN).def --check $(PIN_TABLE) --swap apb_psel,apb_penable \
		> $(CHECKS)/selftest/pin_order/swapped.log 2>&1; then \
		echo "pin-order-check selftest: the copy with apb_psel and apb_penable swapped passed"; exit 1; fi
	@grep -q "FAIL west edge: place" $(CHECKS)/selftest/pin_order/swapped.log \
		|| { echo "pin-order-check selftest: the swapped copy failed without an order fault"; cat $(CHECKS)/selftest/pin_order/swapped.log; exit 1; }
	@echo "pin-order-check selftest: the copy with apb_psel and apb_penable swapped fails: $$(grep -m 1 'FAIL west edge' $(CHECKS)/selftest/pin_order/swapped.log)"

# Release 3.0's pin table, written again from the abstract of release 3.0
# rebuilt from its commit, must equal the committed one.
.PHONY: pin-table-check

pin-table-check:
	@$(MAKE) --no-print-directory release-rebuild RELEASE=3.0
	@$(MAKE) --no-print-directory -C $(RELEASE_ROOT)/3.0/src build/handoff/$(DESIGN).lef > $(RELEASE_ROOT)/3.0/lef.log 2>&1 \
		|| { tail -20 $(RELEASE_ROOT)/3.0/lef.log; exit 1; }
	@mkdir -p $(CHECKS)/pin_table
	$(PIN_ORDER) $(RELEASE_ROOT)/3.0/src/build/handoff/$(DESIGN).lef --release 3.0 --out $(CHECKS)/pin_table/pins_release_3_0.tsv
	@if cmp -s $(PIN_TABLE) $(CHECKS)/pin_table/pins_release_3_0.tsv; then \
		echo "pin-table-check: $(PIN_TABLE) equals the table of release 3.0's rebuilt abstract"; \
	else diff $(PIN_TABLE) $(CHECKS)/pin_table/pins_release_3_0.tsv | head; echo "pin-table-check: FAIL, the tables differ"; exit 1; fi

# Flow against sign-off: the ten worst setup and hold endpoints of each
# corner in both, with the flow's timer on sign-off's parasitics beside them
.PHONY: correlation

correlation: $(call stage_db,final) $(SIGNOFF_REPORT) $(call stamp,scripts/correlation.py scripts/correlation.tcl)
	@mkdir -p $(CHECKS)/correlation
	$(PYTHON) scripts/correlation.py --signoff $(SIGNOFF_FULL) --layout "$(LAYOUT)" --work $(CHECKS)/correlation \
		> $(CHECKS)/correlation/table.txt || { tail -5 $(CHECKS)/correlation/table.txt; exit 1; }
	@tail -1 $(CHECKS)/correlation/table.txt

# Clock network figures of the final layout
clock-report: $(call stage_db,final) $(call stamp,scripts/report_clock_tree.tcl)
	@mkdir -p $(CHECKS)/clock_tree
	CLOCK_DB=$(FINAL)/$(DESIGN).odb CLOCK_SPEF=$(FINAL)/$(DESIGN).spef \
		CLOCK_REPORT=$(CHECKS)/clock_tree/release_$(RELEASE_VERSION).txt $(LAYOUT) scripts/report_clock_tree.tcl \
		> $(CHECKS)/clock_tree/release_$(RELEASE_VERSION).log 2>&1 \
		|| { tail -5 $(CHECKS)/clock_tree/release_$(RELEASE_VERSION).log; exit 1; }
	@cat $(CHECKS)/clock_tree/release_$(RELEASE_VERSION).txt

# Hand-off between the passes
# The bound of the specification (at most 5 cycles from a block's last row
# leaving pass 1 to its first column entering pass 2) is proved at 4 and 8
# lanes, and the same proof must fail with a hand-off delayed to 6 cycles.
HANDOFF_PROOF := $(BUILD)/formal/handoff

.PHONY: prove-handoff

prove-handoff: formal/handoff.sby formal/handoff_top.sv lp/formal/gate_cell.sv $(RTL_FILES)
	rm -rf $(HANDOFF_PROOF) && mkdir -p $(HANDOFF_PROOF)
	cp formal/handoff.sby formal/handoff_top.sv $(HANDOFF_PROOF)/
	cd $(HANDOFF_PROOF) && sed -i 's|^\.\./|$(CURDIR)/|' handoff.sby && \
		TMPDIR=/tmp timeout 3600 sby -f --prefix handoff handoff.sby > handoff.log 2>&1 \
		|| { tail -20 handoff.log; exit 1; }
	@for entry in lanes8:PASS lanes4:PASS delayed:FAIL; do \
		task=$${entry%%:*}; wanted=$${entry#*:}; \
		verdict=$$(cut -d ' ' -f 1 $(HANDOFF_PROOF)/handoff_$$task/status 2>/dev/null); \
		if [ "$$verdict" = "$$wanted" ]; then echo "prove-handoff: $$task ended $$verdict as it must"; \
		else echo "prove-handoff: $$task ended '$$verdict', it must end $$wanted"; exit 1; fi; done

# COMMIT retries after a core reset
# The APB unit is proved equal, output for output in every step, to its copy
# before the retry mend (1e4db2f, put back by the core reset test's fault
# patch), in functional mode with resets of the interface's minimum length
# and no core reset after the start. The same proof with the core reset free
# must fail, since the mend changes what follows a core reset.
APB_RETRY_PROOF := $(BUILD)/formal/apb_retry
APB_RETRY_FAULT := tests/faults/release_4_0_commit_retry.patch

.PHONY: prove-apb-retry

prove-apb-retry: formal/apb_retry.sby formal/apb_retry_env.sv $(APB_RETRY_FAULT) eco/eco2/formal/cells.sv \
		lp/formal/gate_cell.sv $(RTL_FILES)
	rm -rf $(APB_RETRY_PROOF) && mkdir -p $(APB_RETRY_PROOF)/copy && cp -r rtl $(APB_RETRY_PROOF)/copy/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(APB_RETRY_PROOF)/copy < $(APB_RETRY_FAULT) \
		|| { echo "prove-apb-retry: $(APB_RETRY_FAULT) does not apply"; exit 1; }
	sed 's/^module dbf_apb\b/module dbf_apb_earlier/' $(APB_RETRY_PROOF)/copy/rtl/dbf_apb.sv > $(APB_RETRY_PROOF)/dbf_apb_earlier.sv
	grep -q '^module dbf_apb_earlier\b' $(APB_RETRY_PROOF)/dbf_apb_earlier.sv \
		|| { echo "prove-apb-retry: no module dbf_apb in the patched copy"; exit 1; }
	cp formal/apb_retry.sby formal/apb_retry_env.sv $(APB_RETRY_PROOF)/
	cd $(APB_RETRY_PROOF) && sed -i 's|^\.\./|$(CURDIR)/|' apb_retry.sby && \
		TMPDIR=/tmp timeout 3600 sby -f --prefix apb_retry apb_retry.sby > apb_retry.log 2>&1; \
		echo "proof tool exit $$?" >> apb_retry.log
	@status=0; for entry in no_core_reset:PASS core_reset_free:FAIL; do \
		task=$${entry%%:*}; wanted=$${entry#*:}; \
		verdict=$$(cut -d ' ' -f 1 $(APB_RETRY_PROOF)/apb_retry_$$task/status 2>/dev/null); \
		if [ "$$verdict" = "$$wanted" ]; then echo "prove-apb-retry: $$task ended $$verdict as it must"; \
		else echo "prove-apb-retry: $$task ended '$$verdict', it must end $$wanted"; status=1; fi; done; \
	test $$status -eq 0 || { tail -5 $(APB_RETRY_PROOF)/apb_retry.log; exit 1; }

# Store reads over two cycles
# The multicycle path of the top-neighbour store reads needs every store read
# at most once in two edges, and read data that is never loaded in the first
# cycle of a read. The first proof binds the top's store enables into the
# window unit at 4 and 8 lanes, and must fail on a copy whose reads no longer
# wait for the first flight stage. The second gives the store wrapper a macro
# whose output is free in every cycle, under the first proof's fact, and
# must fail on a wrapper that loads at the first edge.
STORE_READS_PROOF := $(BUILD)/formal/store_reads

.PHONY: prove-store-reads

prove-store-reads: formal/store_reads.sby formal/store_reads_props.sv formal/store_capture_props.sv \
		rtl/dbf_pkg.sv rtl/dbf_window.sv rtl/dbf_sram_1024x64.sv rtl/dbf_load_gate.sv rtl/dbf_clock_gate.sv lp/formal/gate_cell.sv
	rm -rf $(STORE_READS_PROOF) && mkdir -p $(STORE_READS_PROOF)
	cp formal/store_reads.sby formal/store_reads_props.sv formal/store_capture_props.sv $(STORE_READS_PROOF)/
	cd $(STORE_READS_PROOF) && sed -i 's|^\.\./|$(CURDIR)/|' store_reads.sby && \
		TMPDIR=/tmp timeout 1800 sby -f --prefix store_reads store_reads.sby > store_reads.log 2>&1; \
		echo "proof tool exit $$?" >> store_reads.log
	@status=0; for entry in lanes4:PASS lanes8:PASS back_to_back:FAIL capture:PASS capture_one_edge:FAIL; do \
		task=$${entry%%:*}; wanted=$${entry#*:}; \
		verdict=$$(cut -d ' ' -f 1 $(STORE_READS_PROOF)/store_reads_$$task/status 2>/dev/null); \
		if [ "$$verdict" = "$$wanted" ]; then echo "prove-store-reads: $$task ended $$verdict as it must"; \
		else echo "prove-store-reads: $$task ended '$$verdict', it must end $$wanted"; status=1; fi; done; \
	test $$status -eq 0 || { tail -5 $(STORE_READS_PROOF)/store_reads.log; exit 1; }

# Full sign-off
# The checks of the RTL read only the sources and the copies of releases 1.3
# and 3.0, so they start beside the layout, with their simulations on CPUs of
# their own, and their log is shown at the end. Each step after the layout
# runs even when an earlier one fails, and the target fails if any of them
# did. A run that ended without its report gets no views, since the hand-off
# would start the run a second time.
SIGNOFF_RTL_LOG := $(BUILD)/signoff_rtl_checks.log

.PHONY: signoff

signoff:
	@$(MAKE) kit bench-src lp-reference-src words-reference \
		|| { echo "make signoff: FAILED, the bench or the copies of releases 1.3 and $(WORDS_REFERENCE) could not be made"; exit 1; }
	@rm -f $(SIGNOFF_RTL_LOG) $(SIGNOFF_RTL_LOG).status; \
	echo "make signoff: the checks of the RTL start beside the layout, log $(SIGNOFF_RTL_LOG)"; \
	( $(MAKE) --no-print-directory signoff-own-rtl SIMULATE_RUN_CPUS=8-14 \
		> $(SIGNOFF_RTL_LOG) 2>&1; echo $$? > $(SIGNOFF_RTL_LOG).status ) & rtl_checks=$$!; \
	status=0; \
	if $(MAKE) layout clock-picture; then \
	$(MAKE) signoff-run || status=1; \
	if [ -e $(SIGNOFF_REPORT) ]; then $(MAKE) handoff || status=1; \
	else echo "make signoff: no $(SIGNOFF_REPORT), so no hand-off views"; status=1; fi; \
	$(MAKE) power-corners || status=1; \
	$(MAKE) signoff-own-layout || status=1; \
	else echo "make signoff: the layout failed, so nothing was signed off"; status=1; fi; \
	wait $$rtl_checks; \
	echo "make signoff: the checks of the RTL, from $(SIGNOFF_RTL_LOG):"; cat $(SIGNOFF_RTL_LOG); \
	if [ "$$(cat $(SIGNOFF_RTL_LOG).status 2>/dev/null)" != 0 ]; then \
		echo "make signoff: the checks of the RTL failed"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED, see above"; exit 1; fi; \
	echo "make signoff: every step passed"

# Landing check
# Placement is judged against the floorplan targets and by sign-off's early
# check, the placed netlist is proved equal to the RTL, and the bench, the
# mutants and the own simulations run on the RTL.
.PHONY: ci ci-flow own-sim

ci: signoff-function ci-flow own-sim signoff-early release-check

ci-flow: $(call stage_db,detail_place)
	$(CHECK_FLOORPLAN) $(FLOW)/detail_place/$(DESIGN).def
	$(CHECK_FLOORPLAN) --selftest $(FLOW)/selftest/check_floorplan $(FLOW)/detail_place/$(DESIGN).def
	$(MAKE) flow-selftest
	$(MAKE) equivalence-selftest

own-sim: xprop-rtl xprop-selftest check-survivors check-survivors-selftest check-late-metadata check-late-metadata-selftest \
	lp-words lp-words-selftest words words-selftest ports prove-store-reads check-core-reset check-core-reset-selftest \
	lp-prove-revision

# Release 1.0's routed DEF, rebuilt from its commit, must keep its digest,
# and the digest check must refuse a wrong one.
.PHONY: release-check

release-check:
	@$(MAKE) --no-print-directory release-rebuild RELEASE=1.0
	$(MAKE) --no-print-directory release-digest-selftest RELEASE=1.0

include eco/reference.mk
include eco/spares.mk
include eco/masks.mk
include lp/analysis.mk
# The survivor watch's messages name the bench's top, which lp/watch.mk sets.
include lp/watch.mk
include lp/verify.mk
include lp/trial.mk
include speed/analysis.mk
include tests/words.mk

include tests/core_reset/core_reset.mk
