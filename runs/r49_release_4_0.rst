R49: release 4.0 with the core reset repair from a clean clone
===============================================================

``make signoff`` ran on a clean clone of commit 1e4db2f, beside the lock
folder, with an empty build folder, in a session and process group of its
own, and took 77 min 14 s, with CI runs on other clones beside it. It built
the layout, whose routed DEF is R48's byte for byte (``c1b9caa1...``), ran
the whole sign-off run with its eight planted faults, the hand-off views,
power at the fast and slow corners and every own check, with the checks of
the RTL beside the layout, and ended with ``make signoff: every step
passed``::

    PASS  faults       8 of 8 items passed, 385 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 16 files, SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels, tree clean
    make signoff: every step passed

The release bars (``make signoff-release``, ``signoff run --release``) ran
in the same clone on the same layout, started once the hand-off views were
made, in 36 min 8 s: SIGNOFF PASS, 31 checks, lock 3 of 3, goals 4 of 4,
faults 8 of 8, record 21 of 21.

The figures are R48's: setup +0.365 ns at the slow corner and hold +0.111 ns
at the fast corner, 32.958 mW on the workload (40.763 and 26.966 mW at the
fast and slow corners), drop 0.265%, clock 2.494 / 0.285 / 0.241 ns on
sign-off's parasitics, trunk 93.6%, spares 2.02%, coverage 99.4% and 99.0%,
mutants 26 of 30 and 18 of 20.

The checks of the layout that passed: the clock at every corner and mode on
sign-off's parasitics, trunk, current density, outline (the 52% start a
listed miss at 65.45%), TopMetal2, spares, the scan shift through all eight
chains, the four-state run of the routed netlist, the pins of the layout and
abstract in release 3.0's order, the Liberty views read back at three
corners, the routed netlist against the RTL, the clock report, the
correlation table and the revision trial, each with its self-test. The
checks of the RTL all passed: the hand-off and store-read proofs, the words
and outputs against release 3.0 (``BUSY`` after a core reset aside) and
against release 1.3, the listed miss of the bench, the four-state runs, the
checks of pass 2 over the twelve runs and their planted mutants, the
late-metadata bench, the core reset test and its self-test on 94d732c's RTL,
the survivor proofs (47 tasks as they must, 1,314 s) with their self-test,
the survivor watch and the gate watch with its mutants.

CI (``.ci/run`` with an empty home) passed on clean clones of 1e4db2f (19
min 27 s) and of 82b3ac5 (19 min 13 s), both beside this run, and of a67b501
(16 min 31 s, alone). The changes after 1e4db2f touch documents and the core
reset test's messages alone.

Not run: the kit's extra DRC rules, which are no step of ``make signoff``.
