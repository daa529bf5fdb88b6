R21: release 1.2
================

Release 1.2 is commit 3f555a9. We cloned it three times, each with an
empty build folder and an empty HOME: in the first we ran ``make signoff``,
in the second ``make eco2-signoff-release`` and then the part of ``make
signoff`` that concerns release 1.2 (its whole run, views, own checks and
the metal trial), and in the third ``.ci/run``, side by side. The
clones lay in a folder with no lock beside it, so sign-off's lock check
was not applicable there; the working tree and CI compare it. Commit fa5fb63,
which came after, adds proof tasks and a fault of the tests (R19) and
changes no source, constraint or layout script.

Layouts
-------

Every clone built the same layouts: release 1.0's routed DEF has R14's
digest (``bc73dcc8...``), release 1.1's R16's (``fa3cf9c2...``), and
release 1.2's is ``10c45113...``, the layout that R17 signed off in the
working tree.

Release bars
------------

``make eco2-signoff-release`` rebuilt the three layouts and ran the bars of
release 1.2::

    PASS  frozen       7 of 7 items passed, 1130 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 162 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oconee_dbf_eco2: 31 passed; not applicable: lock, rebuilt, levels

The mutant bars count the design bench alone: 28 of 30 (survivors 11 and
16) and 19 of 20 (survivor 97), the three survivors of release 1.0 that R13
answers and that R19 answers again on release 1.2.

make signoff
------------

The first clone's ``make signoff`` built the three layouts, passed release
1.0's whole run and wrote its views and own checks::

    SIGNOFF PASS oconee_dbf: 30 passed; not applicable: lock, frozen, rebuilt, levels
    handoff_manifest: 15 files, SIGNOFF PASS oconee_dbf: 30 passed; ... tree clean

and was then stopped by mistake, by a kill of the process group that the
other clones' runs shared, during release 1.1's whole run. In the same clone
we then ran the rest of release 1.1's part by its own targets (``make
eco-signoff-run eco-handoff eco-signoff-own``)::

    SIGNOFF PASS oconee_dbf_eco1: 31 passed; not applicable: lock, rebuilt, levels
    handoff_manifest: 15 files, SIGNOFF PASS oconee_dbf_eco1: 31 passed; ... tree clean

``make eco-signoff-own`` passed every own check of release 1.1 (clock,
trunk, current density, outline, TopMetal2, scan shift, four-state run,
abstract against 1.0's, equivalence, model, hand-off proof, each with its
self-test). Release 1.2's part of ``make signoff`` ran in the second clone
(below), so no single ``make signoff`` ran from start to end on this
commit; every step of it ran once on a clean clone of it.

Release 1.2's part in the second clone
--------------------------------------

After the bars, the second clone ran ``make eco2-signoff-run``, ``make
eco2-handoff eco2-reference-arrival``, ``make eco2-signoff-own`` and ``make
eco2-trial eco2-trial-selftest``, the steps that ``make signoff`` runs for
release 1.2::

    SIGNOFF PASS oconee_dbf_eco2: 31 passed; not applicable: lock, rebuilt, levels
    PASS  record       20 of 20 items passed, 0 s
    handoff_manifest: 16 files, SIGNOFF PASS oconee_dbf_eco2: 31 passed; ... tree clean
    PASS  frozen       5 of 5 items passed, 113 s      (metal trial)
    eco2-trial selftest: the layout against itself fails

Of the own checks, all passed (clock, trunk, current density, outline,
TopMetal2, scan shift with its self-test, four-state run, equivalence in two
steps with its self-test, comparison self-test, model, hand-off proof, the
spare check, its self-test and the listing, and the bench faults) but
three:

- ``eco-lef`` found no release 1.0 LEF, because this clone had not run
  release 1.0's views. After ``make build/handoff/oconee_dbf.lef``, ``make
  eco2-lef`` passed: the abstract of release 1.2 equals release 1.0's.
- ``eco2-words`` and its self-test failed on every run: inside the make of
  ECO 2's own checks, the variable that names release 1.1's copy named
  release 1.2's, so 1.2 ran against itself with 1.1's ``ID`` expected. The
  same targets from the project's make, as CI runs them, passed in the same
  clone (all twelve runs equal; the self-test fails on one flipped word).
  Commit f4a1638 names the copy by its path, and the targets then pass in
  both places (checked in the working tree).

The clock arrivals at the hand-off SDC's reference pins were those of R17
(``clk`` 2.117 and 2.188 ns, ``pclk`` 0.741 and 0.743 ns).

CI
--

``.ci/run`` passed in 14 minutes 19 seconds on the third clone, with the
sign-off function checks of all three configurations, the word comparison
and its self-test, and the bench's fault patches. On a clean clone of
7e35c0b, with the proof tasks, the race-window fault and the word check's
fix, it passed again in 14 minutes 32 seconds.
