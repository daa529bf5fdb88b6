R29: release 2.0, make signoff from a clean clone with all five releases
========================================================================

``make signoff`` ran from start to end on a clean clone of commit 685699c,
whose build folder began empty. The clone sat beside the
lock folder, so sign-off's lock check compared it (3 of 3 items in release
2.0's run). The run was started with a session and process group of its own
(``setsid``), and nothing stopped it. It rebuilt the five layouts from the
RTL, ran the whole sign-off run of each, wrote every release's hand-off
views and ran every own check. The layout of release 2.0 is that of commit
304bade (R27); the commits between change make files, documents and run
records only.

Commit 685699c changed how ``make signoff`` runs, not what it runs: release
2.0's checks of its RTL (word comparison, RTL equivalence with release 1.3,
four-state RTL run, survivor proofs and survivor watch, gate watch and its
mutants), which read only the source copies of releases 1.3 and 2.0, start
at the beginning beside the layouts, with their simulations on CPUs 8 to
14, and their log is shown before the verdict. The sign-off runs stay one at
a time. Stamps are now written through a temporary file of each make, so
that the two makes can check one stamp at once, and a survivor proof task of
release 2.0 gets three hours instead of one.

The run
-------

==================== ============================================================
step                 result
==================== ============================================================
layouts              1.0 to 1.3 and 2.0 built from the RTL in 18 minutes; routed
                     DEF digests ``bc73dcc8...``, ``fa3cf9c2...``,
                     ``10c45113...``, ``728859f5...`` (those of R14, R16, R21
                     and R24) and ``85687419...`` (R27's)
release 1.0          SIGNOFF PASS, 31 checks; 15 views; own checks
release 1.1          SIGNOFF PASS, 32 checks; 15 views; own checks
release 1.2          SIGNOFF PASS, 32 checks; 16 views; own checks; the metal
                     trial and its self-test
release 1.3          SIGNOFF PASS, 32 checks; 16 views with ``spares.rpt``;
                     reference arrivals; own checks, the survivor proofs and the
                     gate watch included
release 2.0          SIGNOFF PASS, 30 checks (lock 3 of 3, goals 4 of 4, record
                     20 of 20; frozen, rebuilt, levels and faults not
                     applicable); 16 views with ``spares.rpt``; power at the
                     fast and slow corners; own checks on the layout
release 2.0's RTL    every check passed, in 79 minutes beside the layouts and
checks               the sign-off runs of 1.0 and 1.1
==================== ============================================================

Release 2.0's figures are R27's to the digit: ``power_mw`` 30.717 (clock
network 9.12, registers 11.25), ``bench_mb_cycles`` 152.26, setup slack
+0.342 ns, hold slack +0.058 ns, static drop 0.052%; 38.005 mW and 0.053%
at the fast corner, 25.109 mW and 0.051% at the slow one. The own checks
gave the clock insertion at the slow corner as 2.613 ns, skew 0.240 ns and
slew 0.318 ns, trunk 93.6% on Metal4 and Metal5 at double width, the
interface (outline, 303 pins, 8 macros, grid, 301 port cells and wires)
equal to release 1.0's, the abstract equal to release 1.0's, the routed
netlist equal to the RTL in both proofs, current density at most 13.3% of
the derated limit (Metal1 of VSS, typical run's currents), and the revision
trial as R28's (0 cells changed; Metal1-3 and Via1-2 changed).

Release 2.0's RTL checks: the words of all 12 runs equal release 1.3's (the
self-test fails in 12 of 12); release 2.0's RTL equal to release 1.3's
(8,592 registers paired, three proofs in 65 s; both self-tests fail); the
four-state RTL run passes and its self-test fails; the 43 survivor-proof
tasks end as they must in 4,430 s (the metadata task ``meta read_up_left``
3,292 s); the gate watch passes in all 12 runs and catches 190 of 190 stuck
enables and both patch faults.

The whole run took 4 hours 19 minutes (15,564 s), with a CI run beside it
for 24 minutes during release 2.0's whole run. Release 1.3's survivor proofs
took 3,893 s, against 1,387 s in R24: their metadata task
``read_up_left`` took 3,157 s on the same model (the same AIGER file, byte
for byte) that took 742 s in R24, within 443 s of its one-hour limit. Its
limit is three hours since commit 5449774. The log's last lines::

    gate watch mutants: 190 of 190 caught, each with its own gate's message (95 of those held at 0 also missed a load)
    gate watch mutants: load_gate_slot_or_load fails: LOAD GATE WATCH FAIL: oconee_dbf_tb.dut.u_apb.u_pending_gate ticked at its edge 13 with its gate closed (slot & load 0, reset 0, test 0) (at
    gate watch mutants: load_gate_no_reset fails: LOAD GATE WATCH FAIL: oconee_dbf_tb.dut.u_apb.u_pending_gate stopped at its edge 1 with its gate open (slot & load 0, reset 1, test 0) (at 9
    gate watch mutants: the totals fail with u_apb.u_commit_gate never closed
    make signoff: every step passed
    make signoff exit 0 after 15564 s, end 2026-12-27T00:14:10Z

After the run
-------------

Two additions to release 2.0's checks came after commit 685699c, while the
run went on, and ran on release 2.0's layout outside it:

- Six planted faults in ``signoff/oconee_dbf_lp.toml`` (commit 1dc64ff):
  release 1.3's four (chroma bits ignored, ID write without an error,
  ``STATUS.ERR`` not sticky) in release 2.0's copy, and every load gate
  closed in reset or opened by slot or load. ``signoff run --only faults``
  in the working tree: PASS, 6 of 6 items, 331 s.
- The four-state run of the routed netlist, ``make lp-xprop-netlist`` and
  its self-test (commit 3784ff9), in the working tree on the final netlist
  of 304bade, which equals the clone's byte for byte: XPROP PASS (842 core
  samples, 395 APB samples, 0 unknown outputs), and the copy with
  ``fbw_valid`` never reset fails at 150.944 ns.

Release bars
------------

``signoff run signoff/oconee_dbf_lp.toml --release`` ran in the clone after
the run, brought forward to commit 5449774 (the six faults included), on the
layout that the run built: SIGNOFF PASS, 31 checks (lock 3 of 3, goals 4 of
4, faults 6 of 6, record 20 of 20; frozen, rebuilt and levels not
applicable), with the figures of the whole run above. Its check lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  crossings    7 of 7 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  bench        16 of 16 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   19 of 19 items passed, 302 s
    PASS  slack        39 of 39 items passed, 308 s
    PASS  corners      12 of 12 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  macros       15 of 15 items passed, 674 s
    PASS  exceptions   3 of 3 items passed, 723 s
    PASS  clocks       16 of 16 items passed, 723 s
    PASS  constrained  19 of 19 items passed, 723 s
    PASS  sdc          23 of 23 items passed, 766 s
    PASS  routing      6 of 6 items passed, 1063 s
    PASS  power        4 of 4 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1321 s
    PASS  rtl          7 of 7 items passed, 1344 s
    PASS  ir           2 of 2 items passed, 1369 s
    PASS  lvs          12 of 12 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 1640 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 319 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oconee_dbf_lp: 31 passed; not applicable: frozen, rebuilt, levels

CI
--

``.ci/run`` passed on a clean clone of d712533 in 23 minutes 58 seconds,
with an empty home folder and a minimal environment (``env -i`` with the
system's ``PATH``), while the clean-clone ``make signoff`` ran release 2.0's
whole run beside it. It is still past the 20 minutes that it aims at.
