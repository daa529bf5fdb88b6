# Layout checks and their self-tests

CHECKS := $(BUILD)/checks
KIT_LIBS_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEF = $(KIT_LIBS_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(MACROS),--lef $(KIT_LIBS_REF)/sg13g2_sram/lef/$(macro).lef)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Inputs, each replaceable on the command line
CLOCK_DB ?= $(FLOW)/final/$(DESIGN).odb
CLOCK_PARASITICS ?= $(BUILD)/signoff/full/parasitics
TRUNK_DB ?= $(FLOW)/final/$(DESIGN).odb
LAYOUT_DEF ?= $(FLOW)/final/$(DESIGN).def
START_DEF ?= $(FLOW)/floorplan/$(DESIGN).def
LAYOUT_GDS ?= $(FLOW)/final/$(DESIGN).gds
EM_CURRENTS ?= $(BUILD)/signoff/power/ir

# The checks never rebuild the layout, so a missing input fails.
need = @for file in $(1); do test -e $$file || { echo "$@: $$file is missing"; exit 1; }; done

CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast typical

# Sign-off's parasitics of each corner
CLOCK_SPEF_slow := slow_1p08V_125C.spef
CLOCK_SPEF_fast := fast_1p32V_m40C.spef
CLOCK_SPEF_typical := typ_1p20V_25C.spef

.PHONY: check-layout check-layout-selftest check-clock check-clock-selftest check-trunk check-trunk-selftest \
	check-em check-em-selftest check-outline check-outline-selftest check-tm2 check-tm2-selftest

# Every check runs, and the target fails if any of them did.
LAYOUT_CHECKS := check-clock check-trunk check-em check-outline check-tm2
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

check-layout:
	@$(MAKE) --no-print-directory -k -f $(CHECKS_MAKEFILE) $(LAYOUT_CHECKS)

check-layout-selftest:
	@$(MAKE) --no-print-directory -k -f $(CHECKS_MAKEFILE) $(addsuffix -selftest,$(LAYOUT_CHECKS))

# Clock slew, insertion delay and skew in each mode and corner, on sign-off's
# parasitics of the corner. A run that prints no verdict has crashed, and
# counts as failed.
check-clock:
	$(call need,$(CLOCK_DB) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_PARASITICS)/$(CLOCK_SPEF_$(corner))))
	@mkdir -p $(CHECKS)/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
		run=$(CHECKS)/clock/$${mode}_$$corner; \
		case $$corner in $(foreach corner,$(CLOCK_CORNERS),($(corner)) spef=$(CLOCK_PARASITICS)/$(CLOCK_SPEF_$(corner));;) esac; \
		CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORT=$$run.rpt CLOCK_SPEF=$$spef \
			$(LAYOUT) scripts/check_clock.tcl > $$run.log 2>&1 || status=1; \
		grep "^check_clock" $$run.log || { tail -5 $$run.log; status=1; }; \
	done; done; exit $$status

# The broken copy moves 64 sinks of clk behind delay cells and a weak
# buffer, and must miss slew, insertion and skew. It has lost its wires, so
# it is timed with estimated parasitics.
check-clock-selftest:
	$(call need,$(CLOCK_DB))
	@rm -rf $(CHECKS)/selftest/clock
	@mkdir -p $(CHECKS)/selftest/clock
	@CLOCK_BREAK=$(CHECKS)/selftest/clock/broken.odb CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=func CLOCK_CORNER=slow \
		CLOCK_REPORT=/dev/null $(LAYOUT) scripts/check_clock.tcl \
		> $(CHECKS)/selftest/clock/break.log 2>&1 || { tail -5 $(CHECKS)/selftest/clock/break.log; exit 1; }
	@CLOCK_DB=$(CHECKS)/selftest/clock/broken.odb CLOCK_MODE=func CLOCK_CORNER=slow \
		CLOCK_REPORT=$(CHECKS)/selftest/clock/broken.rpt $(LAYOUT) scripts/check_clock.tcl \
		> $(CHECKS)/selftest/clock/broken.log 2>&1; status=$$?; \
		grep "^check_clock" $(CHECKS)/selftest/clock/broken.log; \
		if test $$status -eq 1 && grep -q "^check_clock func slow: slew FAIL" $(CHECKS)/selftest/clock/broken.log \
			&& grep -q "clock_check_weak/X" $(CHECKS)/selftest/clock/broken.rpt \
			&& grep -q "^check_clock func slow: clk insertion FAIL" $(CHECKS)/selftest/clock/broken.log \
			&& grep -q "^check_clock func slow: clk skew FAIL" $(CHECKS)/selftest/clock/broken.log; \
		then echo "check_clock selftest: PASS"; else echo "check_clock selftest: FAIL"; exit 1; fi

# Trunk wire on Metal4 and Metal5 at double width, from the routed database
check-trunk:
	$(call need,$(TRUNK_DB))
	@mkdir -p $(CHECKS)/trunk
	@TRUNK_DB=$(TRUNK_DB) TRUNK_REPORT=$(CHECKS)/trunk/trunk.rpt $(LAYOUT) scripts/check_trunk.tcl \
		> $(CHECKS)/trunk/trunk.log 2>&1; status=$$?; \
		grep "^check_trunk" $(CHECKS)/trunk/trunk.log || tail -5 $(CHECKS)/trunk/trunk.log; exit $$status

check-trunk-selftest:
	$(call need,$(TRUNK_DB))
	@rm -rf $(CHECKS)/selftest/trunk
	@mkdir -p $(CHECKS)/selftest/trunk
	@TRUNK_BREAK=$(CHECKS)/selftest/trunk/broken.odb TRUNK_DB=$(TRUNK_DB) TRUNK_REPORT=/dev/null \
		$(LAYOUT) scripts/check_trunk.tcl > $(CHECKS)/selftest/trunk/break.log 2>&1 \
		|| { tail -5 $(CHECKS)/selftest/trunk/break.log; exit 1; }
	@TRUNK_DB=$(CHECKS)/selftest/trunk/broken.odb TRUNK_REPORT=$(CHECKS)/selftest/trunk/broken.rpt \
		$(LAYOUT) scripts/check_trunk.tcl > $(CHECKS)/selftest/trunk/broken.log 2>&1; status=$$?; \
		grep "^check_trunk" $(CHECKS)/selftest/trunk/broken.log; \
		if test $$status -eq 1 && grep -q "trunk share FAIL" $(CHECKS)/selftest/trunk/broken.log; \
		then echo "check_trunk selftest: PASS"; else echo "check_trunk selftest: FAIL"; exit 1; fi

# Grid current density
CHECK_EM = $(PYTHON) scripts/check_em.py $(EM_CURRENTS) --def $(LAYOUT_DEF) \
	--tech-lef $(KIT_LIBS_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(CELL_LEF) $(MACRO_LEFS)

check-em:
	$(call need,$(LAYOUT_DEF) $(EM_CURRENTS))
	@mkdir -p $(CHECKS)/em
	$(CHECK_EM) --report $(CHECKS)/em/em.rpt

check-em-selftest:
	$(call need,$(LAYOUT_DEF) $(EM_CURRENTS))
	@mkdir -p $(CHECKS)/em
	$(CHECK_EM) --report $(CHECKS)/em/selftest.rpt --selftest $(CHECKS)/selftest/em

# Outline and starting utilization
CHECK_OUTLINE = $(PYTHON) scripts/check_outline.py --start $(START_DEF) --final $(LAYOUT_DEF) \
	--settings flow/settings.tcl --lef $(CELL_LEF) $(MACRO_LEFS)

check-outline:
	$(call need,$(START_DEF) $(LAYOUT_DEF))
	@mkdir -p $(CHECKS)/outline
	$(CHECK_OUTLINE) --report $(CHECKS)/outline/outline.rpt

check-outline-selftest:
	$(call need,$(START_DEF) $(LAYOUT_DEF))
	@mkdir -p $(CHECKS)/outline
	$(CHECK_OUTLINE) --report $(CHECKS)/outline/selftest.rpt --selftest $(CHECKS)/selftest/outline

# TopMetal2 shapes and spacing on the GDS
check-tm2:
	$(call need,$(LAYOUT_GDS))
	@mkdir -p $(CHECKS)/tm2
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(LAYOUT_GDS) --report $(CHECKS)/tm2/tm2.rpt

check-tm2-selftest:
	$(call need,$(LAYOUT_GDS))
	@mkdir -p $(CHECKS)/tm2
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(LAYOUT_GDS) --report $(CHECKS)/tm2/selftest.rpt --selftest $(CHECKS)/selftest/tm2
