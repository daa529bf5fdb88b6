# Release 2.0's whole sign-off run, release bars, hand-off views and own checks

LP_SIGNOFF_CONFIG := signoff/oconee_dbf_lp.toml
LP_SIGNOFF_FULL := $(SIGNOFF_OUT)/lp_full
LP_SIGNOFF_REPORT := $(LP_SIGNOFF_FULL)/report.json
LP_HANDOFF := $(BUILD)/handoff_lp

.PHONY: lp-signoff-run lp-signoff-release lp-power-corners lp-handoff lp-signoff-own

ifneq ($(ECO),$(LP))

lp-signoff-run: $(LP_GDS) $(LP_SYNTH)
	signoff run $(LP_SIGNOFF_CONFIG) -j 8 --out $(LP_SIGNOFF_FULL)

lp-signoff-release: $(LP_GDS) $(LP_SYNTH)
	signoff run $(LP_SIGNOFF_CONFIG) --release -j 8 --out $(SIGNOFF_OUT)/lp_release

# Power, drop and grid currents at the fast and slow corners, for the record
lp-power-corners: $(LP_GDS) $(LP_SYNTH)
	@status=0; for corner in fast slow; do \
		signoff run signoff/oconee_dbf_lp_power_$$corner.toml --only power,ir -j 8 \
			--out $(SIGNOFF_OUT)/lp_power_$$corner || status=1; \
	done; exit $$status

# The views of the ECOs' hand-off, made by the copy's make from the final
# stage made here and from the whole run above. The port budgets stand
# against sign-off's reference pins, as from release 1.2.
lp-handoff: $(LP_GDS) $(LP_SYNTH)
	$(call need,$(LP_SIGNOFF_REPORT))
	$(LP_MAKE) -o $(LP_FINAL)/$(DESIGN).odb -o $(LP_FINAL)/$(DESIGN).def -o $(LP_FINAL)/$(DESIGN).v \
		-o $(LP_GDS) -o $(LP_SIGNOFF_REPORT) ECO_SCAN_CHAINS=$(LP_FLOW)/scan_stitch/scan_chains.tsv \
		ECO_SDC_REFERENCE=slow_1p08V_125C ECO_HANDOFF_EXTRA=spares.rpt ECO_RELEASE=2.0 eco-handoff

# Every own check of release 2.0, each run even when one before fails. The
# checks of the RTL read only the two source copies, so make signoff runs
# them beside the layouts; the rest read the final layout or its sign-off run.
LP_OWN_LAYOUT_CHECKS := lp-own lp-interface lp-interface-selftest lp-lef lp-lef-selftest lp-equivalence \
	lp-equivalence-selftest lp-clock-report lp-trial lp-trial-selftest lp-xprop-netlist lp-xprop-netlist-selftest
LP_OWN_RTL_CHECKS := lp-words lp-words-selftest lp-equivalence-rtl lp-equivalence-rtl-selftest \
	lp-xprop-rtl lp-xprop-rtl-selftest lp-prove-survivors lp-survivor-watch lp-gate-watch lp-gate-watch-mutants
LP_OWN_CHECKS := $(LP_OWN_LAYOUT_CHECKS) $(LP_OWN_RTL_CHECKS)

.PHONY: lp-signoff-own-layout lp-signoff-own-rtl

# Each target of $(1), then check-em where $(2) is set
define lp_own_loop
	@status=0; \
	for target in $(1); do \
		$(MAKE) --no-print-directory $$target || { echo "own check of release 2.0 failed: $$target"; status=1; }; \
	done; \
	$(if $(2),$(MAKE) --no-print-directory check-em $(LP_CHECK_VARIABLES) EM_CURRENTS=$(LP_SIGNOFF_FULL)/ir \
		|| { echo "own check of release 2.0 failed: check-em"; status=1; };) \
	exit $$status
endef

lp-signoff-own:
	$(call lp_own_loop,$(LP_OWN_CHECKS),em)

lp-signoff-own-layout:
	$(call lp_own_loop,$(LP_OWN_LAYOUT_CHECKS),em)

lp-signoff-own-rtl:
	$(call lp_own_loop,$(LP_OWN_RTL_CHECKS))

endif

# The hand-off list of the spares, from the final layout
$(LP_HANDOFF)/spares.rpt: $(LP_FINAL)/$(DESIGN).def $(call stamp,scripts/check_spares.py)
	$(MAKE) --no-print-directory spares-report LAYOUT_DEF=$(LP_FINAL)/$(DESIGN).def CHECKS=$(LP_CHECKS)
	@mkdir -p $(@D)
	cp $(LP_CHECKS)/spares/spares.rpt $@

# Picture of the clock network alone: macros, gates, tree buffers and the
# wires of every clock net
LP_CLOCK_PICTURE := $(LP_FLOW)/clock_cells/$(DESIGN).png

.PHONY: lp-clock-picture

lp-clock-picture: $(LP_CLOCK_PICTURE)

$(LP_CLOCK_PICTURE): $(LP_FINAL)/$(DESIGN).def $(call stamp,flow/picture.tcl lp/clock_def.py)
	@mkdir -p $(@D)
	$(PYTHON) lp/clock_def.py --def $(LP_FINAL)/$(DESIGN).def --out $(LP_FLOW)/clock_cells/$(DESIGN).def
	cd $(LP_SRC) && PICTURE_STAGE=clock_cells QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl \
		> build/flow/clock_cells/picture.log 2>&1 || (tail -20 $(CURDIR)/$(LP_FLOW)/clock_cells/picture.log; exit 1)
