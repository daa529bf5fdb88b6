R45: the kit's extra DRC rules and density rules on release 3.0's GDS
======================================================================

Sign-off runs the kit's main DRC rules alone on a block of over 10,000
cells, so before ``make decks`` the extra rules had run once, on release
1.0's layout (R14), and the density rules never. We ran ``make decks``
(``flow/decks.mk``) at commit 0853914 in the working tree on release 3.0's
final GDS, the layout of R34 and R35 (routed DEF ``5fd15cfa...``, GDS
``fe11097d...``), copied into the build folder. Each run uses the kit's
runner ``run_drc.py`` with KLayout 0.30.8 in deep mode, ``--mp=1`` and 4
threads.

========= ============================= ========== ========== ==============
run       decks                         rules      markers    time
========= ============================= ========== ========== ==============
extra     main deck's forbidden and pin 20 + 272   0          230 + 10,829 s
          tables, then the extra deck
density   density deck                  37         83 in      1,444 s
                                                   13 rules
========= ============================= ========== ========== ==============

The whole extra run took 11,069 s (3 h 4 min) and the density run 1,451 s.
The largest process held 4.5 GB. The summary (``scripts/drc_by_rule.py``)
and ``make decks-selftest`` ran afterwards at the same commit on the two run
folders::

    extra: 292 rules, 0 with markers, 0 markers, exit 0, 11069 s (decks: main 230 s, sg13g2_maximal 10829 s)
    density: 37 rules, 13 with markers, 83 markers, exit 1, 1451 s (decks: density 1444 s)
    decks: PASS
    decks selftest: PASS

The runner checks the kit's SRAM layouts in the merged GDS as well, which
sign-off takes as black boxes, and the extra rules found no marker there
either.

Where the extra run's time goes
-------------------------------

The extra deck ran on one thread for nearly all of its 3 h (CPU 103% to
130% on 4 threads). The times below come from the deck's printed count of
each rule, stamped as it arrived, and from ``flow/deck_timer.rb``, which
charges each deck line. The latch-up rules dominate:

================================================ ======== =====
part of the extra deck                           seconds  share
================================================ ======== =====
layer derivations before the first rule          4,692    43%
LU.a                                             1,596    15%
LU.d1                                            1,595    15%
LU.c                                             568      5%
pSD.e, pSD.d                                     648      6%
LU.d, LU.c1                                      396      4%
the other 265 rules                              1,330    12%
================================================ ======== =====

By line, 5,213 s (47%) went to one statement, the stepped growth of
``ext_enlarge_inside`` (``sg13g2_maximal.drc`` line 1275), which sizes a
layer by one step and ANDs it with the well or the active area again and
again: 200 steps of 0.1 um for LU.a's 20 um, and 29 steps of 0.21 um for
the 6 um of LU.c, LU.c1, LU.d1 and the derived contact layer ``size_Cont``
that LU.d uses. LU.d1 grows every contact in the same way as ``size_Cont``,
so that growth runs twice. The deck's interaction helper (line 859) took
another 2,616 s (24%), spread over the derivations and the checks. No rule
was left out to save time.

The density rules without fill
------------------------------

Every rule with markers is a minimum that the unfilled block misses, and
at 0853914 each is listed in ``flow/decks_known.tsv`` with its figure (the
head's list holds release 4.0's, R43). No maximum has a marker. The windows are 800 x 800 um with a 400 um step, 18 of them over the
outline (9 along, 2 across). The area short comes from the markers' own text
in the database, the whole outline's for a global rule and the worst
window's for a window rule:

=========== ====================== ====== ============== =================
layer       rule                   block  minimum        area short (um2)
=========== ====================== ====== ============== =================
Activ       AFil.g, global         30.91% 35%            169,271
Metal1      M1.j, global           26.35% 35%            357,837
Metal2      M2.j, global           16.36% 35%            771,431
Metal3      M3.j, global           19.66% 35%            634,648
Metal4      M4.j, global           18.06% 35%            700,986
Metal5      M5.j, global           12.15% 35%            945,771
TopMetal1   TM1.c, global          5.73%  25%            797,447
TopMetal2   TM2.c, global          0.00%  25%            1,034,565
Metal1      M1Fil.h, 3 windows     23.24% 25% per window 11,293
Metal2      M2Fil.h, 18 windows    12.01% 25% per window 83,129
Metal3      M3Fil.h, 18 windows    13.60% 25% per window 72,957
Metal4      M4Fil.h, 18 windows    11.88% 25% per window 83,988
Metal5      M5Fil.h, 18 windows    8.48%  25% per window 105,748
=========== ====================== ====== ============== =================

GatPoly (21.87% against 15%) and Activ in every window pass. So on release
3.0's layout the chip's fill had to bring Activ, Metal1 to Metal5 and
TopMetal1 over the block's area up to their global minimums, Metal2 to
Metal5 in every window and Metal1 in three of them to 25%, and TopMetal2,
which the block leaves empty, to 25%. Release 4.0's figures are in R43.

Before and after
----------------

========================== =========================== ===========================
figure                     R14 (release 1.0)           R45 (release 3.0)
========================== =========================== ===========================
how the extra rules ran    ``signoff run --only drc``  ``make decks``, the kit's
                           with ``extra_rules = true`` runner, deep mode
rules                      862 (main and extra)        292 (272 extra, 20 main)
markers                    0                           0
time                       52 min with the main rules  3 h 4 min
density rules              not run                     13 of 37 under the minimum
========================== =========================== ===========================

What failed or was not checked
------------------------------

- Three extra runs before this one were stopped before their end, to have
  the deck's printed lines come as they are printed and to add the deck
  timer and its mapping of included decks. A later run, with a format of
  the deck timer since dropped, was stopped after 48 min. None of them gave
  a figure.
- The summary at the end of the ``make decks`` run itself failed on every
  line of the deck times (``unreadable line``), since a later format of the
  deck timer was then in the working tree. That change was dropped, and the
  summary above ran on the same folders at 0853914.
- The per-rule times include whatever layers a rule's own check derives,
  and the 4,692 s before the first rule are not split by rule.
- The kit's antenna deck was not run. Sign-off checks antennas itself.
- ``make decks`` is not a step of ``make signoff`` at the head, so this run
  is not part of a sign-off run.
