# Testbench of the current release
# The testbench is release 1.0's (tb/), which stays as it was locked, and each
# later release's test changes are its locked patch. The bench is built under
# build/bench from tb/ with the tb/ part of each patch applied in order, and
# with the cases of tests/cases and of release 1.1 (eco/cases). The folder is
# laid out like the project's root, with links to every other folder, and
# its own design.json names its bench and cases, so that the bench script and
# the copies of the checks run there as at the root. The links are absolute,
# since build/ may itself be a link.
BENCH := $(BUILD)/bench
BENCH_PATCHES := eco/tests.patch eco/eco2/tests.patch eco/eco3/tests.patch eco/eco3/survivors.patch
BENCH_CASE_DIRS := tests/cases eco/cases
BENCH_LINKS := rtl model constraints flow tools formal scripts lp eco signoff doc
BENCH_TEST_LINKS := faults scan survivors xprop
BENCH_INPUTS := $(wildcard tb/*) $(BENCH_PATCHES) $(wildcard $(addsuffix /*/*,$(BENCH_CASE_DIRS))) \
	$(wildcard tests/cases/*.txt) design.json scripts/select_patch.py
BENCH_DESIGN := $(BENCH)/design.json

.PHONY: bench-src bench

bench-src: $(BENCH_DESIGN)

$(BENCH_DESIGN): $(call stamp,$(BENCH_INPUTS))
	rm -rf $(BENCH) && mkdir -p $(BENCH)/tests/cases $(BENCH)/patches
	cp -r tb $(BENCH)/
	for patch in $(BENCH_PATCHES); do \
		out=$(BENCH)/patches/$$(echo $$patch | tr / _); \
		$(PYTHON) scripts/select_patch.py $$patch --under tb --out $$out || exit 1; \
		patch -s -d $(BENCH) -p1 --fuzz=0 --no-backup-if-mismatch < $$out || { echo "bench: $$patch does not apply"; exit 1; }; \
	done
	for dir in $(BENCH_CASE_DIRS); do cp -r $$dir/. $(BENCH)/tests/cases/ || exit 1; done
	for name in $(BENCH_LINKS); do ln -s $(CURDIR)/$$name $(BENCH)/$$name || exit 1; done
	for name in $(BENCH_TEST_LINKS); do ln -s $(CURDIR)/tests/$$name $(BENCH)/tests/$$name || exit 1; done
	$(PYTHON) -c 'import json; design = json.load(open("design.json")); bench = design["bench"]; \
		bench["files"] = ["tb/oconee_dbf_tb.sv"]; bench["data"] = ["tests/cases"]; \
		bench["defines"] = {**bench.get("defines", {}), "CASE_FOLDER": "\"tests/cases\""}; \
		json.dump(design, open("$@.new", "w"), indent=2)'
	mv $@.new $@

bench: $(BENCH_DESIGN)
	sh $(BENCH)/tb/run.sh

# Listed misses
# Runs that failed and left the design's list, each with the line that
# replaced it there. At 8.333 ns the race run's nine races all take the
# earlier set on release 2.0's RTL as on the head's, so the check that both
# sets were taken fails, and the design's run races six rounds instead of
# three (its first nine races are these). The target runs each line and
# shows its outcome, and it fails if a listed miss no longer fails.
BENCH_MISSES := "+case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80 +race_idle +race_rounds=3 +race_both"
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-misses

bench-misses: bench
	@status=0; for line in $(BENCH_MISSES); do \
		(cd $(BENCH) && timeout 600 build/tb/obj/bench +verilator+seed+1 $$line +period_ns=$(BENCH_PERIOD)) \
			> $(BENCH)/build/tb/miss.log 2>&1; \
		if grep -q 'BENCH FAIL' $(BENCH)/build/tb/miss.log; then \
			echo "listed miss: $$line: $$(grep -m 1 'BENCH FAIL' $(BENCH)/build/tb/miss.log)"; \
		else echo "bench-misses: $$line no longer fails"; status=1; fi; \
	done; exit $$status

# The extra bench's runs of the same top in the sign-off configuration, from
# a folder of links to the bench's, whose design.json lists them
BENCH_EXTRA := $(BUILD)/bench_extra

.PHONY: bench-extra

bench-extra: $(BENCH_DESIGN) $(SIGNOFF_CONFIG)
	rm -rf $(BENCH_EXTRA) && mkdir -p $(BENCH_EXTRA)
	for tree in rtl tb tests; do ln -s ../bench/$$tree $(BENCH_EXTRA)/$$tree || exit 1; done
	$(PYTHON) -c 'import json, sys, tomllib; design = json.load(open("$(BENCH_DESIGN)")); \
		config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
		runs = [run for bench in config.get("extra_bench", []) if bench["top"] == design["bench"]["top"] \
			for run in bench["plusargs"]]; \
		runs or sys.exit("bench-extra: $(SIGNOFF_CONFIG) has no extra runs of " + design["bench"]["top"]); \
		design["bench"]["plusargs"] = runs; json.dump(design, open("$(BENCH_EXTRA)/design.json", "w"), indent=2)'
	sh $(BENCH_EXTRA)/tb/run.sh
