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

endif

