# Verification of the head against release 1.3
# Release 2.0 had to keep release 1.3's function, so its write-port words,
# its RTL and its survivor proofs were checked against release 1.3's, and the
# words and survivor proofs still run on the head (release 4.0). Release
# 1.3's sources are the patched copy that its own commit's make writes
# (make lp-reference-src). The checks write under build/lp_verify.

LP_VERIFY := $(BUILD)/lp_verify
LP_ID := $(RELEASE_ID)
LP_RELEASE_ID := 32'h0DBF_0103

# Release 1.3's copy, from its commit's tree
ECO3_TREE := $(RELEASE_ROOT)/1.3/src
ECO3_BUILD := $(ECO3_TREE)/build/eco3
ECO3_SRC := $(ECO3_BUILD)/src

.PHONY: lp-reference-src

lp-reference-src:
	@$(MAKE) --no-print-directory release-tree RELEASE=1.3
	@$(MAKE) --no-print-directory -C $(ECO3_TREE) eco3-src > $(RELEASE_ROOT)/1.3/eco3_src.log 2>&1 \
		|| { tail -20 $(RELEASE_ROOT)/1.3/eco3_src.log; exit 1; }

# The files of the design.json in the folder $(1)
eco3_design_files = $$(cd $(1) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Release 2.0's sources: the bench's folder, whose links lead to the
# project's RTL and whose bench is built with every release's test patch.
# LP_VERIFY_COPY is the target that brings it up to date.
LP_VERIFY_SRC ?= $(BENCH)
LP_VERIFY_COPY ?= bench-src

# Release 2.0's RTL files, with the folder's path
LP_VERIFY_RTL = $(addprefix $(LP_VERIFY_SRC)/,$(shell test -f $(LP_VERIFY_SRC)/design.json && $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("$(LP_VERIFY_SRC)/design.json"))["files"]))'))

.PHONY: lp-verify-copies lp-words lp-words-selftest lp-equivalence-rtl lp-equivalence-rtl-selftest \
	lp-prove-survivors lp-prove-survivors-selftest lp-prove-revision lp-mutant-draws

lp-verify-copies: $(LP_VERIFY_COPY) lp-reference-src
	$(call need,$(LP_VERIFY_SRC)/design.json $(ECO3_SRC)/design.json)

# Write-port words
# Both copies run the head's bench, which is release 1.3's, each with its
# own ID, through release 1.2's comparison script. Each run prints a digest
# of every word that the write port gave, in order, and the digests must
# match run by run. The script's lines are renamed for these two releases,
# and its folders keep the names 1.1 (here release 1.3) and 1.2 (here the
# head). The self-test folds word 100 of the head with a bit inverted, and
# the comparison must then fail.
LP_WORDS := $(LP_VERIFY)/words
LP_WORDS_COMPARE = $(PYTHON) eco/eco2/compare_words.py --simulate "$(SIMULATE)" \
	--models "$(CELL_MODELS) $(MACRO_MODELS)" --bench $(LP_VERIFY_SRC)/tb/oconee_dbf_tb.sv \
	--old $(ECO3_SRC) --old-define "EXPECTED_ID=$(LP_RELEASE_ID)" \
	--new $(LP_VERIFY_SRC) --new-define "EXPECTED_ID=$(LP_ID)" --jobs 2
LP_WORDS_RENAME = sed -e 's/release 1\.2/release $(RELEASE_VERSION)/g' -e 's/release 1\.1/release 1.3/g' -e 's/^eco2-words:/lp-words:/'

lp-words: lp-verify-copies
	rm -rf $(LP_WORDS)/compare && mkdir -p $(LP_WORDS)
	@$(LP_WORDS_COMPARE) --out $(LP_WORDS)/compare > $(LP_WORDS)/compare.log 2>&1; status=$$?; \
	$(LP_WORDS_RENAME) $(LP_WORDS)/compare.log; \
	exit $$status

lp-words-selftest: lp-verify-copies
	rm -rf $(LP_WORDS)/selftest && mkdir -p $(LP_WORDS)
	@$(LP_WORDS_COMPARE) --new-define FLIP_WORD=100 --out $(LP_WORDS)/selftest \
		> $(LP_WORDS)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^eco2-words: FAIL' $(LP_WORDS)/selftest.log \
		&& ! grep -q "ended '\|no WORDS line" $(LP_WORDS)/selftest.log; then \
		echo "lp-words selftest: word 100 of release $(RELEASE_VERSION) folded with bit 0 inverted fails:"; \
		grep 'FAIL' $(LP_WORDS)/selftest.log | $(LP_WORDS_RENAME); \
	else echo "lp-words selftest: the comparison did not fail on its words alone (exit $$status)"; \
		$(LP_WORDS_RENAME) $(LP_WORDS)/selftest.log; exit 1; fi

# Equivalence of the two RTLs
# The equivalence tool compares a netlist with an RTL or with another
# netlist, so both RTLs are synthesized with the same script and three proofs
# chain them: each RTL against its own synthesis, then the two syntheses
# register by register, with every clock gate read as the enable of its
# flip-flops and scan_en and test_mode held at 0. Release 1.3's copy first
# takes release 2.0's ID, the one difference that release 2.0 intends, and
# release 2.0's per-word registers take release 1.3's names. The self-test
# proves copies of release 2.0 with one fault each against the same
# synthesis of release 1.3: a gate that no longer opens for one of its
# word's loads, and a load enable that misses one case of its word. Each
# must fail at a register of that word.
LP_EQUIVALENCE := $(LP_VERIFY)/equivalence
LP_EQUIVALENCE_RELEASE := $(LP_EQUIVALENCE)/release/src
LP_EQUIVALENCE_LP := $(LP_EQUIVALENCE)/lp/src
LP_EQUIVALENCE_FAULTS := save_gate_left_only:g_vertical.save_q queue_push_without_pop:u_dering.queue

include tools/lp_equivalence.mk

# The sources of the copy $(1) in the folder $(2), changed by the patch $(3)
# where one is given, and synthesized with the copy's own file list
define lp_synthesized_copy
	rm -rf $(2) && mkdir -p $(2)/build/flow/synth
	(cd $(1) && tar -chf - --exclude=./build .) | tar -xf - -C $(2)
	ln -sfn $(CURDIR)/$(KIT) $(2)/build/kit
	$(if $(3),patch -s -p1 --fuzz=0 -d $(2) < $(3))
	$(MAKE) --no-print-directory lp-equivalence-synthesis LP_SYNTHESIS_COPY=$(2) RTL_FILES="$(call eco3_design_files,$(2))"

endef

# Both syntheses in the folder $(1), under release 1.3's names
define lp_equivalence_netlists
	rm -rf $(1) && mkdir -p $(1)/in
	$(WITHOUT_SCAN_OUT) $(LP_EQUIVALENCE_RELEASE)/build/flow/synth/$(DESIGN).v > $(1)/in/release.v
	$(WITHOUT_SCAN_OUT) $(2)/build/flow/synth/$(DESIGN).v > $(1)/lp_own_names.v
	$(PYTHON) lp/register_names.py --netlist $(1)/lp_own_names.v --out $(1)/in/lp.v --map $(1)/names.tsv

endef

lp-equivalence-rtl: lp-verify-copies lp/equivalence/release_id.patch lp/register_names.py
	@start=$$(date +%s); echo $$start > $(LP_VERIFY)/equivalence.start
	$(call lp_synthesized_copy,$(ECO3_SRC),$(LP_EQUIVALENCE_RELEASE),lp/equivalence/release_id.patch)
	$(call lp_synthesized_copy,$(LP_VERIFY_SRC),$(LP_EQUIVALENCE_LP))
	$(call lp_equivalence_synth,$(LP_EQUIVALENCE_RELEASE),$(LP_EQUIVALENCE)/release/proof)
	$(call lp_equivalence_synth,$(LP_EQUIVALENCE_LP),$(LP_EQUIVALENCE)/lp/proof)
	$(call lp_equivalence_netlists,$(LP_EQUIVALENCE)/gates,$(LP_EQUIVALENCE_LP))
	$(call lp_equivalence_gates,$(LP_EQUIVALENCE)/gates)
	@seconds=$$(($$(date +%s) - $$(cat $(LP_VERIFY)/equivalence.start))); \
	echo "lp-equivalence-rtl: release 2.0's RTL equals release 1.3's with release 2.0's ID, three proofs in $$seconds s"

lp-equivalence-rtl-selftest: lp-equivalence-rtl $(foreach fault,$(LP_EQUIVALENCE_FAULTS),lp/equivalence/$(firstword $(subst :, ,$(fault))).patch)
	$(foreach fault,$(LP_EQUIVALENCE_FAULTS),$(call lp_equivalence_fault,$(firstword $(subst :, ,$(fault))),$(lastword $(subst :, ,$(fault)))))

define lp_equivalence_fault
	$(call lp_synthesized_copy,$(LP_VERIFY_SRC),$(LP_EQUIVALENCE)/selftest/$(1)/src,lp/equivalence/$(1).patch)
	$(call lp_equivalence_netlists,$(LP_EQUIVALENCE)/selftest/$(1)/gates,$(LP_EQUIVALENCE)/selftest/$(1)/src)
	$(call lp_equivalence_gates,$(LP_EQUIVALENCE)/selftest/$(1)/gates,--differs $(2))
	@echo "lp-equivalence-rtl selftest: the copy with $(1) fails at $(2)"

endef

# Survivor proofs
# Release 1.3's proof set runs again on release 2.0's RTL: release 1.2's
# tasks and release 1.3's new ones, with the same mutants and broken copies.
# The proof files take release 2.0's new ports and the gate modules
# (lp/formal/proofs.patch). The gate cell stands as a wire from its clock to
# its output (lp/formal/gate_cell.sv), because the proofs step every clock
# as one and take no clock made by logic. Every register then loads under its
# own load enable, as it did on its unit's clock in release 1.3's proofs, and
# that the gates change nothing is the equivalence proof's part. A fault
# patch that release 2.0 moved stands in lp/formal/faults, and every patch
# applies with no fuzz. Release 2.0's own tasks (lp/formal) answer survivors
# of its draws: revision bits, the slot term of the load gates and the
# window unit's queue, and two of their tasks hold mutants 9 and 17 of
# release 4.0's default draw. Every mutant task must pass and every broken
# task fail.
#
# sby runs pdr on its anytime schedule, which gives each output 200 ms of
# wall time, drops the output when that runs out and comes back to it later
# with twice as much. Where an output was dropped thus depended on the
# machine's load, and with it the whole search and its time. The pdr
# engines of these proofs therefore get an hour for each output (-H 3600000,
# in the proof files and the patch), more than any task's limit, so that no
# output is dropped and the search is the same on every run. The broken task
# pass_v landing_broken keeps the schedule: its counterexample lies 107
# steps deep behind an output that pdr does not settle, and pdr reaches it
# in about a minute only by dropping that output. Its verdict does not depend on the
# schedule, only its time.
#
# Each task's limit stands in its entry below. The copy of the sequencer's
# proof file loses its own limits of 900 and 3,600 s, so that the entry's
# limit is the only one there too.
LP_PROOFS := $(LP_VERIFY)/proofs

# Release 1.2's and release 1.3's proof sets
ECO2_PROOF_BREAKS := dering_group_free dering_read_while_done dering_window_at_start seq_picture_other_entry \
	window_busy_after_reset pass_busy_after_reset sram_read_odd_only pass_h_store_mx0
ECO2_PROOF_TASKS := survivors:pending:PASS:1170 survivors:last_set:FAIL:80 \
	units:dering:PASS:90 units:dering_group_broken:FAIL:60 units:dering_drained_broken:FAIL:60 \
	units:dering_visible_broken:FAIL:60 units:seq:PASS:60 units:seq_broken:FAIL:60 units:window:PASS:60 \
	units:window_broken:FAIL:60 units:pass_v:PASS:60 units:pass_v_broken:FAIL:60 \
	sram:buffer:PASS:60 sram:metadata:PASS:60 sram:buffer_broken:FAIL:60 \
	apb:status_inverted:PASS:360 apb:status_inverted_broken:FAIL:60 apb:request_loose:PASS:1800 \
	apb:request_loose_test:FAIL:330 apb:status_loose:FAIL:420 \
	schedule:pass_v_carry:PASS:60 schedule:pass_h_store:PASS:60 schedule:pass_h_store_mutant:PASS:60 \
	schedule:dering_length:PASS:150 schedule:window_reads:PASS:110 schedule:window_reads_early_carry:FAIL:60 \
	schedule:window_reads_early_store:FAIL:60
ECO2_PROOF_APB := apb_status_toggle_inverted apb_status_core_set_inverted apb_request_stage2_loose \
	apb_status_reset_loose
ECO2_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
ECO3_PROOF_COPIES := survivor_meta_read_up_left:dbf_meta survivor_meta_no_up_read:dbf_meta \
	survivor_pass_v_landing:dbf_edge_pass survivor_pass_v_landing_broken:dbf_edge_pass
ECO3_PROOF_TASKS := meta:read_up_left:PASS:700 meta:no_up_read:FAIL:220 pass_v:landing:PASS:390 \
	pass_v:landing_broken:FAIL:570
LP_PROOF_PATCH = $(firstword $(wildcard lp/formal/faults/$(notdir $(1))) $(1))
LP_PROOF_FILES := $(addprefix lp/formal/,revision.sby revision_env.sv apb_set_wait_props.sv slot.sby load_gate_props.sv \
	window.sby window_queue_props.sv gate_cell.sv) eco/eco2/formal/cells.sv eco/eco2/formal/dering_props.sv formal/handoff_top.sv
LP_PROOF_COPIES := survivor_revision_first_inverted:dbf_revision_cell survivor_revision_second_inverted:dbf_revision_cell \
	survivor_revision_second_stuck:dbf_revision_cell survivor_revision_bit4_first:dbf_apb
LP_PROOF_BREAKS := slot_transpose_start_only slot_dering_start_only window_queue_reset_one survivor_transpose_slot_stuck \
	transpose_gate_load_stuck revision_bit4_one
LP_PROOF_TASKS := revision:first_inverted:PASS:60 revision:first_inverted_one:FAIL:60 \
	revision:second_inverted:PASS:60 revision:second_inverted_one:FAIL:60 revision:second_stuck:PASS:60 \
	revision:second_stuck_one:FAIL:60 revision:apb_first_bit4:PASS:340 revision:apb_first_bit4_one:FAIL:60 \
	slot:stage:PASS:1800 slot:stage_broken:FAIL:60 slot:stage_mutant:PASS:60 slot:stage_load_stuck:FAIL:60 \
	slot:dering:PASS:80 slot:dering_broken:FAIL:60 window:queue:PASS:60 window:queue_broken:FAIL:60

# Each task of $(2), FILE:TASK:VERDICT:LIMIT, in the folder $(1), with its
# limit in seconds of wall time, or LP_PROOF_LIMIT where that is given. A
# limit is three times the slowest time measured for its task, on a free CPU
# and on one shared with a busy loop, rounded up to 10 s, at least 60 s and
# at most 1,800 s. A task that does not end as it must fails the target with
# its name, and so does one that reaches its limit (TIMEOUT), ends UNKNOWN or
# ERROR, or leaves no status. Each task's verdict, the one it must give, its
# time and its limit go to times.tsv in the folder.
define lp_prove_tasks
	status=0; \
	for entry in $(2); do \
		file=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; rest=$${rest#*:}; \
		wanted=$${rest%%:*}; limit=$(or $(LP_PROOF_LIMIT),$${rest#*:}); \
		folder=$(abspath $(1))/$${file}_$$task; start=$$(date +%s); \
		(cd $(1) && TMPDIR=/tmp timeout --kill-after=60 $$limit sby -f $$file.sby $$task) > $(1)/$${file}_$$task.log 2>&1; \
		code=$$?; seconds=$$(($$(date +%s) - start)); \
		verdict=$$(cut -d ' ' -f 1 $$folder/status 2>/dev/null); \
		if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then verdict=TIMEOUT; \
		elif [ $$code -ne 0 ] && [ "$$verdict" = "$$wanted" ]; then verdict=ERROR; fi; \
		printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$file $$task $$wanted "$${verdict:-none}" $$seconds $$limit >> $(1)/times.tsv; \
		if [ "$$verdict" = "$$wanted" ]; then \
			echo "survivor proofs: $$file $$task ended $$verdict as it must, $$seconds s of its $$limit s"; \
		elif [ "$$verdict" = TIMEOUT ]; then \
			echo "survivor proofs: FAIL, $$file $$task reached its limit of $$limit s (TIMEOUT), it must end $$wanted"; status=1; \
		else \
			echo "survivor proofs: FAIL, $$file $$task ended $${verdict:-with no status} (exit $$code) after $$seconds s, it must end $$wanted"; \
			status=1; \
		fi; \
	done; \
	exit $$status
endef

# A changed copy of the module $(3) from the fault patch $(2) in the folder $(1)
define lp_changed_copy
	@mkdir -p $(1)/faults/$(notdir $(2:.patch=)) && cp -rL $(LP_VERIFY_SRC)/rtl $(1)/faults/$(notdir $(2:.patch=))/ \
		&& patch -s -p1 --fuzz=0 -d $(1)/faults/$(notdir $(2:.patch=)) < $(call LP_PROOF_PATCH,$(2)) \
		$(if $(3),&& sed -e 's/^module $(3)\b/module $(3)_changed/' $(1)/faults/$(notdir $(2:.patch=))/rtl/$(3).sv \
			> $(1)/faults/$(notdir $(2:.patch=))/$(3)_changed.sv \
		&& grep -q '^module $(3)_changed\b' $(1)/faults/$(notdir $(2:.patch=))/$(3)_changed.sv) \
		|| { echo "survivor proofs: no copy from $(2)"; exit 1; }

endef

# The proof folders in $(1), every set with its copies of the RTL, the proof
# files and the changed copies. The reader takes a module inside celldefine
# for a black box, so the copies of the kit's models lose those lines.
define lp_proof_folders
	@rm -rf $(1) && mkdir -p $(1)/eco2/faults $(1)/eco3/faults $(1)/lp/faults
	@for set in eco2 eco3 lp; do cp -rL $(LP_VERIFY_SRC)/rtl $(1)/$$set/ || exit 1; done
	@cp $(LP_PROOF_FILES) $(1)/lp/
	@cp formal/survivor_seq.sv eco/eco2/formal/* lp/formal/gate_cell.sv $(1)/eco2/
	@sed -e 's|^\.\./rtl/|rtl/|' -e 's|\.\./build/survivor_proofs/faults/|faults/|' formal/survivors.sby \
		> $(1)/eco2/survivors.sby
	@cp eco/eco3/formal/* lp/formal/gate_cell.sv $(1)/eco3/
	@patch -s -p1 --fuzz=0 -d $(1) < lp/formal/proofs.patch
	@$(foreach fault,seq_pending_reset seq_last_set_reset,$(call lp_changed_copy,$(1)/eco2,tests/faults/$(fault).patch,dbf_seq))
	@$(foreach fault,$(ECO2_PROOF_BREAKS),$(call lp_changed_copy,$(1)/eco2,eco/eco2/faults/$(fault).patch))
	@$(foreach fault,$(ECO2_PROOF_APB),$(call lp_changed_copy,$(1)/eco2,eco/eco2/faults/$(fault).patch,dbf_apb))
	@$(foreach copy,$(ECO3_PROOF_COPIES),$(call lp_changed_copy,$(1)/eco3,eco/eco3/faults/$(firstword $(subst :, ,$(copy))).patch,$(lastword $(subst :, ,$(copy)))))
	@$(foreach copy,$(LP_PROOF_COPIES),$(call lp_changed_copy,$(1)/lp,lp/formal/faults/$(firstword $(subst :, ,$(copy))).patch,$(lastword $(subst :, ,$(copy)))))
	@$(foreach fault,$(LP_PROOF_BREAKS),$(call lp_changed_copy,$(1)/lp,lp/formal/faults/$(fault).patch))
	@cp -r $(1)/lp/faults/survivor_revision_bit4_first $(1)/lp/faults/survivor_revision_bit4_first_one \
		&& patch -s -p1 --fuzz=0 -d $(1)/lp/faults/survivor_revision_bit4_first_one < lp/formal/faults/revision_bit4_one.patch \
		&& sed -e 's/^module dbf_apb\b/module dbf_apb_changed/' $(1)/lp/faults/survivor_revision_bit4_first_one/rtl/dbf_apb.sv \
			> $(1)/lp/faults/survivor_revision_bit4_first_one/dbf_apb_changed.sv \
		&& grep -q '^module dbf_apb_changed\b' $(1)/lp/faults/survivor_revision_bit4_first_one/dbf_apb_changed.sv \
		|| { echo "survivor proofs: no copy with mutant 17 and revision bit 4 at 1"; exit 1; }
	@for model in $(ECO2_SRAM_MODELS); do sed '/celldefine/d' $$model > $(1)/eco2/$$(basename $$model) || exit 1; done

endef

lp-prove-survivors: lp-verify-copies lp/formal/proofs.patch $(LP_PROOF_FILES) \
		$(wildcard lp/formal/faults/*)
	$(call lp_proof_folders,$(LP_PROOFS))
	@echo $$(date +%s) > $(LP_PROOFS)/start
	@status=0; \
	($(call lp_prove_tasks,$(LP_PROOFS)/eco2,$(ECO2_PROOF_TASKS))) || status=1; \
	($(call lp_prove_tasks,$(LP_PROOFS)/eco3,$(ECO3_PROOF_TASKS))) || status=1; \
	($(call lp_prove_tasks,$(LP_PROOFS)/lp,$(LP_PROOF_TASKS))) || status=1; \
	echo "survivor proofs: every task together took $$(($$(date +%s) - $$(cat $(LP_PROOFS)/start))) s"; \
	if [ $$status -ne 0 ]; then cat $(LP_PROOFS)/*/times.tsv | awk -F '\t' '$$3 != $$4 {n++} END {print "survivor proofs: FAIL, " n + 0 " of " NR " tasks did not end as they must"}'; fi; \
	exit $$status

# The revision tasks alone, which take about a minute, for the landing check
LP_REVISION_PROOFS := $(LP_VERIFY)/revision_proofs

lp-prove-revision: lp-verify-copies lp/formal/proofs.patch $(LP_PROOF_FILES) \
		$(wildcard lp/formal/faults/*)
	@test -n "$(filter revision:%,$(LP_PROOF_TASKS))" || { echo "survivor proofs: no revision task in the list"; exit 1; }
	$(call lp_proof_folders,$(LP_REVISION_PROOFS))
	@($(call lp_prove_tasks,$(LP_REVISION_PROOFS)/lp,$(filter revision:%,$(LP_PROOF_TASKS))))

# Self-test of the limits and verdicts: the metadata task read_up_left with
# a limit of 5 s, far below its time, and pass 1's task landing with the
# state assertions left out, so that its induction cannot close. Each must
# fail the run by name, the first as out of time and the second as
# undecided.
LP_PROOF_SELFTEST := $(LP_VERIFY)/proofs_selftest
LP_PROOF_SELFTEST_SAYS := "meta read_up_left reached its limit of 5 s (TIMEOUT)" "pass_v landing ended UNKNOWN"

lp-prove-survivors-selftest: lp-verify-copies lp/formal/proofs.patch $(LP_PROOF_FILES) \
		$(wildcard lp/formal/faults/*)
	$(call lp_proof_folders,$(LP_PROOF_SELFTEST))
	@sed -i 's/^landing: read_slang /&-D OUTPUTS_ONLY /' $(LP_PROOF_SELFTEST)/eco3/pass_v.sby
	@($(call lp_prove_tasks,$(LP_PROOF_SELFTEST)/eco3,meta:read_up_left:PASS:5 pass_v:landing:PASS:600)) \
		> $(LP_PROOF_SELFTEST)/selftest.log 2>&1; status=$$?; \
	for says in $(LP_PROOF_SELFTEST_SAYS); do \
		grep -q -F "survivor proofs: FAIL, $$says" $(LP_PROOF_SELFTEST)/selftest.log || status=0; \
	done; \
	if [ $$status -eq 1 ]; then echo "lp-prove-survivors selftest: a task out of time and an undecided task each fail the run:"; \
		cat $(LP_PROOF_SELFTEST)/selftest.log; \
	else echo "lp-prove-survivors selftest: the run did not fail as it must"; cat $(LP_PROOF_SELFTEST)/selftest.log; exit 1; fi

# Sign-off's mutant draws with other seeds, each in its own folder, as
# release 1.3's review draws ran
LP_DRAWS ?= 2 3 4 5

lp-mutant-draws: lp-verify-copies
	@status=0; \
	for seed in $(LP_DRAWS); do \
		signoff run $(SIGNOFF_CONFIG) --only mutants --seed $$seed -j 8 --out $(SIGNOFF_OUT)/mutants_seed$$seed \
			|| status=1; \
	done; \
	exit $$status

# Survivors of the draws that the gate watch answers
# Each patch reproduces one mutant of sign-off's draws on release 2.0, and
# the race run with both watches must then fail with that mutant's message:
# extra ticks of its load gate, or the unit gate's message of release 1.3's
# watch, where the unchanged copy passes. Sign-off's bench may not reach inside the design, so these mutants
# still count as survivors in its draws.
LP_SURVIVOR_WATCH := $(LP_VERIFY)/survivor_watch
LP_SURVIVOR_FAULTS := survivor_pass_h_gate_enable survivor_result_gate_open survivor_edge_gate_open \
	survivor_save_clock_inverted survivor_save_gate_open survivor_transpose_clock_inverted
LP_SURVIVOR_PATCH = $(firstword $(wildcard lp/survivors/$(1).patch eco/eco3/faults/$(1).patch))
LP_SURVIVOR_SAYS_survivor_pass_h_gate_enable := GATE WATCH FAIL: the pass 2 clock ticked at edge
LP_SURVIVOR_SAYS_survivor_result_gate_open := \
	LOAD GATE WATCH FAIL: $(LP_WATCH_DUT).u_pass_h.g_horizontal.g_result[1].u_load_gate ticked at its edge
LP_SURVIVOR_SAYS_survivor_edge_gate_open := \
	LOAD GATE WATCH FAIL: $(LP_WATCH_DUT).u_pass_v.g_vertical.g_edge_set[0].g_edge_row[2].u_load_gate ticked at its edge
LP_SURVIVOR_SAYS_survivor_save_clock_inverted := \
	LOAD GATE WATCH FAIL: $(LP_WATCH_DUT).u_pass_v.g_vertical.g_save[7].u_load_gate stopped at its edge
LP_SURVIVOR_SAYS_survivor_save_gate_open := \
	LOAD GATE WATCH FAIL: $(LP_WATCH_DUT).u_pass_v.g_vertical.g_save[14].u_load_gate ticked at its edge
LP_SURVIVOR_SAYS_survivor_transpose_clock_inverted := \
	LOAD GATE WATCH FAIL: $(LP_WATCH_DUT).u_transpose.g_side[1].g_column[6].u_load_gate stopped at its edge

define lp_survivor_watch
	@folder=$(abspath $(LP_SURVIVOR_WATCH))/$(1); \
	rm -rf $$folder && mkdir -p $$folder/src && (cd $(LP_VERIFY_SRC) && tar -chf - --exclude=./build .) | tar -xf - -C $$folder/src \
		|| exit 1; \
	patch -s -p1 --fuzz=0 -d $$folder/src < $(call LP_SURVIVOR_PATCH,$(1)) || { echo "survivor watch: $(1) does not apply"; exit 1; }; \
	sed -n '$(LP_MUTANT_RUN)p' $(LP_SURVIVOR_WATCH)/plusargs.txt > $$folder/rows.txt; \
	(cd $$folder/src && $(call simulate_runs,$$folder/rows.txt,$$folder/runs,$(call lp_watch_sources,.))) || exit 1; \
	if ($(call lp_watch_passed,$$folder/runs/run1)); then echo "survivor watch: the copy with $(1) passed"; exit 1; fi; \
	grep -q -F '$(LP_SURVIVOR_SAYS_$(1))' $$folder/runs/run1.log \
		|| { echo "survivor watch: the copy with $(1) did not fail with '$(LP_SURVIVOR_SAYS_$(1))'"; \
		grep -m 3 'FAIL\|rror' $$folder/runs/run1.log; exit 1; }; \
	echo "survivor watch: $(1) fails: $$(grep -m 1 -F '$(LP_SURVIVOR_SAYS_$(1))' $$folder/runs/run1.log | cut -c 1-160)"

endef

.PHONY: lp-survivor-watch

lp-survivor-watch: lp-verify-copies $(LP_WATCH_FILES) $(foreach fault,$(LP_SURVIVOR_FAULTS),$(call LP_SURVIVOR_PATCH,$(fault)))
	@rm -rf $(LP_SURVIVOR_WATCH) && mkdir -p $(LP_SURVIVOR_WATCH)
	@cd $(LP_VERIFY_SRC) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(abspath $(LP_SURVIVOR_WATCH))/plusargs.txt
	@sed -n '$(LP_MUTANT_RUN)p' $(LP_SURVIVOR_WATCH)/plusargs.txt > $(LP_SURVIVOR_WATCH)/rows.txt
	@(cd $(LP_VERIFY_SRC) && $(call simulate_runs,$(abspath $(LP_SURVIVOR_WATCH))/rows.txt,$(abspath $(LP_SURVIVOR_WATCH))/unchanged,$(call lp_watch_sources,.))) \
		|| exit 1
	@$(call lp_watch_passed,$(LP_SURVIVOR_WATCH)/unchanged/run1) \
		|| { echo "survivor watch: the race run fails on the unchanged copy"; exit 1; }
	$(foreach fault,$(LP_SURVIVOR_FAULTS),$(call lp_survivor_watch,$(fault)))
