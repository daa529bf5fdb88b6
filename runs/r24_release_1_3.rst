R24: release 1.3, make signoff from a clean clone
=================================================

Release 1.3 is commit 9776b7b. ``make signoff`` ran from start to end on a
clean clone of it, whose build folder began empty. The
clone sat beside the lock folder, so sign-off's lock check compared it.
The run was started with a session and process group of its own
(``setsid``), and nothing stopped it. Later commits add documents and run
records only.

Two earlier clean-clone runs failed, and each failure was fixed:

============== ============================================ ==============================
commit         where it stopped                             fix
============== ============================================ ==============================
8b6e013        after 7 minutes, at ECO 3's connection       the stage waits for the copy
               stage, which ran before the copy of release  (an order-only prerequisite),
               1.3 existed and so found no technology       f84d88c
               set-up
f84d88c        releases 1.0, 1.1 and 1.2 passed (SIGNOFF    every ECO's sign-off run waits
               PASS, 31, 32 and 32 checks, with views and   for the ECO's synthesis, and
               own checks); release 1.3 failed gatesim,     ECO 3's connection stage
               size, equiv and record, since no target on   follows the comparison,
               the way to its layout had synthesized its    9776b7b
               copy (``files.synth`` missing). We stopped
               the run during 1.3's own checks.
============== ============================================ ==============================

In the working tree, where every copy existed, neither fault showed. The
same round of own checks there found two more faults, fixed in f84d88c: the
scan bench took every spare flop to be outside the chains, and the word
comparison, called inside ECO 3's make, rebuilt release 1.2's copy with ECO
3's patch list, since release 1.2's make variables took the current ECO's
values. Each release's copy now takes its own patch list and paths.

The run
-------

==================== ============================================================
step                 result
==================== ============================================================
layouts              1.0, 1.1, 1.2 and 1.3 built from the RTL; routed DEF digests
                     ``bc73dcc8...``, ``fa3cf9c2...`` and ``10c45113...`` (those
                     of R14, R16 and R21) and ``728859f5...``, the working
                     tree's
release 1.0          SIGNOFF PASS, 31 checks; 15 views; own checks
release 1.1          SIGNOFF PASS, 32 checks; 15 views; own checks
release 1.2          SIGNOFF PASS, 32 checks; 16 views; own checks; the metal
                     trial and its self-test
release 1.3          SIGNOFF PASS, 32 checks; 16 views with ``spares.rpt``;
                     reference arrivals; own checks, the spare check with used
                     spares, the mask comparison, the word comparison, the
                     survivor proofs and the gate watch included
==================== ============================================================

The whole run took 2 hours 30 minutes (8,972 s), of which the survivor
proofs took 23 minutes, beside a CI run for its first quarter hour. The
log's last lines, from the end of the survivor proofs on::

    survivor proofs: every task together took 1387 s
    gate watch: survivor_status_reset_stage2 fails: BENCH FAIL: core reset after pclk edge 2 of a drop: DROPPED reads 1, expected 0 (case resets, at 472834000 ps)
    make signoff: every step passed
    make signoff exit 0 after 8972 s, end 2026-12-26T13:52:17Z

Release bars
------------

``signoff run signoff/oconee_dbf_eco3.toml --release`` passed in the working
tree on commit 4081ce0, whose layout is the clone's (routed DEF
``728859f5...``): SIGNOFF PASS, 32 checks, lock included, faults 4 of 4 and
record 20 of 20. The release bars of 1.0 to 1.2 were not run again; their
layouts are those of R14, R16 and R21 byte for byte.

CI
--

``.ci/run`` passed on a clean clone of 4081ce0 in 14 minutes 53 seconds,
with an empty home folder, and on 4d1054e, after the last change to the
make files, in 16 minutes 16 seconds while the clean-clone ``make signoff``
ran beside it. It adds release 1.3's model check, its lock,
design, bench, coverage and mutant checks and the word comparison with its
self-test, and stays under the 20 minutes it aims at.
