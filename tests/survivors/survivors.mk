# Pass 2 store-write and clock-gate checks

SURVIVORS := $(BUILD)/survivors
SURVIVOR_BENCH := tb/oconee_dbf_tb.sv tests/survivors/survivor_checks.sv

# Testbench runs, with the plusargs of the bench's own runs in design.json.
# widths and w48 add pictures 1, 2, 3 and 120 MBs wide to the workload's 120.
SURVIVOR_RUNS := workload widths w48
SURVIVOR_ARGS_workload := +case=workload
SURVIVOR_ARGS_widths := +case=widths +seed=4 +gap_pct=5 +fbw=long +fbw_low=600 +fbw_high=600
SURVIVOR_ARGS_w48 := +case=w48 +seed=9 +fbw=long

# Run of the design files $(1) into the log $(2), with the plusargs $(3)
# A run passes only on exit 0 with the pass lines of the bench and of both
# checks, so a crash, a time-out or a missing verdict fails.
survivor_simulate = $(SIMULATE) --top oconee_dbf_tb $(1) $(SURVIVOR_BENCH) $(CELL_MODELS) $(MACRO_MODELS) \
	$(3) > $(2) 2>&1; status=$$?; \
	grep '^BENCH \|^STORE \|^GATE \|^FIGURE pass_h\|^store writes\|^pass 2 clock' $(2) | head -30; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(2) && grep -q '^STORE PASS' $(2) && grep -q '^GATE PASS' $(2) \
		&& ! grep -q ' FAIL' $(2)

.PHONY: check-survivors check-survivors-selftest

check-survivors: $(RTL_FILES) $(SURVIVOR_BENCH)
	@test -n "$(RTL_FILES)" || (echo "survivors: no RTL files, design.json is missing"; exit 1)
	@mkdir -p $(SURVIVORS)
	@status=0; \
	for run in $(SURVIVOR_RUNS); do \
		case $$run in $(foreach run,$(SURVIVOR_RUNS),($(run)) args='$(SURVIVOR_ARGS_$(run))';;) esac; \
		echo "survivors: run $$run ($$args)"; \
		($(call survivor_simulate,$(RTL_FILES),$(SURVIVORS)/$$run.log,$$args)) || { echo "survivors: run $$run failed, see $(SURVIVORS)/$$run.log"; status=1; }; \
	done; \
	exit $$status

# Each patch in tests/faults reproduces one mutant in a copy of rtl/, and the
# workload run must then fail with the check's own message.
SURVIVOR_FAULTS := mutant_97_store_enable mutant_11_pass_h_gate
SURVIVOR_SAYS_mutant_97_store_enable := STORE FAIL: store 1 write at word 10
SURVIVOR_SAYS_mutant_11_pass_h_gate := GATE FAIL: the clock of pass 2 ticked

define survivor_selftest
	@folder=$(SURVIVORS)/$(1); \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	patch -s -p1 -d $$folder < tests/faults/$(1).patch || { echo "survivors selftest: $(1) does not apply"; exit 1; }; \
	files=$$(echo "$(RTL_FILES)" | sed "s|\brtl/|$$folder/rtl/|g"); \
	if ($(call survivor_simulate,$$files,$$folder/workload.log,$(SURVIVOR_ARGS_workload))) > /dev/null; then \
		echo "survivors selftest: the copy with $(1) passed"; exit 1; fi; \
	grep -q '^$(SURVIVOR_SAYS_$(1))' $$folder/workload.log \
		|| { echo "survivors selftest: the copy with $(1) did not fail with '$(SURVIVOR_SAYS_$(1))'"; \
		tail -5 $$folder/workload.log; exit 1; }; \
	echo "survivors selftest: the copy with $(1) fails: $$(grep -m 1 '^$(SURVIVOR_SAYS_$(1))' $$folder/workload.log)"

endef

check-survivors-selftest: $(RTL_FILES) $(SURVIVOR_BENCH) $(foreach fault,$(SURVIVOR_FAULTS),tests/faults/$(fault).patch)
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
