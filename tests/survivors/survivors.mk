# Pass 2 store-write and clock-gate checks

SURVIVORS := $(BUILD)/survivors
SURVIVOR_CHECKS := tests/survivors/survivor_checks.sv
SURVIVOR_RUN_LIST := $(SURVIVORS)/runs.txt

# Run of the design files $(1) into the log $(2), with the plusargs $(3)
# The monitor is bound into the bench of the current release (tests/bench.mk),
# built with the release's ID and cases as sign-off's extra bench builds it.
# A run passes only on exit 0 with the pass lines of the bench and of both
# checks, so a crash, a time-out or a missing verdict fails.
survivor_simulate = $(SIMULATE) --top oconee_dbf_tb $(1) $(BENCH)/tb/oconee_dbf_tb.sv $(SURVIVOR_CHECKS) \
	$(CELL_MODELS) $(MACRO_MODELS) "+define+EXPECTED_ID=$(RELEASE_ID)" '+define+CASE_FOLDER="$(BENCH)/tests/cases"' \
	$(3) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; status=$$?; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(2) && grep -q '^STORE PASS' $(2) && grep -q '^GATE PASS' $(2) \
		&& ! grep -q ' FAIL' $(2)

# Figures of the run in the log $(1)
survivor_figures = sed -n \
	-e 's/^store writes of pass 2 checked: \([0-9]*\) in \([0-9]*\) slots.*/\1 store writes in \2 slots,/p' \
	-e 's/^FIGURE pass_h_gated_pct \(.*\)/pass 2 gated off \1%/p' \
	-e 's/^FIGURE pass_h_gated_run_pct \(.*\)/(\1% after reset),/p' \
	-e 's/^pass 2 clock: .*, \([0-9]* to [0-9]*\) ticks a slot$$/\1 ticks a slot/p' $(1) | tr '\n' ' '

# Every run of the bench's design.json, at its clock period
$(SURVIVOR_RUN_LIST): bench-src
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $@.new
	@test -s $@.new || { echo "survivors: $(BENCH_DESIGN) lists no run of the bench"; exit 1; }
	@mv $@.new $@

.PHONY: check-survivors check-survivors-selftest $(SURVIVOR_RUN_LIST)

check-survivors: $(RTL_FILES) $(SURVIVOR_CHECKS) $(SURVIVOR_RUN_LIST)
	@test -n "$(RTL_FILES)" || (echo "survivors: no RTL files, design.json is missing"; exit 1)
	@status=0; number=0; start=$$(date +%s); \
	while IFS= read -r args; do \
		number=$$((number + 1)); log=$(SURVIVORS)/run$$number.log; \
		if ($(call survivor_simulate,$(RTL_FILES),$$log,$$args)); then \
			echo "survivors: run $$number passes: $$($(call survivor_figures,$$log))($$args)"; \
		else \
			echo "survivors: run $$number FAILS ($$args), see $$log"; \
			grep -m 3 'FAIL\|rror' $$log; status=1; \
		fi; \
	done < $(SURVIVOR_RUN_LIST); \
	echo "survivors: $$number runs in $$(($$(date +%s) - start)) s"; \
	exit $$status

# Each patch in tests/faults reproduces one mutant in a copy of rtl/, and the
# bench's workload run must then fail with the check's own message.
SURVIVOR_FAULTS := mutant_97_store_enable mutant_11_pass_h_gate
SURVIVOR_SAYS_mutant_97_store_enable := STORE FAIL: store 1 write at word 10
SURVIVOR_SAYS_mutant_11_pass_h_gate := GATE FAIL: the clock of pass 2 ticked

define survivor_selftest
	@folder=$(SURVIVORS)/$(1); \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < tests/faults/$(1).patch \
		|| { echo "survivors selftest: tests/faults/$(1).patch does not apply to rtl/"; exit 1; }; \
	files=$$(echo "$(RTL_FILES)" | sed "s|\brtl/|$$folder/rtl/|g"); \
	args=$$(grep -m 1 -x -e '+case=workload' -e '+case=workload .*' $(SURVIVOR_RUN_LIST)) \
		|| { echo "survivors selftest: $(BENCH_DESIGN) has no workload run"; exit 1; }; \
	if ($(call survivor_simulate,$$files,$$folder/run1.log,$$args)); then \
		echo "survivors selftest: the copy with $(1) passed"; exit 1; fi; \
	grep -q '^$(SURVIVOR_SAYS_$(1))' $$folder/run1.log \
		|| { echo "survivors selftest: the copy with $(1) did not fail with '$(SURVIVOR_SAYS_$(1))'"; \
		tail -5 $$folder/run1.log; exit 1; }; \
	echo "survivors selftest: the copy with $(1) fails ($$(grep -m 1 '^BENCH ' $$folder/run1.log) from the bench itself):"; \
	echo "  $$(grep -m 1 '^$(SURVIVOR_SAYS_$(1))' $$folder/run1.log)"

endef

check-survivors-selftest: $(RTL_FILES) $(SURVIVOR_CHECKS) $(SURVIVOR_RUN_LIST) \
		$(foreach fault,$(SURVIVOR_FAULTS),tests/faults/$(fault).patch)
	@test -n "$(RTL_FILES)" || (echo "survivors: no RTL files, design.json is missing"; exit 1)
	$(foreach fault,$(SURVIVOR_FAULTS),$(call survivor_selftest,$(fault)))

# Metadata far behind the pixels, in a bench of its own. It must pass on the
# RTL, and fail on its data with mutant 106 of R03 patched in.
LATE_BENCH := tests/survivors/late_metadata_tb.sv
LATE_FAULT := tests/faults/meta_evaluate_match.patch
LATE_DIR := $(SURVIVORS)/late_metadata
late_simulate = $(SIMULATE) --top late_metadata_tb $(1) $(LATE_BENCH) $(CELL_MODELS) $(MACRO_MODELS) \
	> $(2) 2>&1; status=$$?; grep '^LATE \|cycles, ' $(2) | head -12; \
	test $$status -eq 0 && grep -q '^LATE PASS' $(2) && ! grep -q 'LATE FAIL' $(2)

.PHONY: check-late-metadata check-late-metadata-selftest

check-late-metadata: $(RTL_FILES) $(LATE_BENCH)
	@test -n "$(RTL_FILES)" || (echo "late metadata: no RTL files, design.json is missing"; exit 1)
	@mkdir -p $(LATE_DIR)
	@$(call late_simulate,$(RTL_FILES),$(LATE_DIR)/rtl.log) \
		|| { echo "late metadata: the bench fails on the RTL, see $(LATE_DIR)/rtl.log"; exit 1; }
	@echo "late metadata: the bench passes on the RTL"

check-late-metadata-selftest: $(RTL_FILES) $(LATE_BENCH) $(LATE_FAULT)
	@test -n "$(RTL_FILES)" || (echo "late metadata: no RTL files, design.json is missing"; exit 1)
	@rm -rf $(LATE_DIR)/changed && mkdir -p $(LATE_DIR)/changed
	@cp -r rtl $(LATE_DIR)/changed/ && patch -s -p1 -d $(LATE_DIR)/changed < $(LATE_FAULT) \
		|| { echo "late metadata: $(LATE_FAULT) does not apply"; exit 1; }
	@files=$$(echo "$(RTL_FILES)" | sed "s|\brtl/|$(LATE_DIR)/changed/rtl/|g"); \
	if ($(call late_simulate,$$files,$(LATE_DIR)/changed.log)) > /dev/null; then \
		echo "late metadata: the copy with $(LATE_FAULT) passed"; exit 1; fi; \
	grep -q '^LATE FAIL: data at' $(LATE_DIR)/changed.log \
		|| { echo "late metadata: the copy with $(LATE_FAULT) did not fail on its data"; \
		tail -5 $(LATE_DIR)/changed.log; exit 1; }; \
	echo "late metadata: the copy with $(LATE_FAULT) fails: $$(grep -m 1 '^LATE FAIL: data at' $(LATE_DIR)/changed.log)"
