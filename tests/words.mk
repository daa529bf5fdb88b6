# Write-port words against the previous release
# The head's RTL and the previous release's, from the tree of its commit,
# both run the head's bench with their own ID, clocked at the head's clk
# period, through release 1.2's comparison script. Each run prints a digest
# of every word that the write port gave, in order, and the digests must
# match run by run. The script's lines keep the names 1.1 (here the previous
# release) and 1.2 (here the head). The self-test folds word 100 of the
# head's run with a bit inverted, and the comparison must then fail.
WORDS_REFERENCE := 3.0
WORDS_REFERENCE_ID := 32'h0DBF_0300
WORDS_REFERENCE_TREE := $(RELEASE_ROOT)/$(WORDS_REFERENCE)/src
WORDS_REFERENCE_BENCH := $(WORDS_REFERENCE_TREE)/build/bench
WORDS := $(BUILD)/words
WORDS_PERIOD = $(firstword $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'))
WORDS_COMPARE = $(PYTHON) eco/eco2/compare_words.py --simulate "$(SIMULATE)" \
	--models "$(CELL_MODELS) $(MACRO_MODELS)" --bench $(BENCH)/tb/oconee_dbf_tb.sv \
	--old $(WORDS_REFERENCE_BENCH) --old-define "EXPECTED_ID=$(WORDS_REFERENCE_ID)" \
	--new $(BENCH) --new-define "EXPECTED_ID=$(RELEASE_ID)" --plusarg +period_ns=$(WORDS_PERIOD) --jobs 2
WORDS_RENAME = sed -e 's/release 1\.2/release $(RELEASE_VERSION)/g' -e 's/release 1\.1/release $(WORDS_REFERENCE)/g' \
	-e 's/^eco2-words:/words:/'

.PHONY: words-reference words words-selftest

words-reference:
	@$(MAKE) --no-print-directory release-tree RELEASE=$(WORDS_REFERENCE)
	@$(MAKE) --no-print-directory -C $(WORDS_REFERENCE_TREE) bench-src > $(RELEASE_ROOT)/$(WORDS_REFERENCE)/bench_src.log 2>&1 \
		|| { tail -20 $(RELEASE_ROOT)/$(WORDS_REFERENCE)/bench_src.log; exit 1; }

words: $(BENCH_DESIGN) words-reference
	rm -rf $(WORDS)/compare && mkdir -p $(WORDS)
	@$(WORDS_COMPARE) --out $(WORDS)/compare > $(WORDS)/compare.log 2>&1; status=$$?; \
	$(WORDS_RENAME) $(WORDS)/compare.log; \
	exit $$status

words-selftest: $(BENCH_DESIGN) words-reference
	rm -rf $(WORDS)/selftest && mkdir -p $(WORDS)
	@$(WORDS_COMPARE) --new-define FLIP_WORD=100 --out $(WORDS)/selftest > $(WORDS)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^eco2-words: FAIL' $(WORDS)/selftest.log \
		&& ! grep -q "ended '\|no WORDS line" $(WORDS)/selftest.log; then \
		echo "words selftest: word 100 of release $(RELEASE_VERSION) folded with bit 0 inverted fails:"; \
		grep 'FAIL' $(WORDS)/selftest.log | $(WORDS_RENAME); \
	else echo "words selftest: the comparison did not fail on its words alone (exit $$status)"; \
		$(WORDS_RENAME) $(WORDS)/selftest.log; exit 1; fi

# Every output in every cycle against the previous release
# The same runs with a digest of the block's outputs at every clk and pclk
# edge, bound into both releases' RTL: the ready outputs and the write
# port's valid in each cycle, its address and data while valid, and the APB
# outputs (without the data of ID reads). After a core reset the BUSY bit of
# COMMIT and STATUS reads is left out until CORE_SET reads high again, since
# the head keeps BUSY high there and release 3.0 does not (151 reads in the
# twelve runs, tests/ports/port_trace.sv). The self-test inverts the head's
# fbw_valid in the digest of cycle 5000, and the comparison must then fail.
PORTS := $(BUILD)/ports
PORTS_COMPARE = $(subst --models "$(CELL_MODELS) $(MACRO_MODELS)",--models "$(CELL_MODELS) $(MACRO_MODELS) $(abspath tests/ports/port_trace.sv)",$(WORDS_COMPARE)) \
	--digest PORTS --what "outputs in every cycle"
PORTS_RENAME = $(subst s/^eco2-words:/words:/,s/^eco2-words:/ports:/,$(WORDS_RENAME))

.PHONY: ports ports-selftest

ports: $(BENCH_DESIGN) words-reference tests/ports/port_trace.sv
	rm -rf $(PORTS)/compare && mkdir -p $(PORTS)
	@$(PORTS_COMPARE) --out $(PORTS)/compare > $(PORTS)/compare.log 2>&1; status=$$?; \
	$(PORTS_RENAME) $(PORTS)/compare.log; \
	exit $$status

ports-selftest: $(BENCH_DESIGN) words-reference tests/ports/port_trace.sv
	rm -rf $(PORTS)/selftest && mkdir -p $(PORTS)
	@$(PORTS_COMPARE) --new-define FLIP_PORT_CYCLE=5000 --out $(PORTS)/selftest > $(PORTS)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^eco2-words: FAIL' $(PORTS)/selftest.log \
		&& ! grep -q "ended '\|no PORTS line" $(PORTS)/selftest.log; then \
		echo "ports selftest: fbw_valid of cycle 5000 of release $(RELEASE_VERSION) inverted in the digest fails:"; \
		grep 'FAIL' $(PORTS)/selftest.log | $(PORTS_RENAME); \
	else echo "ports selftest: the comparison did not fail on its digest alone (exit $$status)"; \
		$(PORTS_RENAME) $(PORTS)/selftest.log; exit 1; fi
