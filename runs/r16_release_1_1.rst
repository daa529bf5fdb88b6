R16: release 1.1
================

Release 1.1 is commit 9ff8d99. In a fresh clone of it, with an empty build
folder and an empty HOME, we ran ``make signoff``, and in a second fresh
clone ``make signoff-release``. The first rebuilt release 1.0 from its
sources, built the ECO of release 1.1 on its routed database, ran the whole
sign-off of each, wrote the views of both releases and ran every own check on
both layouts (47 minutes). The second rebuilt both layouts and
ran the release bars of both (38 minutes; both clones ran side by side).

The first ended with::

    SIGNOFF PASS oconee_dbf: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 15 files, SIGNOFF PASS oconee_dbf: 31 passed; not
    applicable: frozen, rebuilt, levels, tree clean
    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS oconee_dbf_eco1: 32 passed; not applicable: rebuilt, levels
    handoff_manifest: 15 files, SIGNOFF PASS oconee_dbf_eco1: 32 passed; not
    applicable: rebuilt, levels, tree clean
    make signoff: every step passed

and the second with::

    SIGNOFF PASS oconee_dbf: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS oconee_dbf_eco1: 32 passed; not applicable: rebuilt, levels


Both clones built the same layouts: release 1.0's routed DEF has R14's
digest (``bc73dcc8...``), and release 1.1's has ``fa3cf9c2...``, the digest of
the layout of R15.

=============================== ============= =============
figure                          release 1.0   release 1.1
=============================== ============= =============
setup WNS (func, slow)          +0.333 ns     +0.335 ns
hold WNS (fast)                 +0.107 ns     +0.108 ns
power on the workload, typical  58.706 mW     58.804 mW
static drop                     0.081%        0.081%
die area (goal)                 4,138,261.7   4,138,261.7
``mb_lane_cycles`` (goal)       609.04        609.04
cells after synthesis           50,641        50,674
cells placed                    62,896        63,419
cell area                       1,033,529 um2 1,038,439 um2
cells moved, added, removed     n/a           0, 557, 34
cells resized, nets rerouted    n/a           0, 1,072
mutants, whole run              28/30, 19/20  28/30, 19/20
mutants, release bars           28/30, 18/20  28/30, 18/20
faults                          3 of 3        2 of 2
coverage, lines / branches      99.4 / 98.9%  99.4 / 98.9%
DRC, LVS                        0, 12 of 12   0, 12 of 12
=============================== ============= =============

The own checks of release 1.1 passed on its layout: clock slew
0.178 ns, ``clk`` insertion 2.219 ns and skew 0.174 ns at the slow corner
(2.215 and 0.175 for release 1.0), trunk 96.5%, current density 19.4% of the
limit at worst (VDD Metal1), the outline and the core of release 1.0, no
TopMetal2, the scan shift through all eight chains (8,591 flops), no unknown
output after reset, the abstract equal to 1.0's, both proofs of the
equivalence tool, the patched model's tests and cases, the hand-off proof at
4 and 8 lanes, and each check's refusal of its broken input.

``make handoff`` and ``make eco-handoff`` wrote 15 views and a manifest for
each release, from its own whole run, with the commit and a clean tree. The
abstract of release 1.1 equals release 1.0's byte for byte, and so do both
SDC files. In the clone::

    $ diff build/handoff/oconee_dbf.lef build/handoff_eco1/oconee_dbf.lef; echo $?
    0
    $ sha256sum build/handoff/oconee_dbf.lef build/handoff_eco1/oconee_dbf.lef
    4220975cf6c93646fe2c28b5a632a3e17e77570592243214f6c9b843d3349055  build/handoff/oconee_dbf.lef
    4220975cf6c93646fe2c28b5a632a3e17e77570592243214f6c9b843d3349055  build/handoff_eco1/oconee_dbf.lef

The same LEF came out of R14's release clone. The Liberty views keep every
pin and arc, with the ECO's values.

Worst-current corner
--------------------

``signoff/oconee_dbf_eco1_power_fast.toml`` (``--only power,ir``) ran on the
ECO's layout in the working tree, on a DEF with the digest above: 72.28 mW
on the workload at the fast corner (72.17 mW for release 1.0 in R12), drop
0.083% (1.09 mV) on VDD, and ``make check-em`` on its currents gave 21.9% of
the derated limit at worst, on VDD Metal1, as in R12.

Review draws of mutants
-----------------------

Sign-off draws its mutants from a fixed seed, and ``--seed N`` gives another
draw for a review. We ran four more draws on the ECO's configuration
(``--only mutants --seed N``, 2.5 to 3.5 minutes each), to look for mutants
in the new logic:

==== ============= ============ ==========================================
seed all (bar 85%) control      in the new logic
==== ============= ============ ==========================================
2    90.0%         100.0%       none drawn
3    86.7%         100.0%       none drawn
4    80.0% (fail)  85.0%        none drawn
5    86.7%         90.0%        one on the new line of ``m_hedge.en_cb``
                                (``chroma_edge_ok`` stuck at 0), caught
==== ============= ============ ==========================================

Seed 4 misses the bar with 24 of 30. Its six survivors all lie in logic of
release 1.0 (lost resets of ``u_seq.entry_q``, ``cur_visible`` and a status
synchroniser's second stage, a clock gate's test enable stuck at 1,
``write_held[0]`` stuck at 1, ``~d_slot_q.last`` inverted in
``d_finished``), and the same draw on release 1.0's configuration gives the
same 24 of 30. No test was added for them in this run. The bars bind the
default draw, which gives 28 of 30 on both releases.

Left open
---------

The list of R14 stands for both releases, and R15 adds the ECO's own: the
mutant draw holds no mutant of the new logic, which two faults of the ECO's
configuration cover instead, and the ECO's layout needs release 1.0's beside
it. The review draw of seed 4 above fails the mutant bar on both releases.
