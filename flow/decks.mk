# The kit's extra DRC rules and density rules on the final GDS
# Sign-off runs the kit's main rules alone on a block of over 10,000 cells,
# so the extra rules and the density rules run here, each with the kit's own
# runner in a folder of its own under $(DECKS). The runner adds the main
# deck's forbidden-layer and pin tables to the extra rules, and it has no
# switch to leave them out.
#
# A run that did not finish, crashed, timed out or wrote no database fails,
# and so does a database that the summary cannot read. A rule with markers
# fails the target unless it is listed in $(DECKS_KNOWN) with its reason,
# and a density rule is listed only with the worst window or global figure
# that it measured, since the block is delivered without metal fill. A
# listed rule that no longer has markers fails too, so the list stays true.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECKS := $(CHECKS)/decks
DECKS_KNOWN := flow/decks_known.tsv
DECKS_THREADS := 4
DECKS_TIMEOUT := 5h
DECK_CLOCK = perl -MPOSIX -pe 'BEGIN { $$| = 1 } $$_ = strftime("%H:%M:%S ", localtime) . $$_'
DECK_SUMMARY = $(PYTHON) scripts/drc_by_rule.py --known $(DECKS_KNOWN)

# Runner options of each run
DECKS_EXTRA_OPTIONS := --no_feol --no_beol --no_density --no_offgrid --no_angle
DECKS_DENSITY_OPTIONS := --density_only

.PHONY: decks decks-extra decks-density decks-extra-run decks-density-run decks-selftest

# One run of the kit's runner ($(1) the run, $(2) its options)
# The runner exits 1 on markers and on most of its own faults alike, so the
# exit status, the time and the logs are kept for the summary to judge. It
# takes its klayout from PATH. With --mp=1 the decks run one after another,
# each on $(DECKS_THREADS) threads. Every line of the output gets the time
# at which it came.
#
# The extra deck derives most of its layers before its first rule and logs
# no times, so flow/deck_timer.rb, given to KLayout's Ruby through RUBYOPT,
# writes the seconds spent on each deck line for the summary's table of the
# slowest lines and rules.
define deck_run
	$(call need,$(LAYOUT_GDS) $(KIT_DRC)/run_drc.py flow/deck_timer.rb)
	rm -rf $(DECKS)/$(1) && mkdir -p $(DECKS)/$(1)
	@echo "decks: the kit's $(1) rules on $(LAYOUT_GDS), log $(DECKS)/$(1)/run.log"
	@start=$$(date +%s); \
	{ RUBYOPT=-r$(abspath flow/deck_timer.rb) DECK_TIMES=$(abspath $(DECKS)/$(1)/deck_times) \
		timeout --kill-after=60 $(DECKS_TIMEOUT) $(KLAYOUT_PYTHON) $(KIT_DRC)/run_drc.py --path=$(abspath $(LAYOUT_GDS)) \
		--topcell=$(DESIGN) --run_dir=$(abspath $(DECKS)/$(1)) --mp=1 --density_thr=$(DECKS_THREADS) $(2) 2>&1; \
		echo $$? > $(DECKS)/$(1)/status; } | $(DECK_CLOCK) > $(DECKS)/$(1)/run.log; \
	echo $$(( $$(date +%s) - start )) > $(DECKS)/$(1)/seconds; \
	echo "decks: the $(1) run ended with exit $$(cat $(DECKS)/$(1)/status) after $$(cat $(DECKS)/$(1)/seconds) s"
endef

decks-extra-run:
	$(call deck_run,extra,$(DECKS_EXTRA_OPTIONS))

decks-density-run:
	$(call deck_run,density,$(DECKS_DENSITY_OPTIONS))

# Table by rule
decks-extra: decks-extra-run
	$(DECK_SUMMARY) --run extra=$(DECKS)/extra --report $(DECKS)/extra.rpt

decks-density: decks-density-run
	$(DECK_SUMMARY) --run density=$(DECKS)/density --report $(DECKS)/density.rpt

# Both runs, one after the other to keep to $(DECKS_THREADS) threads
decks:
	@$(MAKE) --no-print-directory decks-extra-run
	@$(MAKE) --no-print-directory decks-density-run
	$(DECK_SUMMARY) --run extra=$(DECKS)/extra --run density=$(DECKS)/density --report $(DECKS)/decks.rpt

# Broken copies of both runs: a marker of an unlisted rule, a truncated
# database, a deck log without its last line, a timed-out run and a run
# without its database, and copies of the list with a density figure left
# out or 2 points off. The summary must refuse each for its own reason.
decks-selftest:
	$(call need,$(DECKS)/extra/status $(DECKS)/density/status)
	$(DECK_SUMMARY) --run extra=$(DECKS)/extra --run density=$(DECKS)/density --selftest $(DECKS)/selftest
