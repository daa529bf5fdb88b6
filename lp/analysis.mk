# Power analysis of a whole sign-off run
# By default release 1.3's run in the tree of its commit (make -C
# build/releases/1.3/src eco3-signoff-run), read with the routed netlist that
# the run itself exported from the layout it judged.

POWER_RUN ?= $(RELEASE_ROOT)/1.3/src/build/signoff/eco3_full
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
POWER_REPORT ?= $(BUILD)/analysis/$(notdir $(POWER_RUN))
# The measures' estimate applies to release 1.3's banks. Give POWER_PLAN= for
# a run of release 2.0.
POWER_PLAN ?= lp/measures.txt

.PHONY: power-breakdown

power-breakdown:
	$(call need,$(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_NETLIST))
	@mkdir -p $(POWER_REPORT)
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
		--out $(POWER_REPORT)/breakdown.txt --tsv $(POWER_REPORT)/banks.tsv $(if $(POWER_PLAN),--plan $(POWER_PLAN))

# Each measure's clock power in release 1.3's run against release 2.0's
LP_POWER_RUN ?= $(SIGNOFF_FULL)

.PHONY: lp-measure-savings

lp-measure-savings:
	$(MAKE) --no-print-directory power-breakdown
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(LP_POWER_RUN) POWER_PLAN=
	$(PYTHON) lp/measure_savings.py --before $(BUILD)/analysis/eco3_full/breakdown.txt \
		--after $(BUILD)/analysis/$(notdir $(LP_POWER_RUN))/breakdown.txt --gates lp/measure_gates.txt \
		--out $(BUILD)/analysis/measure_savings.txt
