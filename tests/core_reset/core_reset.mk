# Core resets against the committed set, at 4 and 8 lanes

CORE_RESET := $(BUILD)/core_reset
CORE_RESET_BENCH := tests/core_reset/core_reset_tb.sv
CORE_RESET_LANES := 4 8
CORE_RESET_FAULT := tests/faults/release_4_0_core_reset.patch
CORE_RESET_RETRY_FAULT := tests/faults/release_4_0_commit_retry.patch

# Run of the design files $(1) at $(2) lanes into the log $(3)
# The lane count is set in a copy of the package beside the log. A run
# passes only on exit 0 with the bench's pass line, so a crash, a time-out
# or a missing verdict fails.
core_reset_simulate = package=$$(echo $(1) | tr ' ' '\n' | grep '/dbf_pkg\.sv$$'); \
	sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $(2);/" $$package > $(basename $(3))_pkg.sv; \
	grep -q "parameter int LANES = $(2);" $(basename $(3))_pkg.sv \
		|| { echo "core reset: no LANES parameter in '$$package'"; exit 1; }; \
	$(SIMULATE) --top core_reset_tb $$(echo $(1) | sed "s|[^ ]*/dbf_pkg\.sv|$(basename $(3))_pkg.sv|") \
		$(CORE_RESET_BENCH) $(CELL_MODELS) $(MACRO_MODELS) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; status=$$?; \
	grep '^group \|^longest \|^CORE RESET ' $(3); \
	test $$status -eq 0 && grep -q '^CORE RESET PASS' $(3) && ! grep -q 'CORE RESET FAIL' $(3)

.PHONY: check-core-reset check-core-reset-selftest

check-core-reset: $(RTL_FILES) $(CORE_RESET_BENCH)
	@test -n "$(RTL_FILES)" || (echo "core reset: no RTL files, design.json is missing"; exit 1)
	@rm -rf $(CORE_RESET)/rtl && mkdir -p $(CORE_RESET)/rtl
	@status=0; \
	for lanes in $(CORE_RESET_LANES); do \
		echo "core reset: $$lanes lanes"; \
		($(call core_reset_simulate,$(RTL_FILES),$$lanes,$(CORE_RESET)/rtl/lanes$${lanes}.log)) \
			|| { echo "core reset: the run at $$lanes lanes failed, see $(CORE_RESET)/rtl/lanes$$lanes.log"; status=1; }; \
	done; \
	exit $$status

# The RTL of release 4.0's first layout (94d732c), put back in a copy of
# rtl/ by the patch, must fail at both lane counts with the bench's own
# verdict. So must the RTL of 1e4db2f, whose resend waited out refused
# COMMIT writes, and at least one of its failures must be in a retry group.
check-core-reset-selftest: $(RTL_FILES) $(CORE_RESET_BENCH) $(CORE_RESET_FAULT) $(CORE_RESET_RETRY_FAULT)
	@test -n "$(RTL_FILES)" || (echo "core reset: no RTL files, design.json is missing"; exit 1)
	@test -s $(CORE_RESET_FAULT) || { echo "core reset selftest: $(CORE_RESET_FAULT) is empty"; exit 1; }
	@test -s $(CORE_RESET_RETRY_FAULT) || { echo "core reset selftest: $(CORE_RESET_RETRY_FAULT) is empty"; exit 1; }
	@folder=$(CORE_RESET)/release_4_0; \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < $(CORE_RESET_FAULT) \
		|| { echo "core reset selftest: $(CORE_RESET_FAULT) does not apply"; exit 1; }; \
	files=$$(echo "$(RTL_FILES)" | sed "s|\brtl/|$$folder/rtl/|g"); \
	for lanes in $(CORE_RESET_LANES); do \
		if ($(call core_reset_simulate,$$files,$$lanes,$$folder/lanes$${lanes}.log)) > /dev/null; then \
			echo "core reset selftest: 94d732c's RTL passed at $$lanes lanes"; exit 1; fi; \
		grep -q '^CORE RESET FAIL: ' $$folder/lanes$$lanes.log \
			|| { echo "core reset selftest: 94d732c's RTL did not reach the bench's verdict at $$lanes lanes"; \
			tail -5 $$folder/lanes$$lanes.log; exit 1; }; \
		echo "core reset selftest: 94d732c's RTL fails at $$lanes lanes: $$(grep -m 1 '^CORE RESET FAIL: ' $$folder/lanes$$lanes.log)"; \
	done
	@folder=$(CORE_RESET)/commit_retry; \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < $(CORE_RESET_RETRY_FAULT) \
		|| { echo "core reset selftest: $(CORE_RESET_RETRY_FAULT) does not apply"; exit 1; }; \
	files=$$(echo "$(RTL_FILES)" | sed "s|\brtl/|$$folder/rtl/|g"); \
	for lanes in $(CORE_RESET_LANES); do \
		log=$$folder/lanes$$lanes.log; \
		if ($(call core_reset_simulate,$$files,$$lanes,$$folder/lanes$${lanes}.log)) > /dev/null; then \
			echo "core reset selftest: 1e4db2f's RTL passed at $$lanes lanes"; exit 1; fi; \
		grep -q '^CORE RESET FAIL: ' $$log \
			|| { echo "core reset selftest: 1e4db2f's RTL did not reach the bench's verdict at $$lanes lanes"; \
			tail -5 $$log; exit 1; }; \
		grep -Eq '^trial retry-[a-z]+ [0-9]+ \(.*: FAIL ' $$log \
			|| { echo "core reset selftest: 1e4db2f's RTL failed in no retry group at $$lanes lanes"; exit 1; }; \
		echo "core reset selftest: 1e4db2f's RTL fails at $$lanes lanes: $$(grep -m 1 '^CORE RESET FAIL: ' $$log)"; \
		echo "core reset selftest: $$(grep '^group retry-' $$log | sed 's/^group //; s/ trials failed.*//' | paste -sd ',' | sed 's/,/, /g')"; \
		echo "core reset selftest: $$(grep -E -m 1 '^trial retry-[a-z]+ [0-9]+ \(.*: FAIL ' $$log)"; \
	done
