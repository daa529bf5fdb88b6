# Setup of a routed layout at release 3.0's clk period, by unit and class
# By default release 2.0's routed layout, rebuilt from its commit under
# build/releases/2.0.

SPEED_ANALYSIS_FINAL ?= $(BUILD)/releases/2.0/src/build/flow/final
SPEED_ANALYSIS_OUT ?= $(BUILD)/speed/analysis
SPEED_ANALYSIS_PERIOD ?= 8.333

# The kit copies and constraints of the tree that made the layout
SPEED_ANALYSIS_TREE = $(patsubst %/build/flow/final,%,$(abspath $(SPEED_ANALYSIS_FINAL)))
SPEED_ANALYSIS_SDC = $(SPEED_ANALYSIS_OUT)/constraints/func.sdc

SPEED_ANALYSIS_RUN = SPEED_FINAL=$(SPEED_ANALYSIS_FINAL) SPEED_DESIGN=$(DESIGN) \
	SPEED_KIT=$(SPEED_ANALYSIS_TREE)/build/kit SPEED_SDC=$(SPEED_ANALYSIS_SDC) \
	SPEED_PERIOD=$(SPEED_ANALYSIS_PERIOD) SPEED_OUT=$(SPEED_ANALYSIS_OUT) $(LAYOUT) speed/analysis.tcl

.PHONY: speed-analysis

# The functional constraints are copied beside each other, since func.sdc
# sources its neighbours, and the copy differs from the tree's own in the
# clk period line alone.
speed-analysis:
	$(call need,$(SPEED_ANALYSIS_FINAL)/$(DESIGN).odb $(SPEED_ANALYSIS_FINAL)/$(DESIGN).spef \
		$(SPEED_ANALYSIS_TREE)/constraints/func.sdc $(SPEED_ANALYSIS_TREE)/build/kit)
	@rm -rf $(SPEED_ANALYSIS_OUT) && mkdir -p $(dir $(SPEED_ANALYSIS_SDC))
	cp $(SPEED_ANALYSIS_TREE)/constraints/*.sdc $(dir $(SPEED_ANALYSIS_SDC))
	sed 's/^set clk_period .*/set clk_period $(SPEED_ANALYSIS_PERIOD)/' \
		$(SPEED_ANALYSIS_TREE)/constraints/func.sdc > $(SPEED_ANALYSIS_SDC)
	@changed=$$(diff $(SPEED_ANALYSIS_TREE)/constraints/func.sdc $(SPEED_ANALYSIS_SDC) | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ] && ! { [ "$$changed" = 0 ] \
		&& grep -qx 'set clk_period $(SPEED_ANALYSIS_PERIOD)' $(SPEED_ANALYSIS_SDC); }; then \
		echo "$@: the copy of func.sdc changes $$changed lines, not the clk period line alone"; exit 1; fi
	@for corner in slow fast; do \
		SPEED_CORNER=$$corner $(SPEED_ANALYSIS_RUN) > $(SPEED_ANALYSIS_OUT)/$$corner.log 2>&1 \
			|| { tail -20 $(SPEED_ANALYSIS_OUT)/$$corner.log; exit 1; }; done
	$(PYTHON) speed/endpoints.py --endpoints $(SPEED_ANALYSIS_OUT)/endpoints.tsv \
		--macros $(SPEED_ANALYSIS_OUT)/macros.tsv --out $(SPEED_ANALYSIS_OUT)/summary.txt \
		--worst $(SPEED_ANALYSIS_OUT)/worst.tsv
	@SPEED_CORNER=slow SPEED_WORST=$(SPEED_ANALYSIS_OUT)/worst.tsv $(SPEED_ANALYSIS_RUN) \
		> $(SPEED_ANALYSIS_OUT)/class_paths.log 2>&1 || { tail -20 $(SPEED_ANALYSIS_OUT)/class_paths.log; exit 1; }
	@cat $(SPEED_ANALYSIS_OUT)/hold_slow.txt $(SPEED_ANALYSIS_OUT)/hold_fast.txt \
		$(SPEED_ANALYSIS_OUT)/macro_clocks_slow.txt
	@sed -n '1,/^By unit/p' $(SPEED_ANALYSIS_OUT)/summary.txt
