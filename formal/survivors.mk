# Proof that mutant 16 of R03 changes no output of the sequencer, included by
# the top-level Makefile

SURVIVOR_PROOFS := $(BUILD)/survivor_proofs
SURVIVOR_COPIES := $(SURVIVOR_PROOFS)/faults

.PHONY: prove-survivors survivor-proofs

prove-survivors: survivor-proofs

# A changed sequencer from the RTL and one patch, renamed so that the proof can
# read it beside the original
$(SURVIVOR_COPIES)/%/dbf_seq_changed.sv: tests/faults/%.patch rtl/dbf_seq.sv
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $<
	sed -e 's/^module dbf_seq$$/module dbf_seq_changed/' $(@D)/rtl/dbf_seq.sv > $@
	grep -q '^module dbf_seq_changed$$' $@

# The proofs of mutant 16 must pass. The sequencer on its own and the broken
# copy must end in a counterexample, and a time-out or an error fails any task.
SURVIVOR_TASKS := pending:PASS pending_unit:FAIL last_set:FAIL last_set_async:FAIL pending_async:PASS

survivor-proofs: formal/survivors.sby formal/survivor_seq.sv rtl/dbf_pkg.sv rtl/dbf_seq.sv \
		$(SURVIVOR_COPIES)/seq_pending_reset/dbf_seq_changed.sv $(SURVIVOR_COPIES)/seq_last_set_reset/dbf_seq_changed.sv
	@status=0; \
	for entry in $(SURVIVOR_TASKS); do \
		task=$${entry%%:*}; wanted=$${entry##*:}; folder=$(abspath $(SURVIVOR_PROOFS))/survivors_$$task; \
		rm -f $$folder/status; \
		(cd formal && TMPDIR=/tmp sby -f --prefix $(abspath $(SURVIVOR_PROOFS))/survivors survivors.sby $$task) \
			> $(SURVIVOR_PROOFS)/$$task.log 2>&1; \
		code=$$?; \
		verdict=$$(cut -d ' ' -f 1 $$folder/status 2>/dev/null); \
		grep 'summary: \(Elapsed\|engine\|  failed\)' $(SURVIVOR_PROOFS)/$$task.log | sed 's/^SBY [0-9:]* //'; \
		if [ $$code -eq 0 ] && [ "$$verdict" = "$$wanted" ]; then \
			echo "survivor proofs: $$task ended $$verdict as it must"; \
		else \
			echo "survivor proofs: $$task ended '$$verdict' (exit $$code), it must end $$wanted"; status=1; \
		fi; \
	done; \
	exit $$status
