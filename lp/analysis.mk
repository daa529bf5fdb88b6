# Power analysis of a whole sign-off run
# By default release 1.3's run, read with the routed netlist that it judged.

POWER_RUN ?= $(SIGNOFF_OUT)/eco3_full
POWER_NETLIST ?= $(BUILD)/eco3/src/build/flow/final/$(DESIGN).v
POWER_REPORT ?= $(BUILD)/analysis/$(notdir $(POWER_RUN))

.PHONY: power-breakdown

power-breakdown:
	$(call need,$(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST))
	@mkdir -p $(POWER_REPORT)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
		--out $(POWER_REPORT)/breakdown.txt --tsv $(POWER_REPORT)/banks.tsv --plan lp/measures.txt
