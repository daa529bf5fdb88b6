# Gate watch of release 2.0

LP_WATCH := $(BUILD)/lp_watch
LP_WATCH_ID = +define+EXPECTED_ID=$(RELEASE_ID)
LP_WATCH_FILES := eco/eco3/gate_watch/gate_watch.sv lp/gate_watch/load_gate_watch.sv
LP_WATCH_TOTALS := lp/gate_watch/gate_totals.py
LP_LOAD_GATES := 95
LP_WATCH_DUT := oconee_dbf_tb.dut

# Sources of the bench with both watches on the copy $(1), from its design.json
lp_watch_sources = --top oconee_dbf_tb tb/oconee_dbf_tb.sv \
	$$(cd $(1) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(abspath $(LP_WATCH_FILES)) $(CELL_MODELS) $(MACRO_MODELS) "$(LP_WATCH_ID)"

# A run passes only on exit 0 with the pass lines of the bench and of both
# watches.
lp_watch_passed = test "$$(cat $(1).status)" = 0 && grep -q '^BENCH PASS' $(1).log \
	&& grep -q '^GATE WATCH PASS' $(1).log && grep -q '^LOAD GATE WATCH PASS' $(1).log \
	&& ! grep -q 'GATE WATCH FAIL' $(1).log

# Every run of the bench
# The watch of release 1.3 checks the five unit gates in each run, and the
# load gate watch checks each of the 95 load gates in each run. A single run
# may leave a gate idle (the sequencer's entry 0 in the workload), so a gate
# must be loaded and closed in one of the twelve runs at least.
LP_WATCH_RUNS := $(LP_WATCH)/runs

.PHONY: lp-gate-watch lp-gate-watch-mutants

# LP_WATCH_COPY brings the bench's folder up to date first. Set empty, the
# watch runs on the folder as it stands.
LP_WATCH_COPY ?= bench-src

lp-gate-watch: $(LP_WATCH_COPY) $(LP_WATCH_FILES) $(LP_WATCH_TOTALS)
	$(call need,$(BENCH)/design.json)
	@rm -rf $(LP_WATCH_RUNS) && mkdir -p $(LP_WATCH)
	@cd $(BENCH) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(abspath $(LP_WATCH))/plusargs.txt
	@test "$$(grep -c . $(LP_WATCH)/plusargs.txt)" -eq 12 \
		|| { echo "gate watch: the copy's design.json lists $$(grep -c . $(LP_WATCH)/plusargs.txt) runs, the bench has twelve"; exit 1; }
	@sed 's/$$/ +load_gate_table/' $(LP_WATCH)/plusargs.txt > $(LP_WATCH)/rows.txt
	@start=$$(date +%s); \
	cd $(BENCH) && $(call simulate_runs,$(abspath $(LP_WATCH))/rows.txt,$(abspath $(LP_WATCH_RUNS)),$(call lp_watch_sources,.)) \
		|| exit 1; \
	echo "gate watch: twelve runs of one build in $$(($$(date +%s) - start)) s"
	@rm -rf $(LP_WATCH)/tables && mkdir -p $(LP_WATCH)/tables
	@for number in $$(seq 12); do \
		sed -n 's/^LOAD GATE TABLE //p' $(LP_WATCH_RUNS)/run$$number.log > $(LP_WATCH)/tables/run$$number.tsv; done
	@status=0; number=0; \
	while IFS= read -r run; do \
		number=$$((number + 1)); log=$(LP_WATCH_RUNS)/run$$number; \
		if ($(call lp_watch_passed,$$log)); then verdict=passes; else verdict=FAILS; status=1; fi; \
		closed=$$(sed -n 's/^GATE [a-z0-9 ]*: [0-9]* ticks, \([0-9]*\) edges closed by rule.*/\1/p' $$log.log | tr '\n' ' '); \
		idle=$$(sed -n 's/^LOAD GATE .* \([0-9]*\) of them not both loaded and closed in this run.*/\1/p' $$log.log); \
		echo "gate watch: run $$number ($$run) $$verdict, unit gates closed $$closed, load gates idle $${idle:-?}"; \
		if [ $$verdict = FAILS ]; then grep -m 3 'FAIL\|rror' $$log.log; fi; \
	done < $(LP_WATCH)/plusargs.txt; \
	echo "gate watch: open share of the load gates in the workload run"; \
	sed -n 's/^LOAD GATE \([^:]*\): \([0-9]*\) gates, open \([0-9.]*\),.*/  \1: \2 gates, open \3/p' $(LP_WATCH_RUNS)/run1.log; \
	$(PYTHON) $(LP_WATCH_TOTALS) --gates $(LP_LOAD_GATES) $(LP_WATCH)/tables/run*.tsv || status=1; \
	exit $$status

# Mutants of the load gates
# Each load gate's enable is held at 1 and at 0 in turn, by a force inside
# the gate that a plusarg chooses, so one build serves every mutant. The
# mutants run on the race run, which loads and closes every load gate, and
# stop at their first fault outside reset. The watch must name the gate,
# with extra ticks where it is held at 1 and missing ticks where it is held
# at 0. Each fault patch changes the enable of every load gate in a copy,
# and the run beside it must fail with its message.
LP_MUTANTS := $(LP_WATCH)/mutants
LP_MUTANT_RUN := 6
LP_FAULTS := load_gate_slot_or_load load_gate_no_reset
LP_FAULT_SAYS_load_gate_slot_or_load := ticked at its edge
LP_FAULT_SAYS_load_gate_no_reset := with its gate open (slot & load 0, reset 1, test 0)

define lp_watch_fault
	@folder=$(abspath $(LP_MUTANTS))/$(1); \
	rm -rf $$folder && mkdir -p $$folder/src && (cd $(BENCH) && tar -chf - --exclude=./build .) | tar -xf - -C $$folder/src \
		|| exit 1; \
	patch -s -p1 -d $$folder/src < lp/faults/$(1).patch || { echo "gate watch mutants: $(1) does not apply"; exit 1; }; \
	sed -n '$(LP_MUTANT_RUN)p' $(LP_WATCH)/plusargs.txt > $$folder/rows.txt; \
	(cd $$folder/src && $(call simulate_runs,$$folder/rows.txt,$$folder/runs,$(call lp_watch_sources,.))) || exit 1; \
	if ($(call lp_watch_passed,$$folder/runs/run1)); then echo "gate watch mutants: the copy with $(1) passed"; exit 1; fi; \
	grep -q -F '$(LP_FAULT_SAYS_$(1))' $$folder/runs/run1.log \
		|| { echo "gate watch mutants: the copy with $(1) did not fail with '$(LP_FAULT_SAYS_$(1))'"; \
		grep -m 3 'FAIL\|rror' $$folder/runs/run1.log; exit 1; }; \
	echo "gate watch mutants: $(1) fails: $$(grep -m 1 -F '$(LP_FAULT_SAYS_$(1))' $$folder/runs/run1.log | cut -c 1-140)"

endef

lp-gate-watch-mutants: lp-gate-watch $(foreach fault,$(LP_FAULTS),lp/faults/$(fault).patch)
	@rm -rf $(LP_MUTANTS) && mkdir -p $(LP_MUTANTS)
	@$(PYTHON) $(LP_WATCH_TOTALS) --gates $(LP_LOAD_GATES) $(LP_WATCH)/tables/run$(LP_MUTANT_RUN).tsv > $(LP_MUTANTS)/short_run.txt \
		|| { echo "gate watch mutants: run $(LP_MUTANT_RUN) leaves load gates idle"; tail -3 $(LP_MUTANTS)/short_run.txt; exit 1; }
	@run=$$(sed -n '$(LP_MUTANT_RUN)p' $(LP_WATCH)/plusargs.txt); \
	for value in 1 0; do \
		awk -v run="$$run" -v value=$$value -v top=$(LP_WATCH_DUT) \
			'{print run " +load_gate_stop +load_gate_stuck_at_" value "=" top "." $$1}' \
			$(LP_WATCH)/tables/run$(LP_MUTANT_RUN).tsv; \
	done > $(LP_MUTANTS)/rows.txt
	@start=$$(date +%s); \
	cd $(BENCH) && $(call simulate_runs,$(abspath $(LP_MUTANTS))/rows.txt,$(abspath $(LP_MUTANTS))/runs,$(call lp_watch_sources,.)) \
		|| exit 1; \
	echo "gate watch mutants: $$(grep -c . $(abspath $(LP_MUTANTS))/rows.txt) runs of one build in $$(($$(date +%s) - start)) s"
	@caught=0; at_loads=0; number=0; missed=""; \
	while read -r run; do \
		number=$$((number + 1)); log=$(LP_MUTANTS)/runs/run$$number; \
		path=$${run##*=}; value=$${run##*+load_gate_stuck_at_}; value=$${value%%=*}; \
		counts=$$(grep -F "LOAD GATE WATCH FAIL: $$path: " $$log.log | sed -n 's/.*: \([0-9]*\) extra, \([0-9]*\) missing (\([0-9]*\) at loads)$$/\1 \2 \3/p'); \
		set -- $$counts 0 0 0; \
		if ($(call lp_watch_passed,$$log)); then missed="$$missed $$path@$$value(passed)"; \
		elif ! grep -q -F "LOAD GATE STUCK: the enable of $$path is held at $$value" $$log.log; then \
			missed="$$missed $$path@$$value(not held)"; \
		elif [ $$value = 1 ] && [ $$1 -gt 0 ]; then caught=$$((caught + 1)); \
		elif [ $$value = 0 ] && [ $$2 -gt 0 ]; then caught=$$((caught + 1)); [ $$3 -gt 0 ] && at_loads=$$((at_loads + 1)); \
		else missed="$$missed $$path@$$value"; fi; \
	done < $(LP_MUTANTS)/rows.txt; \
	echo "gate watch mutants: $$caught of $$number caught, each with its own gate's message ($$at_loads of those held at 0 also missed a load)"; \
	if [ -n "$$missed" ]; then echo "gate watch mutants: not caught:$$missed" | cut -c 1-2000; exit 1; fi; \
	test $$number -eq $$((2 * $(LP_LOAD_GATES))) || { echo "gate watch mutants: $$number mutants, two a gate make $$((2 * $(LP_LOAD_GATES)))"; exit 1; }
	$(foreach fault,$(LP_FAULTS),$(call lp_watch_fault,$(fault)))
	@mkdir -p $(LP_MUTANTS)/idle && for table in $(LP_WATCH)/tables/run*.tsv; do \
		awk 'NR == 1 {$$6 = 0} {print}' $$table > $(LP_MUTANTS)/idle/$$(basename $$table); done
	@gate=$$(awk 'NR == 1 {print $$1}' $(LP_WATCH)/tables/run1.tsv); \
	if $(PYTHON) $(LP_WATCH_TOTALS) --gates $(LP_LOAD_GATES) $(LP_MUTANTS)/idle/run*.tsv > $(LP_MUTANTS)/idle/totals.txt; then \
		echo "gate watch mutants: the totals passed with $$gate never closed"; exit 1; fi; \
	grep -q -F "LOAD GATE TOTALS FAIL: $$gate was never both loaded and closed" $(LP_MUTANTS)/idle/totals.txt \
		|| { echo "gate watch mutants: the totals did not name $$gate as never closed"; exit 1; }; \
	echo "gate watch mutants: the totals fail with $$gate never closed"
