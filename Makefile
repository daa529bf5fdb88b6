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

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include tests/survivors/survivors.mk
include formal/survivors.mk
include flow/checks.mk

.PHONY: all ci kit synth floorplan scan_swap pdn global_place scan_stitch detail_place place picture \
	ci-flow check-floorplan check-floorplan-selftest flow-selftest clean-flow FORCE

all: place

# Sign-off runs
# Each run gets a folder of its own, because a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: bench signoff-function signoff-early

bench:
	sh tb/run.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

signoff-early: $(call stage_db,detail_place)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/detail_place/$(DESIGN).def --out $(SIGNOFF_OUT)/early

# Full sign-off
# Each step after the layout runs even when an earlier one fails, and the
# target fails if any of them did.
SIGNOFF_FULL := $(SIGNOFF_OUT)/full
SIGNOFF_REPORT := $(SIGNOFF_FULL)/report.json
SIGNOFF_FULL_RUN = signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_FULL)

.PHONY: signoff signoff-run signoff-own

# A run that ended without its report gets no views, since the hand-off
# would start the run a second time. Release 1.0 comes first, then the ECO
# of release 1.1, which starts from its routed database, and then the ECO of
# release 1.2, which starts from release 1.1's, and last the metal-only ECO
# of release 1.3 on release 1.2's. Release 2.0, a new layout of its own,
# comes last. Sign-off runs one at a time; release 2.0's checks of its RTL,
# which read only the source copies of releases 1.3 and 2.0, run beside the
# rest from the start, with their simulations on CPUs of their own, and
# their log is shown at the end.
SIGNOFF_LAYOUTS := gds route-picture eco-gds eco-picture eco2-gds eco2-picture eco3-gds eco3-picture lp-gds lp-picture
SIGNOFF_RTL_LOG := $(BUILD)/signoff_rtl_checks.log

signoff:
	@$(MAKE) kit eco3-src lp-src || { echo "make signoff: FAILED, the source copies could not be made"; exit 1; }
	@rm -f $(SIGNOFF_RTL_LOG) $(SIGNOFF_RTL_LOG).status; \
	echo "make signoff: release 2.0's checks of its RTL start beside the layouts, log $(SIGNOFF_RTL_LOG)"; \
	( $(MAKE) --no-print-directory lp-signoff-own-rtl LP_VERIFY_COPY= SIMULATE_RUN_CPUS=8-14 \
		> $(SIGNOFF_RTL_LOG) 2>&1; echo $$? > $(SIGNOFF_RTL_LOG).status ) & rtl_checks=$$!; \
	status=0; \
	if $(MAKE) $(SIGNOFF_LAYOUTS); then \
	$(MAKE) signoff-run || status=1; \
	if [ -e $(SIGNOFF_REPORT) ]; then $(MAKE) handoff || status=1; \
	else echo "make signoff: no $(SIGNOFF_REPORT), so no hand-off views"; status=1; fi; \
	$(MAKE) signoff-own || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	if [ -e $(ECO_SIGNOFF_REPORT) ]; then $(MAKE) eco-handoff || status=1; \
	else echo "make signoff: no $(ECO_SIGNOFF_REPORT), so no hand-off views of the ECO"; status=1; fi; \
	$(MAKE) eco-signoff-own || status=1; \
	$(MAKE) eco2-signoff-run || status=1; \
	if [ -e $(ECO2_SIGNOFF_REPORT) ]; then $(MAKE) eco2-handoff eco2-reference-arrival || status=1; \
	else echo "make signoff: no $(ECO2_SIGNOFF_REPORT), so no hand-off views of release 1.2"; status=1; fi; \
	$(MAKE) eco2-signoff-own || status=1; \
	$(MAKE) eco2-trial eco2-trial-selftest || status=1; \
	$(MAKE) eco3-signoff-run || status=1; \
	if [ -e $(ECO3_SIGNOFF_REPORT) ]; then $(MAKE) eco3-handoff eco3-reference-arrival || status=1; \
	else echo "make signoff: no $(ECO3_SIGNOFF_REPORT), so no hand-off views of release 1.3"; status=1; fi; \
	$(MAKE) eco3-signoff-own || status=1; \
	$(MAKE) lp-signoff-run || status=1; \
	if [ -e $(LP_SIGNOFF_REPORT) ]; then $(MAKE) lp-handoff || status=1; \
	else echo "make signoff: no $(LP_SIGNOFF_REPORT), so no hand-off views of release 2.0"; status=1; fi; \
	$(MAKE) lp-power-corners || status=1; \
	$(MAKE) lp-signoff-own-layout || status=1; \
	else echo "make signoff: a layout failed, so nothing was signed off"; status=1; fi; \
	wait $$rtl_checks; \
	echo "make signoff: release 2.0's checks of its RTL, from $(SIGNOFF_RTL_LOG):"; cat $(SIGNOFF_RTL_LOG); \
	if [ "$$(cat $(SIGNOFF_RTL_LOG).status 2>/dev/null)" != 0 ]; then \
		echo "make signoff: release 2.0's checks of its RTL failed"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED, see above"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run:
	$(SIGNOFF_FULL_RUN)

# Release bars
.PHONY: signoff-release

signoff-release: gds eco-gds eco2-gds eco3-gds lp-gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)/release || status=1; \
	$(MAKE) eco-signoff-release || status=1; \
	$(MAKE) eco2-signoff-release || status=1; \
	$(MAKE) eco3-signoff-release || status=1; \
	$(MAKE) lp-signoff-release || status=1; \
	exit $$status

signoff-own:
	@status=0; \
	for target in check-layout check-layout-selftest scan-shift scan-shift-selftest xprop-netlist xprop-netlist-selftest; do \
		$(MAKE) $$target EM_CURRENTS=$(SIGNOFF_FULL)/ir SIM_NETLIST=$(FLOW)/final/$(DESIGN).v || { echo "own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

# Landing check
ci: signoff-function ci-flow own-sim signoff-early eco-model eco-signoff-function eco2-model eco2-signoff-function \
	eco2-words eco2-words-selftest eco2-bench-faults eco3-model eco3-signoff-function eco3-words eco3-words-selftest \
	lp-signoff-function lp-words lp-words-selftest

# Project simulations and their self-tests
.PHONY: own-sim

own-sim: xprop-rtl xprop-selftest scan-shift scan-shift-selftest xprop-netlist xprop-netlist-selftest \
	check-survivors check-survivors-selftest check-late-metadata check-late-metadata-selftest

# Content stamps: a stamp changes only when its file's content does, so make
# restarts from the first stage whose inputs really changed.
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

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

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,scan_swap,$(call stage_db,floorplan)))
$(eval $(call layout_stage,pdn,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,global_place,$(call stage_db,pdn)))
$(eval $(call layout_stage,scan_stitch,$(call stage_db,global_place) $(FLOW)/synth/synchronisers.txt))
$(eval $(call layout_stage,detail_place,$(call stage_db,scan_stitch)))

$(FLOW)/detail_place/$(DESIGN).v: $(call stage_db,detail_place) ;

# Clock tree to routed layout
$(eval $(call layout_stage,clock_tree,$(call stage_db,detail_place) flow/corners.tcl))
$(eval $(call layout_stage,global_route,$(call stage_db,clock_tree) flow/corners.tcl))
$(eval $(call layout_stage,detail_route,$(call stage_db,global_route) flow/corners.tcl))
$(eval $(call layout_stage,final,$(call stage_db,detail_route) flow/corners.tcl))

.PHONY: clock_tree global_route detail_route final gds handoff route-picture

FINAL := $(FLOW)/final
FINAL_VIEWS := $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).spef \
	$(FINAL)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN)_shift.sdc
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

# Hand-off views
# The SPEF files are copied from the whole sign-off run, so that the views
# match what it timed. A report newer than the routed DEF and GDS stands for
# that run, and an input that no rule here makes must exist or the view fails.
$(SIGNOFF_REPORT): $(FINAL)/$(DESIGN).def $(GDS)
	$(SIGNOFF_FULL_RUN)

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
SIGNOFF_PARASITICS := $(SIGNOFF_FULL)/parasitics

# View corner, RC corner and sign-off corner
# Sign-off scales one nominal extraction by 1.12 for max RC and 0.88 for min RC.
HANDOFF_CORNERS := slow:rcmax:slow_1p08V_125C fast:rcmin:fast_1p32V_m40C typ:rctyp:typ_1p20V_25C
corner_field = $(word $(2),$(subst :, ,$(1)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_power.v \
	$(DESIGN)_func.sdc $(DESIGN)_shift.sdc trunk.rpt current_density.rpt scan_chains.tsv) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),2).spef \
		$(HANDOFF)/$(DESIGN)_$(call corner_field,$(corner),1).lib)

handoff: $(HANDOFF)/MANIFEST.txt

$(FINAL)/$(DESIGN)_power.v: $(call stage_db,final) ;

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
$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(@D)
	sed -E '/^set_driving_cell/s/ -library [^ ]+//' $< > $@.new
	@if grep -En '^\s*(source|read_sdc|read_liberty)\b|\s-library\s' $@.new; then \
		echo "$@: the lines above need files outside the hand-off"; rm $@.new; exit 1; fi
	mv $@.new $@

$(HANDOFF_WORK)/$(DESIGN)_view.sdc: $(FINAL)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# SPEF and Liberty of one corner ($(1) view, $(2) RC, $(3) sign-off corner)
# Each Liberty is written in a session of its own, from the functional
# constraints less their driving cells.
define handoff_corner
$(HANDOFF)/$(DESIGN)_$(2).spef: $(SIGNOFF_REPORT)
	$$(call need,$(SIGNOFF_PARASITICS)/$(3).spef)
	@mkdir -p $$(@D)
	cp $(SIGNOFF_PARASITICS)/$(3).spef $$@

$(HANDOFF)/$(DESIGN)_$(1).lib: $(call stage_db,final) $(HANDOFF)/$(DESIGN)_$(2).spef $(HANDOFF_WORK)/$(DESIGN)_view.sdc \
		$(call stamp,flow/timing_view.tcl flow/corners.tcl)
	VIEW_CORNER=$(1) VIEW_SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef VIEW_SDC=$(HANDOFF_WORK)/$(DESIGN)_view.sdc \
		VIEW_LIB=$$@ $(LAYOUT) flow/timing_view.tcl > $(HANDOFF_WORK)/timing_view_$(1).log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/timing_view_$(1).log; rm -f $$@; exit 1)
	@grep "^timing view" $(HANDOFF_WORK)/timing_view_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(call corner_field,$(corner),1),$(call corner_field,$(corner),2),$(call corner_field,$(corner),3))))

$(HANDOFF)/$(DESIGN).lef: $(call stage_db,final) $(call stamp,flow/abstract.tcl)
	@mkdir -p $(HANDOFF_WORK)
	ABSTRACT_LEF=$@ $(LAYOUT) flow/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1)
	@grep "^abstract:" $(HANDOFF_WORK)/abstract.log

# Trunk and current-density reports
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

# Manifest
# It fails when the routed DEF or GDS is not the one that the run judged.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(SIGNOFF_REPORT) $(call stamp,scripts/handoff_manifest.py)
	$(PYTHON) scripts/handoff_manifest.py --report $(SIGNOFF_REPORT) \
		--signed $(FINAL)/$(DESIGN).def --signed $(GDS) --out $@ $(HANDOFF_VIEWS)

# Picture of the routed layout
ROUTE_PICTURE := $(FINAL)/$(DESIGN).png

route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl)
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FINAL)/picture.log 2>&1 || (tail -20 $(FINAL)/picture.log; exit 1)

PLACED_REPORT := $(FLOW)/report_place/figures.txt

$(PLACED_REPORT): $(call stamp,flow/report_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) $(call stage_db,detail_place))
	@mkdir -p $(@D)
	$(LAYOUT) flow/report_place.tcl > $(FLOW)/report_place/report_place.log 2>&1 || \
		(tail -20 $(FLOW)/report_place/report_place.log; exit 1)
	@cat $@

PICTURE := $(FLOW)/detail_place/$(DESIGN).png

$(PICTURE): $(call stamp,flow/picture.tcl $(call stage_db,detail_place))
	PICTURE_STAGE=detail_place QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl \
		> $(FLOW)/detail_place/picture.log 2>&1 || (tail -20 $(FLOW)/detail_place/picture.log; exit 1)

picture: $(PICTURE)

place: $(PLACED_REPORT) $(PICTURE)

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

# CI flow through placement
ci-flow: $(call stage_db,detail_place)
	$(CHECK_FLOORPLAN) $(FLOW)/detail_place/$(DESIGN).def
	$(CHECK_FLOORPLAN) --selftest $(FLOW)/selftest/check_floorplan $(FLOW)/detail_place/$(DESIGN).def
	$(MAKE) flow-selftest
	$(MAKE) equivalence-selftest

clean-flow:
	rm -rf $(FLOW) $(KIT)
include eco/eco.mk
include eco/reference.mk
include eco/eco2.mk
include eco/spares.mk
include eco/eco2/bench.mk
include eco/eco3.mk
include eco/masks.mk
include lp/analysis.mk
include lp/lp.mk
include lp/watch.mk
include lp/verify.mk
include lp/trial.mk
include lp/release.mk
