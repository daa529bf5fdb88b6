# Revision trial on the routed layout, a record and never a release
# One revision bit is flipped by swapping the nets of its two tie cells in a
# scratch copy of the final database. Sign-off's frozen check judges it
# against the routed layout, and the mask comparison lists what changed.

TRIAL := $(BUILD)/trial
TRIAL_BIT ?= 0

.PHONY: revision-trial revision-trial-selftest

revision-trial: $(FINAL)/$(DESIGN).def $(GDS) $(call stamp,flow/eco/trial.tcl flow/merge_gds.py)
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	RELEASE_FLOW=$(CURDIR)/$(FLOW) TRIAL_BIT=$(TRIAL_BIT) TRIAL_VALUE=0 TRIAL_OUT=$(CURDIR)/$(TRIAL) \
		$(LAYOUT) flow/eco/trial.tcl > $(TRIAL)/trial.log 2>&1 || (tail -20 $(TRIAL)/trial.log; exit 1)
	@grep "^trial:" $(TRIAL)/trial.log
	mkdir -p $(TRIAL)/klayout
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
		$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(TRIAL)/klayout/
	$(PYTHON) flow/merge_gds.py --def $(TRIAL)/$(DESIGN).def --top $(DESIGN) --out $(TRIAL)/$(DESIGN).gds \
		--tech $(TRIAL)/klayout/sg13g2.lyt --map $(TRIAL)/klayout/sg13g2.map \
		--lef $(KIT_LEF) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach macro,$(MACROS),--lef $(KIT_REF)/sg13g2_sram/lef/$(macro).lef \
			--gds $(KIT_REF)/sg13g2_sram/gds/$(macro).gds) > $(TRIAL)/merge_gds.log 2>&1 \
		|| (tail -20 $(TRIAL)/merge_gds.log; exit 1)
	$(MAKE) --no-print-directory mask-xor MASK_BEFORE=$(GDS) MASK_AFTER=$(TRIAL)/$(DESIGN).gds MASK_OUT=$(TRIAL)/masks.rpt
	signoff run signoff/$(DESIGN)_area_trial.toml --only frozen -j 8 --out $(SIGNOFF_OUT)/trial

# The mask comparison's own self-test, on the routed GDS
revision-trial-selftest:
	$(MAKE) --no-print-directory mask-xor-selftest MASK_BEFORE=$(GDS) CHECKS=$(TRIAL)
