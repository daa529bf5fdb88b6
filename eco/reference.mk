# Port budgets against sign-off's reference pins

REFERENCE_WORK ?= $(BUILD)/reference
REFERENCE_SCRIPT := scripts/handoff_reference.py

unset_reference = $(foreach name,$(1),$(if $($(name)),,$(error $@: set $(name))))

.PHONY: handoff-reference handoff-reference-selftest reference-arrival

# One mode a call: the flow's SDC with sign-off's reference pin for each
# clock, and a report of both pins
handoff-reference:
	$(call unset_reference,REFERENCE_FLOW_SDC REFERENCE_SIGNOFF_SDC REFERENCE_OUT)
	$(call need,$(REFERENCE_FLOW_SDC) $(REFERENCE_SIGNOFF_SDC))
	$(PYTHON) $(REFERENCE_SCRIPT) --sdc $(REFERENCE_FLOW_SDC) --signoff $(REFERENCE_SIGNOFF_SDC) \
		--out $(REFERENCE_OUT) $(if $(REFERENCE_REPORT),--report $(REFERENCE_REPORT))

# The pair itself must pass, and each broken copy must fail with its own
# message: a second pin on one clk line of sign-off's file, a pin that has
# lost its braces in the flow's, sign-off's without any pclk, and sign-off's
# with no reference pin on its pclk lines.
REFERENCE_SELFTEST := $(REFERENCE_WORK)/selftest
REFERENCE_FIRST_CLK := /-clock \[get_clocks \{clk\}\].*-reference_pin/ && !$$done++
REFERENCE_BROKEN := \
	"flow.sdc two_pins.sdc clk has 2 reference pins" \
	"unbraced.sdc signoff.sdc cannot read the clock and reference pin" \
	"flow.sdc no_pclk.sdc clock pclk is in .*flow.sdc only" \
	"flow.sdc pclk_bare.sdc pclk has 0 reference pins"

handoff-reference-selftest:
	$(call unset_reference,REFERENCE_FLOW_SDC REFERENCE_SIGNOFF_SDC)
	$(call need,$(REFERENCE_FLOW_SDC) $(REFERENCE_SIGNOFF_SDC))
	@rm -rf $(REFERENCE_SELFTEST)
	@mkdir -p $(REFERENCE_SELFTEST)
	@cp $(REFERENCE_FLOW_SDC) $(REFERENCE_SELFTEST)/flow.sdc
	@cp $(REFERENCE_SIGNOFF_SDC) $(REFERENCE_SELFTEST)/signoff.sdc
	@cd $(REFERENCE_SELFTEST) && \
		perl -pe 's/(-reference_pin \[get_pins \{)[^}]+/$${1}u_selftest.other_q\/CLK/ if $(REFERENCE_FIRST_CLK)' \
			signoff.sdc > two_pins.sdc && \
		perl -pe 's/(-reference_pin \[get_pins )\{([^}]+)\}/$$1$$2/ if $(REFERENCE_FIRST_CLK)' flow.sdc > unbraced.sdc && \
		grep -vw pclk signoff.sdc > no_pclk.sdc && \
		perl -pe 's/ -reference_pin \[get_pins \{[^}]+\}\]// if /-clock \[get_clocks \{pclk\}\]/' signoff.sdc > pclk_bare.sdc
	@cd $(REFERENCE_SELFTEST) && $(PYTHON) $(CURDIR)/$(REFERENCE_SCRIPT) --sdc flow.sdc --signoff signoff.sdc \
		--out good_out.sdc > good.log 2>&1 \
		|| { cat good.log; echo "handoff-reference selftest: FAIL, the pair itself fails"; exit 1; }
	@cd $(REFERENCE_SELFTEST) || exit 1; status=0; \
	for case in $(REFERENCE_BROKEN); do \
		set -- $$case; flow=$$1; signoff=$$2; shift 2; \
		rm -f broken_out.sdc; \
		$(PYTHON) $(CURDIR)/$(REFERENCE_SCRIPT) --sdc $$flow --signoff $$signoff --out broken_out.sdc \
			> broken.log 2>&1; result=$$?; \
		if test $$result -eq 1 && grep -q "^handoff_reference: FAIL: .*$$*" broken.log && test ! -e broken_out.sdc; then \
			echo "handoff-reference selftest: $$flow with $$signoff fails: $$(grep -m 1 FAIL broken.log)"; \
		else cat broken.log; echo "handoff-reference selftest: FAIL, $$flow with $$signoff did not fail as it must"; status=1; fi; \
	done; \
	if test $$status -eq 0; then echo "handoff-reference selftest: PASS"; fi; exit $$status

# Clock arrival at each pin of REFERENCE_PINS, pairs of clock and pin, at the
# slow corner. Pins are given as the timer names them. $(value) keeps make
# from expanding the $ in register names, so the variable is set with = or
# on the command line, not with :=.
REFERENCE_ARRIVAL_PINS = $(value REFERENCE_PINS)

reference-arrival:
	$(call unset_reference,REFERENCE_DB REFERENCE_SPEF REFERENCE_SDC REFERENCE_PINS REFERENCE_ARRIVAL_OUT)
	$(call need,$(REFERENCE_DB) $(REFERENCE_SPEF) $(REFERENCE_SDC) $(KIT_LEF))
	@mkdir -p $(dir $(REFERENCE_ARRIVAL_OUT))
	REFERENCE_DB=$(REFERENCE_DB) REFERENCE_SPEF=$(REFERENCE_SPEF) REFERENCE_SDC=$(REFERENCE_SDC) \
		REFERENCE_PINS='$(REFERENCE_ARRIVAL_PINS)' $(LAYOUT) flow/reference_arrival.tcl \
		> $(REFERENCE_ARRIVAL_OUT).log 2>&1 || (tail -20 $(REFERENCE_ARRIVAL_OUT).log; exit 1)
	@grep '^reference_arrival ' $(REFERENCE_ARRIVAL_OUT).log > $(REFERENCE_ARRIVAL_OUT)
	@test $$(wc -l < $(REFERENCE_ARRIVAL_OUT)) -eq $$(( $(words $(REFERENCE_ARRIVAL_PINS)) / 2 )) \
		|| { echo "$@: not every pin of REFERENCE_PINS has an arrival"; exit 1; }
	@cat $(REFERENCE_ARRIVAL_OUT)
