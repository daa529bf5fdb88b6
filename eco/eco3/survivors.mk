# Survivors of release 1.2's mutant draws, answered on release 1.3's copy

ECO3_SURVIVORS := $(BUILD)/eco3/survivors

# The copy's bench checks ID against release 1.3.
ECO3_BENCH_ID := +define+EXPECTED_ID=32'h0DBF_0103

# Design files of the copy $(1), as its design.json lists them
eco3_design_files = $$(cd $(1) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Gated clock edges
# The watch is bound into the top beside the copy's bench and runs in each of
# the bench's twelve runs. A run passes only on exit 0 with the pass lines of
# the bench and of the watch. Each patch reproduces one mutant of the draws,
# and the run beside it must then fail with that mutant's message: the watch
# on the mutant's gate, or for the status reset the bench's own check of
# DROPPED across a core reset.
ECO3_GATE_WATCH := eco/eco3/gate_watch/gate_watch.sv
ECO3_GATE_DIR := $(ECO3_SURVIVORS)/gate_watch
ECO3_GATE_FAULTS := survivor_pass_h_gate_enable survivor_pass_h_gate_test_inverted survivor_pass_h_gate_reset \
	survivor_dering_gate_test_enable survivor_status_reset_stage2
ECO3_GATE_RUN := +case=resets +seed=8 +part=2 +test_mode_drop
ECO3_GATE_SAYS_survivor_pass_h_gate_enable := GATE WATCH FAIL: the pass 2 clock ticked at edge
ECO3_GATE_SAYS_survivor_pass_h_gate_test_inverted := GATE WATCH FAIL: the pass 2 clock ticked at edge
ECO3_GATE_SAYS_survivor_pass_h_gate_reset := GATE WATCH FAIL: the pass 2 clock stopped at edge
ECO3_GATE_SAYS_survivor_dering_gate_test_enable := GATE WATCH FAIL: the deringing clock ticked at edge
ECO3_GATE_SAYS_survivor_status_reset_stage2 := BENCH FAIL: core reset after pclk edge 2 of a drop: DROPPED reads 1

# Run $(2) of the bench with the watch on the copy $(1) into the log $(3)
eco3_watch_run = files=$(call eco3_design_files,$(1)); \
	(cd $(1) && $(SIMULATE) --top oconee_dbf_tb tb/oconee_dbf_tb.sv $$files $(abspath $(ECO3_GATE_WATCH)) \
		$(CELL_MODELS) $(MACRO_MODELS) "$(ECO3_BENCH_ID)" $(2)) > $(3) 2>&1 \
	&& grep -q '^BENCH PASS' $(3) && grep -q '^GATE WATCH PASS' $(3) && ! grep -q 'GATE WATCH FAIL' $(3)

define eco3_gate_fault
	@folder=$(ECO3_GATE_DIR)/$(1); \
	rm -rf $$folder && mkdir -p $$folder/src && (cd $(ECO3_SRC) && tar -cf - --exclude=./build .) | tar -xf - -C $$folder/src \
		|| exit 1; \
	patch -s -p1 -d $$folder/src < eco/eco3/faults/$(1).patch || { echo "gate watch: $(1) does not apply"; exit 1; }; \
	if ($(call eco3_watch_run,$$folder/src,$(ECO3_GATE_RUN),$$folder/run.log)); then \
		echo "gate watch: the copy with $(1) passed"; exit 1; fi; \
	grep -q '^$(ECO3_GATE_SAYS_$(1))' $$folder/run.log \
		|| { echo "gate watch: the copy with $(1) did not fail with '$(ECO3_GATE_SAYS_$(1))'"; \
		grep -m 3 'FAIL\|rror' $$folder/run.log; exit 1; }; \
	echo "gate watch: $(1) fails: $$(grep -m 1 '^$(ECO3_GATE_SAYS_$(1))' $$folder/run.log | cut -c 1-130)"

endef

.PHONY: eco3-gate-watch

eco3-gate-watch: eco3-src $(ECO3_GATE_WATCH) $(foreach fault,$(ECO3_GATE_FAULTS),eco/eco3/faults/$(fault).patch)
	@rm -rf $(ECO3_GATE_DIR) && mkdir -p $(ECO3_GATE_DIR)
	@cd $(ECO3_SRC) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(abspath $(ECO3_GATE_DIR))/runs.txt
	@test -s $(ECO3_GATE_DIR)/runs.txt || { echo "gate watch: the copy's design.json lists no runs"; exit 1; }
	@status=0; number=0; \
	while IFS= read -r run; do \
		number=$$((number + 1)); log=$(ECO3_GATE_DIR)/run$$number.log; start=$$(date +%s); \
		if ($(call eco3_watch_run,$(ECO3_SRC),$$run,$$log)); then verdict=passes; else verdict=FAILS; status=1; fi; \
		closed=$$(sed -n 's/^GATE [a-z0-9 ]*: [0-9]* ticks, \([0-9]*\) edges closed by rule.*/\1/p' $$log | tr '\n' ' '); \
		echo "gate watch: run $$number ($$run) $$verdict, $$(($$(date +%s) - start)) s, closed edges $$closed"; \
		if [ $$verdict = FAILS ]; then grep -m 3 'FAIL\|rror' $$log; fi; \
	done < $(ECO3_GATE_DIR)/runs.txt; \
	test $$number -eq 12 || { echo "gate watch: $$number runs, the bench has twelve"; status=1; }; \
	exit $$status
	$(foreach fault,$(ECO3_GATE_FAULTS),$(call eco3_gate_fault,$(fault)))

# Proofs about survivors of the draws
# The proof set of release 1.2 runs again on release 1.3's RTL. The new
# proofs (eco/eco3/formal) compare a unit with a changed copy of itself. Each
# copy is the RTL with one patch of eco/eco3/faults and the unit's module
# renamed. Every mutant task must pass and every broken task must fail, and a
# task that errs or times out fails.
ECO3_PROOFS := $(ECO3_SURVIVORS)/proofs
ECO3_PROOF_COPIES := survivor_meta_read_up_left:dbf_meta survivor_meta_no_up_read:dbf_meta \
	survivor_pass_v_landing:dbf_edge_pass survivor_pass_v_landing_broken:dbf_edge_pass
ECO3_PROOF_TASKS := meta:read_up_left:PASS meta:no_up_read:FAIL pass_v:landing:PASS pass_v:landing_broken:FAIL

.PHONY: eco3-prove-survivors eco3-prove-new

eco3-prove-survivors: eco3-src
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory eco2-prove-survivors ECO2_WORDS_SRC=$(ECO3_SRC) ECO2_PROOFS=$(ECO3_SURVIVORS)/eco2_proofs \
		|| status=1; \
	$(MAKE) --no-print-directory eco3-prove-new || status=1; \
	echo "survivor proofs: every task together took $$(($$(date +%s) - start)) s"; \
	exit $$status

eco3-prove-new: eco3-src $(wildcard eco/eco3/formal/*) \
		$(foreach copy,$(ECO3_PROOF_COPIES),eco/eco3/faults/$(firstword $(subst :, ,$(copy))).patch)
	@rm -rf $(ECO3_PROOFS) && mkdir -p $(ECO3_PROOFS)/faults
	@cp -r $(ECO3_SRC)/rtl $(ECO3_PROOFS)/
	@cp eco/eco3/formal/* $(ECO3_PROOFS)/
	@for entry in $(ECO3_PROOF_COPIES); do \
		fault=$${entry%%:*}; module=$${entry#*:}; folder=$(ECO3_PROOFS)/faults/$$fault; \
		mkdir -p $$folder && cp -r $(ECO3_SRC)/rtl $$folder/ \
		&& patch -s -p1 -d $$folder < eco/eco3/faults/$$fault.patch \
		&& sed -e "s/^module $$module\$$/module $${module}_changed/" $$folder/rtl/$$module.sv > $$folder/$${module}_changed.sv \
		&& grep -q "^module $${module}_changed\$$" $$folder/$${module}_changed.sv \
		|| { echo "survivor proofs: no changed copy from $$fault"; exit 1; }; \
	done
# A task gets three hours. The metadata task read_up_left took 742 s in
# R24 and 3,157 s in R29 on the same model, so an hour left it too little
# room; a task that runs out of time still fails.
	@status=0; \
	for entry in $(ECO3_PROOF_TASKS); do \
		file=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; wanted=$${rest#*:}; \
		folder=$(abspath $(ECO3_PROOFS))/$${file}_$$task; \
		(cd $(ECO3_PROOFS) && TMPDIR=/tmp timeout 10800 sby -f $$file.sby $$task) > $(ECO3_PROOFS)/$${file}_$$task.log 2>&1; \
		code=$$?; \
		verdict=$$(cut -d ' ' -f 1 $$folder/status 2>/dev/null); \
		seconds=$$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' $(ECO3_PROOFS)/$${file}_$$task.log \
			| sed 's/.*(\([0-9]*\))/\1/'); \
		if [ $$code -eq 0 ] && [ "$$verdict" = "$$wanted" ]; then \
			echo "survivor proofs: $$file $$task ended $$verdict as it must, $${seconds:-?} s"; \
		else \
			echo "survivor proofs: $$file $$task ended '$$verdict' (exit $$code), it must end $$wanted"; status=1; \
		fi; \
	done; \
	exit $$status
