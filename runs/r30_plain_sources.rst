R30: the head's sources as plain files, and rebuilds of releases from their commits
===================================================================================

Until this run, release 2.0 existed only as a build: release 1.0's ``rtl/``
with the patches of releases 1.1 to 1.3 and release 2.0's RTL patch applied
to a copy under ``build/lp/src``, and release 1.0's flow with release 2.0's
settings sourced on top. The head now holds release 2.0 itself.

What moved
----------

============================== ===================================================
part                           at the head
============================== ===================================================
RTL                            ``rtl/``, 19 files, one module each, equal to the
                               patched copy of commit df11333 file for file
model, four-state bench        ``model/``, ``tests/xprop/xprop_tb.sv``, release 2.0's
``design.json``                release 2.0's file list and bench runs; the bench
                               named is the one that make builds
flow settings                  ``flow/settings.tcl`` holds release 2.0's settings
                               (placement density 0.55, repair margin 30%, the
                               gated tree, the routed-layout repair); the extra
                               settings file and its hook are gone
release 1.0's interface        pins, port cells and port wires taken by
                               ``flow/frozen_interface.py`` from release 1.0's
                               layout, which make rebuilds from commit cbb9bb7
testbench                      ``tb/`` stays release 1.0's locked bench; make
                               builds ``build/bench`` from it with the ``tb/``
                               part of each release's locked test patch, in
                               order, and the cases of ``tests/cases`` and
                               ``eco/cases``
sign-off configuration         ``signoff/oconee_dbf_lp.toml`` at the head's paths;
                               the planted faults patch ``rtl/``
checks against release 1.3     release 1.3's copy is made by the make of its own
                               commit (``make lp-reference-src``)
============================== ===================================================

The patches that the head no longer applies (the RTL and four-state bench
patches of releases 1.1 to 2.0), the make files of the three ECOs and of
release 2.0's copy, and the configurations of releases 1.0 to 1.3 were
removed from the head; they stay in the releases' commits. The locked files
stay where the lock check wants them.

The patched testbench that ``build/bench`` holds equals the copy's of
commit df11333 file for file (``tb/`` and every case), and the twelve runs
pass there (``make bench``: 12 passed, 0 failed).

Release 2.0's layout from the plain files
-----------------------------------------

``make layout`` at the head, with an empty build folder but for the
rebuilds below, synthesized the RTL, rebuilt release 1.0's layout from its
commit for the interface (3.5 minutes), and ran the flow to GDS, in about
ten minutes in all.

================================= ===================================== ==========
file                              SHA-256                               equal to
================================= ===================================== ==========
synthesized netlist               ``8700325b018478517c83...``           commit
                                                                        df11333's
routed DEF                        ``856874197ee7b7e5205915e41738beb7``  release
                                  ``5353cdff810e40a6b30f96f5cf648ecd``  2.0's
GDS                               differs                               see below
================================= ===================================== ==========

The routed DEF is release 2.0's byte for byte, so no netlist proof was
needed. The two GDS files have the same size and the same 9,383,912
records; they differ in 332 records only, the library's and the 331
structures' BGNLIB and BGNSTR records, which carry the time of the merge.

Rebuilds from the releases' commits
-----------------------------------

``make release-rebuild RELEASE=V`` unpacks the release's commit with git
archive under ``build/releases/V/src``, runs that tree's make for the
release's layout, and compares the routed DEF's digest with
``releases/releases.tsv``. It was run on 2.0 and 1.3 side by side.

======= ======== ================================ ======================== ========
release commit   targets                          routed DEF               time
======= ======== ================================ ======================== ========
2.0     df11333  ``lp-gds`` (with 1.0's layout)   ``85687419...``, equal   9 min
1.3     9776b7b  ``gds eco-gds eco2-gds           ``728859f5...``, equal   11 min
                 eco3-gds``
1.0     cbb9bb7  ``gds`` (for the head's          ``bc73dcc8...``, equal   3.5 min
                 interface)
======= ======== ================================ ======================== ========

The rebuild of 1.3 passes through 1.1 and 1.2, whose routed DEFs there
begin ``fa3cf9c2`` and ``10c45113`` as in R16 and R21. The table now holds
the whole digests of these rebuilds. ``make release-digest-selftest`` gives
the check the same DEF with every digit of the table's digest changed, and
the check refuses it (on 1.0 and on 1.3). The first call of the 1.3 rebuild
stopped at once, because release 1.3's tree builds its ECO layouts only
after release 1.0's in one make; the table names the targets in that order
since.

What make signoff runs
----------------------

``make signoff`` at the head signs off the head design alone: its layout,
the whole sign-off run of ``signoff/oconee_dbf_lp.toml``, the hand-off
views, power at the fast and slow corners, and every own check of release
2.0 (the checks of the layout, of the RTL against release 1.3, the gate
watch and its mutants, the survivor proofs, and the proof of the hand-off
between the passes at 4 and 8 lanes, which now runs on the head's RTL with
its load gates). An earlier release is signed off by the make of its own
commit in its rebuilt tree, as at its release. This keeps the head's run to
one layout, where R29 built and signed off five.

CI
--

``make ci`` now runs release 2.0's function group (lock 3 of 3, design 14
of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2), the flow through
detailed placement with the floorplan check and the flow's self-tests, the
equivalence proof of the placed netlist and its self-test, the four-state
run and its self-test, the bench with metadata behind the pixels and its
self-test, the word comparison with release 1.3 and its self-test, the
early sign-off run, and the digest check of release 1.0's rebuild with its
self-test. ``.ci/run`` on a clean clone of commit 047896d beside the lock
folder, in a minimal environment with an empty HOME, passed in 12 min 31 s
(R29: 23 min 58 s), within the 20-minute aim. The function group took about
eight minutes of it.
