R19: mutant survivors of five draws, and the COMMIT race
=========================================================

Sign-off draws its mutants from a fixed seed, and ``--seed N`` gives another
draw. R16 left survivors in every draw of releases 1.0 and 1.1, and the draw
of seed 4 missed the all-modules bar (24 of 30). On release 1.2's
configuration we ran the default draw and seeds 2 to 5 before and after the
new tests (``signoff run signoff/oconee_dbf_eco2.toml --only mutants
[--seed N]``, two at a time). The figures count the design bench alone,
as the release bars do. The design and the draws were not changed.

==== =============== =============== =================== ============
draw all, before     all, after      control, before     control,
                                                         after
==== =============== =============== =================== ============
def. 28 of 30        28 of 30        18 of 20            19 of 20
2    27 of 30        27 of 30        20 of 20            20 of 20
3    26 of 30        27 of 30        19 of 20            20 of 20
4    24 of 30 (fail) 25 of 30 (fail) 17 of 20            18 of 20
5    26 of 30        27 of 30        18 of 20            18 of 20
==== =============== =============== =================== ============

The draws take 130 to 310 s each. Before, mutants 106 (default) and 108
(seed 3) were caught only by an extra bench, which a release does not
count. The draw of seed 4 still misses the bar by one.

Tests in the bench of release 1.2
---------------------------------

The twelve runs keep their stimulus at the write port but for two: the tall
run gains a cut picture (the generated case ``tall_cut``, 32 x 1000 with
chroma cut at line 500), and the race run races from an idle core (below).
They gain checks of what the ports show. Each mutant that they catch is
reproduced by a patch in ``eco/eco2/faults``, and ``make eco2-bench-faults``
shows the run passing on the unchanged copy and failing on the patched one
(20 s for all seven):

============ ============================================ ==========================
mutant       what the bench now checks                    patch
============ ============================================ ==========================
seed 4: 25   ``+idle_watch``: while the write port holds  ``seq_finished_last``
             a picture's last two words, ``STATUS.IDLE``
             must read 0 (backtoback and w48 runs)
seed 4: 105  the same check                               ``seq_entry_free_early``
default 106  metadata 2,000 cycles behind the pixels in   ``meta_evaluate_match``
             the w48 run (``+meta_lag``)                  (release 1.0's)
seed 3: 108  the last picture of the mixed run starts on  ``seq_last_index_one``
             an empty core (``+idle_last``)
seed 5: 18   the cut picture in the tall run              ``dering_head_line_bit8``
seed 3: 7    ``+test_mode_drop``: in test mode, a picture ``status_reset_test_mode``
             offered across a core reset's release must
             set ``DROPPED``
============ ============================================ ==========================

``make eco2-words`` runs the twelve runs on release 1.1's RTL and on release
1.2's and compares a digest of every word at the write port, run by run:
all twelve are equal (16 s). Its self-test inverts one bit of word 100 on
the 1.2 side, and every run then fails. Against the words of the bench of
release 1.1, ten runs are unchanged, and the tall and race runs changed by
their new stimulus (19,440 to 25,440 and 2,112 to 5,568 words).

Proofs
------

Where no port shows a mutant after reset, ``make eco2-prove-survivors``
proves that it changes no output, with SymbiYosys on one unit at a time
(``eco/eco2/formal``), or on the APB unit against a changed copy of
itself. Every setup also has a broken copy that must fail. All 27 tasks
ended as required; the whole target took 11 minutes 19 seconds (on commit
fa5fb63, beside other runs).

================================ ============================================== ===========
mutant                           proof                                          time
================================ ============================================== ===========
default 16                       release 1.0's sequencer proof on 1.2's files   115 s
seed 3: 33; seed 4: 92, 32       deringing unit: the second filter group is     10 s
                                 never selected without a row, its pipeline is
                                 empty whenever it is done, and ``cur_visible``
                                 is loaded before any use after reset
seed 4: 1                        every read of a configuration entry follows    1 s
                                 its write
seed 5: 8                        the window unit is busy only with              0 s
                                 ``context_need`` loaded
seed 5: 99                       pass 1 is busy only with ``cycle_q`` loaded    0 s
seed 4: 94; seed 5: 93           SRAM wrappers with the kit's macro model: the  0 s
                                 capture register equals the macro output
                                 whenever no read is in flight
seed 3: 15                       APB unit equal to its changed copy, both       47 s
                                 clocks and resets free
seed 5: 15                       APB copy equal in functional mode, different   157 s, 37 s
                                 in test mode only, when a core reset spans no
                                 ``clk`` edge
default 97; seed 2: 4; seed 4: 3 store schedule: the passes write carries only  1 to 117 s
                                 in cycles 51 to 113 of a slot and the store
                                 only in 69 to 113, also with mutant 97 in
                                 place, the deringing unit takes at least 113
                                 cycles, and the window unit's reads never meet
                                 a write
================================ ============================================== ===========

A two-copy comparison of the whole deringing unit did not finish in 25 to 30
minutes, which is why most proofs are invariants of one unit. The facts that
join them are argued from the RTL, not proved: the window unit, the passes
and the deringing unit start a slot at one edge; only the window unit reads
``p_cw_addr``, and only while ``p_cw_we`` is high; store 1 is never read
above word 959; and a unit reads a configuration entry only for a slot it
holds.

Survivors not answered
----------------------

Seven survivors have neither a test nor a proof, and stay listed:

- Seed 4, 9 (the status reset synchroniser's second stage never reset)
  changes an output in functional mode: the APB proof finds that a picture
  dropped within about one ``pclk`` cycle before a core reset sets
  ``DROPPED`` with the mutant, where release 1.1 loses the event. The
  interface does not say which is right, so no test fixes either.
- Default 11, seed 2, 12 and seed 5, 32 (pass 2's clock gate enabled, or
  enabled in reset) and seed 4, 15 (the deringing unit's clock gate): the
  extra clock edges only load registers that are loaded again before use,
  or the address pins of an idle SRAM. Release 1.0's own check of pass 2's
  store writes (``make check-survivors``) catches 11 on the RTL of 1.0, but
  it is not in the bench.
- Seed 3, 22 (a landing index bit of pass 1): only row registers differ,
  while their valid bits are 0, and ``p_cw_addr`` changes only while
  ``p_cw_we`` is 0.
- Seed 2, 26 (metadata unit): it adds store reads only in states that read
  nothing.

These are arguments, not proofs, and the draw of seed 4 stays below the
bar. The proofs are not in CI, and the fault patches are not sign-off
faults of the configuration.

The COMMIT race
---------------

The interface resolved a COMMIT against a picture start by "the cycle the
picture starts", which no port shows. The Oconee-DBF interface (Races) now
states it from the ports: a picture takes its set at its start edge, two
``clk`` edges before its first ``pix_ready``, which on an idle core is the
first edge after the one that accepts its first metadata word. Counted from
the ``pclk`` edge P that ends the COMMIT, the new set becomes pending more
than 8 ``clk`` + 2 ``pclk`` and at most 10 ``clk`` + 3 ``pclk`` cycles
later (115.5 to 154.3 ns at 106 and 50 MHz); a start before that window
takes the earlier set, one after it the new set, and one inside it either.
Over 180 races on an idle core the set became pending 122.7 to 146.0 ns
after P. A picture never mixes two sets.

The bench checks every race against that window, fails a picture whose
words fit neither set alone, and prints ``RACE old N new M``. Release 1.0's
race run took the new set in all three races, because each race picture
started while the one before still drained. In the bench of release 1.2 it
races nine times from an idle core (``+race_idle +race_rounds=3
+race_both``), gives ``RACE old 8 new 1`` in Verilator, and fails if either
count is 0. The fault ``apb_pending_late``, which makes the set pending too
late, fails it ("race 0 took the earlier set with its first pixel request
199.6 ns after the COMMIT, after 173.2 ns"). The word comparison runs both
releases in the team's simulator, which gives ``old 6 new 3`` on this run:
the race outcomes depend on the simulator, and the comparison holds within
one.
