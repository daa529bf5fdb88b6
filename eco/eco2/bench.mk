# Bench checks of release 1.2

# Write-port words of release 1.2 against release 1.1
# Both patched copies run the bench of release 1.2 with its twelve runs, the
# copy of release 1.1 with that release's ID expected. Each run prints a
# digest of every word that the write port gave, in order, and the digests
# must match run by run. The self-test folds one word of release 1.2 with a
# bit inverted, and the comparison must then fail.
ECO2_WORDS := $(BUILD)/eco2/words
ECO2_WORDS_SRC := $(BUILD)/eco2/src
ECO2_WORDS_COMPARE = $(PYTHON) eco/eco2/compare_words.py --simulate "$(SIMULATE)" \
	--models "$(CELL_MODELS) $(MACRO_MODELS)" --bench $(ECO2_WORDS_SRC)/tb/oconee_dbf_tb.sv \
	--old $(BUILD)/eco1/src --old-define "EXPECTED_ID=32'h0DBF_0101" --new $(ECO2_WORDS_SRC) --jobs 2

.PHONY: eco2-words eco2-words-selftest

eco2-words: eco-src eco2-src
	rm -rf $(ECO2_WORDS)/compare
	$(ECO2_WORDS_COMPARE) --out $(ECO2_WORDS)/compare

eco2-words-selftest: eco-src eco2-src
	rm -rf $(ECO2_WORDS)/selftest && mkdir -p $(ECO2_WORDS)
	@$(ECO2_WORDS_COMPARE) --new-define FLIP_WORD=100 --out $(ECO2_WORDS)/selftest \
		> $(ECO2_WORDS)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^eco2-words: FAIL' $(ECO2_WORDS)/selftest.log \
		&& ! grep -q "ended '\|no WORDS line" $(ECO2_WORDS)/selftest.log; then \
		echo "eco2-words selftest: word 100 of release 1.2 folded with bit 0 inverted fails:"; \
		grep 'FAIL' $(ECO2_WORDS)/selftest.log; \
	else echo "eco2-words selftest: the comparison did not fail on its words alone (exit $$status)"; \
		cat $(ECO2_WORDS)/selftest.log; exit 1; fi

# Mutant survivors that the bench of release 1.2 now catches
# Each patch reproduces one mutant of sign-off's draws in a copy of release
# 1.2's RTL, except apb_pending_late, which makes a committed set pending too
# late for the race window. The run that catches it must fail there with its
# message, and pass on the unchanged copy.
ECO2_BENCH_FAULTS := seq_finished_last seq_entry_free_early seq_last_index_one meta_evaluate_match dering_head_line_bit8 \
	status_reset_test_mode apb_pending_late
ECO2_FAULT_PATCH = $(if $(filter meta_evaluate_match,$(1)),tests/faults/$(1).patch,eco/eco2/faults/$(1).patch)
ECO2_FAULT_RUN_seq_finished_last := +case=backtoback +seed=5 +fbw=long +idle_watch
ECO2_FAULT_RUN_seq_entry_free_early := +case=backtoback +seed=5 +fbw=long +idle_watch
ECO2_FAULT_RUN_seq_last_index_one := +case=mixed,flat +seed=11 +gap_pct=10 +fbw=random +fbw_pct=70 +drop_first \
	+reuse +sop_inside +idle_last
ECO2_FAULT_RUN_meta_evaluate_match := +case=w48 +seed=9 +fbw=long +idle_watch +meta_lag=2000
ECO2_FAULT_RUN_dering_head_line_bit8 := +case=tall,tall_cut +seed=10 +gap_pct=2 +fbw=random +fbw_pct=95
ECO2_FAULT_RUN_status_reset_test_mode := +case=resets +seed=8 +part=2 +test_mode_drop
ECO2_FAULT_RUN_apb_pending_late := +case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80 +race_idle +race_rounds=3 \
	+race_both
ECO2_FAULT_SAYS_seq_finished_last := BENCH FAIL: STATUS.IDLE reads 1 with 286 of 288 words
ECO2_FAULT_SAYS_seq_entry_free_early := BENCH FAIL: STATUS.IDLE reads 1 with
ECO2_FAULT_SAYS_seq_last_index_one := BENCH FAIL: write at 43000000 outside the planes of picture 5
ECO2_FAULT_SAYS_meta_evaluate_match := BENCH FAIL: data at 10000008 is
ECO2_FAULT_SAYS_dering_head_line_bit8 := BENCH FAIL: data at 28501f30 is
ECO2_FAULT_SAYS_status_reset_test_mode := BENCH FAIL: picture dropped after a core reset in test mode
ECO2_FAULT_SAYS_apb_pending_late := BENCH FAIL: race 0 took the earlier set with its first pixel request
ECO2_FAULTS_DIR := $(BUILD)/eco2/bench_faults

# Run $(2) of the bench on the copy $(1) into the log $(3); it passes on exit 0
# with the bench's pass line
eco2_bench_run = files=$$(cd $(1) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	(cd $(1) && $(SIMULATE) --top oconee_dbf_tb tb/oconee_dbf_tb.sv $$files $(CELL_MODELS) $(MACRO_MODELS) $(2)) \
	> $(3) 2>&1 && grep -q '^BENCH PASS' $(3)

define eco2_bench_fault
	@folder=$(ECO2_FAULTS_DIR)/$(1); \
	rm -rf $$folder && mkdir -p $$folder/src && (cd $(ECO2_WORDS_SRC) && tar -cf - --exclude=./build .) | tar -xf - -C $$folder/src \
		|| exit 1; \
	patch -s -p1 -d $$folder/src < $(call ECO2_FAULT_PATCH,$(1)) || { echo "bench faults: $(1) does not apply"; exit 1; }; \
	if ! ($(call eco2_bench_run,$(abspath $(ECO2_WORDS_SRC)),$(ECO2_FAULT_RUN_$(1)),$$folder/unchanged.log)); then \
		echo "bench faults: the run for $(1) fails on the unchanged copy, see $$folder/unchanged.log"; exit 1; fi; \
	if ($(call eco2_bench_run,$$folder/src,$(ECO2_FAULT_RUN_$(1)),$$folder/changed.log)); then \
		echo "bench faults: the copy with $(1) passed"; exit 1; fi; \
	grep -q '^$(ECO2_FAULT_SAYS_$(1))' $$folder/changed.log \
		|| { echo "bench faults: the copy with $(1) did not fail with '$(ECO2_FAULT_SAYS_$(1))'"; \
		grep -m 3 'FAIL\|rror' $$folder/changed.log; exit 1; }; \
	echo "bench faults: $(1) passes unchanged and fails patched: $$(grep -m 1 '^$(ECO2_FAULT_SAYS_$(1))' $$folder/changed.log | cut -c 1-150)"

endef

.PHONY: eco2-bench-faults

eco2-bench-faults: eco2-src
	$(foreach fault,$(ECO2_BENCH_FAULTS),$(call eco2_bench_fault,$(fault)))

# Proofs about survivors of the review draws
# Mutant 16 of the default draw, u_seq.d_pending_q never reset, takes the
# sequencer proof of release 1.0 on release 1.2's files. Most others are
# invariants of one unit each (eco/eco2/formal), which show that the states
# where a mutant's logic differs from the RTL are never reached after a reset,
# or that its changed register is loaded before any use. The schedule tasks
# show that the window unit's store reads never meet a write of the passes.
# The APB unit is compared with changed copies of itself, and two of those
# tasks must fail, to show what mutants 9 and 15 of the draws --seed 4 and
# --seed 5 change. Each setup must also refuse a copy broken by one patch, and
# a task that errs or times out fails.
ECO2_PROOFS := $(BUILD)/eco2/proofs
ECO2_PROOF_BREAKS := dering_group_free dering_read_while_done dering_window_at_start seq_picture_other_entry \
	window_busy_after_reset pass_busy_after_reset sram_read_odd_only pass_h_store_mx0
ECO2_PROOF_TASKS := survivors:pending:PASS survivors:last_set:FAIL \
	units:dering:PASS units:dering_group_broken:FAIL units:dering_drained_broken:FAIL \
	units:dering_visible_broken:FAIL units:seq:PASS units:seq_broken:FAIL units:window:PASS \
	units:window_broken:FAIL units:pass_v:PASS units:pass_v_broken:FAIL \
	sram:buffer:PASS sram:metadata:PASS sram:buffer_broken:FAIL \
	apb:status_inverted:PASS apb:status_inverted_broken:FAIL apb:request_loose:PASS \
	apb:request_loose_test:FAIL apb:status_loose:FAIL \
	schedule:pass_v_carry:PASS schedule:pass_h_store:PASS schedule:pass_h_store_mutant:PASS \
	schedule:dering_length:PASS schedule:window_reads:PASS schedule:window_reads_early_carry:FAIL \
	schedule:window_reads_early_store:FAIL
ECO2_PROOF_APB := apb_status_toggle_inverted apb_status_core_set_inverted apb_request_stage2_loose \
	apb_status_reset_loose
ECO2_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: eco2-prove-survivors

eco2-prove-survivors: eco2-src formal/survivors.sby formal/survivor_seq.sv $(wildcard eco/eco2/formal/*) \
		$(foreach break,$(ECO2_PROOF_BREAKS) $(ECO2_PROOF_APB),eco/eco2/faults/$(break).patch)
	rm -rf $(ECO2_PROOFS) && mkdir -p $(ECO2_PROOFS)/faults
	cp -r $(ECO2_WORDS_SRC)/rtl $(ECO2_PROOFS)/
	cp formal/survivor_seq.sv eco/eco2/formal/* $(ECO2_PROOFS)/
	for fault in seq_pending_reset seq_last_set_reset; do \
		mkdir -p $(ECO2_PROOFS)/faults/$$fault && cp -r $(ECO2_WORDS_SRC)/rtl $(ECO2_PROOFS)/faults/$$fault/ \
		&& patch -s -p1 -d $(ECO2_PROOFS)/faults/$$fault < tests/faults/$$fault.patch \
		&& sed -e 's/^module dbf_seq$$/module dbf_seq_changed/' $(ECO2_PROOFS)/faults/$$fault/rtl/dbf_seq.sv \
			> $(ECO2_PROOFS)/faults/$$fault/dbf_seq_changed.sv \
		&& grep -q '^module dbf_seq_changed$$' $(ECO2_PROOFS)/faults/$$fault/dbf_seq_changed.sv || exit 1; \
	done
	for break in $(ECO2_PROOF_BREAKS); do \
		mkdir -p $(ECO2_PROOFS)/faults/$$break && cp -r $(ECO2_WORDS_SRC)/rtl $(ECO2_PROOFS)/faults/$$break/ \
		&& patch -s -p1 -d $(ECO2_PROOFS)/faults/$$break < eco/eco2/faults/$$break.patch || exit 1; \
	done
	for change in $(ECO2_PROOF_APB); do \
		mkdir -p $(ECO2_PROOFS)/faults/$$change && cp -r $(ECO2_WORDS_SRC)/rtl $(ECO2_PROOFS)/faults/$$change/ \
		&& patch -s -p1 -d $(ECO2_PROOFS)/faults/$$change < eco/eco2/faults/$$change.patch \
		&& sed -e 's/^module dbf_apb$$/module dbf_apb_changed/' $(ECO2_PROOFS)/faults/$$change/rtl/dbf_apb.sv \
			> $(ECO2_PROOFS)/faults/$$change/dbf_apb_changed.sv \
		&& grep -q '^module dbf_apb_changed$$' $(ECO2_PROOFS)/faults/$$change/dbf_apb_changed.sv || exit 1; \
	done
	sed -e 's|^\.\./rtl/|rtl/|' -e 's|\.\./build/survivor_proofs/faults/|faults/|' formal/survivors.sby \
		> $(ECO2_PROOFS)/survivors.sby
# The reader takes a module inside celldefine for a black box, so the copies
# of the kit's models lose those lines.
	for model in $(ECO2_SRAM_MODELS); do \
		sed '/celldefine/d' $$model > $(ECO2_PROOFS)/$$(basename $$model) || exit 1; \
	done
	@status=0; \
	for entry in $(ECO2_PROOF_TASKS); do \
		file=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; wanted=$${rest#*:}; \
		folder=$(abspath $(ECO2_PROOFS))/$${file}_$$task; \
		(cd $(ECO2_PROOFS) && TMPDIR=/tmp timeout 3600 sby -f $$file.sby $$task) > $(ECO2_PROOFS)/$${file}_$$task.log 2>&1; \
		code=$$?; \
		verdict=$$(cut -d ' ' -f 1 $$folder/status 2>/dev/null); \
		seconds=$$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' $(ECO2_PROOFS)/$${file}_$$task.log \
			| sed 's/.*(\([0-9]*\))/\1/'); \
		if [ $$code -eq 0 ] && [ "$$verdict" = "$$wanted" ]; then \
			echo "survivor proofs: $$file $$task ended $$verdict as it must, $${seconds:-?} s"; \
		else \
			echo "survivor proofs: $$file $$task ended '$$verdict' (exit $$code), it must end $$wanted"; status=1; \
		fi; \
	done; \
	exit $$status
