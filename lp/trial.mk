# Revision trial on release 2.0's layout, a record and never a release
# One revision bit is flipped by swapping the nets of its two tie cells in a
# scratch copy of the final database. Sign-off's frozen check judges it
# against the routed layout, and the mask comparison lists what changed.

LP_TRIAL_SRC := $(BUILD)/lp/src
LP_TRIAL_FINAL := $(LP_TRIAL_SRC)/build/flow/final
LP_TRIAL := $(BUILD)/lp/trial
LP_TRIAL_BIT ?= 0

.PHONY: lp-trial lp-trial-selftest

lp-trial: $(LP_TRIAL_FINAL)/$(DESIGN).def $(LP_TRIAL_FINAL)/$(DESIGN).gds \
		$(call stamp,flow/eco/trial.tcl flow/merge_gds.py)
	rm -rf $(LP_TRIAL) && mkdir -p $(LP_TRIAL)
	cd $(LP_TRIAL_SRC) && RELEASE_FLOW=$(CURDIR)/$(LP_TRIAL_SRC)/build/flow RELEASE_SETTINGS=$(CURDIR)/lp/settings.tcl \
		TRIAL_BIT=$(LP_TRIAL_BIT) TRIAL_VALUE=0 TRIAL_OUT=$(CURDIR)/$(LP_TRIAL) \
		$(LAYOUT) $(CURDIR)/flow/eco/trial.tcl > $(CURDIR)/$(LP_TRIAL)/trial.log 2>&1 \
		|| (tail -20 $(CURDIR)/$(LP_TRIAL)/trial.log; exit 1)
	@grep "^trial:" $(LP_TRIAL)/trial.log
	mkdir -p $(LP_TRIAL)/klayout
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(LP_TRIAL)/klayout/
	$(PYTHON) flow/merge_gds.py --def $(LP_TRIAL)/$(DESIGN).def --top $(DESIGN) --out $(LP_TRIAL)/$(DESIGN).gds \
		--tech $(LP_TRIAL)/klayout/sg13g2.lyt --map $(LP_TRIAL)/klayout/sg13g2.map \
		--lef $(KIT_LEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
			--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) > $(LP_TRIAL)/merge_gds.log 2>&1 \
		|| (tail -20 $(LP_TRIAL)/merge_gds.log; exit 1)
	$(MAKE) --no-print-directory mask-xor MASK_BEFORE=$(LP_TRIAL_FINAL)/$(DESIGN).gds \
		MASK_AFTER=$(LP_TRIAL)/$(DESIGN).gds MASK_OUT=$(LP_TRIAL)/masks.rpt
	signoff run signoff/oconee_dbf_lp_trial.toml --only frozen -j 8 --out $(SIGNOFF_OUT)/lp_trial

# The mask comparison's own self-test, on release 2.0's GDS
lp-trial-selftest:
	$(MAKE) --no-print-directory mask-xor-selftest MASK_BEFORE=$(LP_TRIAL_FINAL)/$(DESIGN).gds CHECKS=$(LP_TRIAL)
