R27: release 2.0's power, measure by measure, and its whole sign-off run
========================================================================

Release 2.0 carries the first nine measures of R25's plan in one RTL change
(``lp/rtl.patch``, commit 72b180e): 95 load gates on the words of pass 1,
the transpose buffer, pass 2, deringing, the sequencer, the APB sets and
the memory read-data captures. The window, filter-pipeline and write-port
measures were left out, since R25 gave them 3.1 mW together and the nine
already passed the goal on the first power run. The layout is R26's flow
with three rounds after it, below. The figures are from the whole sign-off
run on commit 304bade's layout (routed DEF 85687419...), ``build/signoff/lp_full``.

Power
-----

Sign-off's power group reads 30.72 mW on the workload at the typical
corner, against 57.86 mW for release 1.3 and the goal of 46.3 mW
(46.9% less). ``make lp-measure-savings`` sets the clock power of each
measure's registers in release 1.3's run (their clock pins and their share
of the tree, as R25 took it) against the same registers in release 2.0's
run (their gates, the trees below the gates and the clock pins):

=============================== ===== ====== ====== ====== ======== ====== ======
measure                         gates before after  saved  estimate open   open
                                      (mW)   (mW)   (mW)   (R25)    before after
=============================== ===== ====== ====== ====== ======== ====== ======
pass 2 block and result words   16    5.652  0.472  5.180  5.316    0.958  0.058
transpose columns               16    5.014  0.312  4.702  4.687    0.882  0.039
pass 1 saved rows               16    4.688  0.219  4.469  4.480    0.792  0.019
pass 2 context and upper words  10    3.528  0.168  3.360  3.413    0.958  0.034
deringing queue and rows        10    4.153  1.957  2.196  3.273    0.882  0.355
memory read-data captures       7     3.453  0.557  2.896  3.136    1.000  0.162
sequencer entries               2     2.451  0.004  2.447  2.435    1.000  0.000
pass 1 edge words               16    2.339  0.116  2.223  2.171    0.792  0.019
APB pending and committed sets  2     1.647  0.003  1.644  1.630    1.000  0.001
all nine                        95                  29.117 30.541
=============================== ===== ====== ====== ====== ======== ====== ======

Open is the share of ``clk`` cycles in which the registers' clock ticks,
weighted by flops. The measures save 29.12 mW together, against R25's
estimate of 30.54 mW for the same nine. The block as a whole saves 27.15
mW. The difference lies outside the gated trees, in the feed and balance
buffers that the gates brought, which run every cycle. The estimate held within a few
percent for the row and block stores, whose loads are rare. It was too high
for the deringing queue and rows, which load at every pop and step of the
row window (36% of cycles, where R25 assumed 17%), and for the read
captures, which load after every read (33% in the input buffers).

By class the block now draws:

======================= =========== ===========
class                   release 1.3 release 2.0
======================= =========== ===========
clock tree              16.476      8.897
clock gates             0.020       0.224
register clock pins     29.242      9.927
register data           1.574       1.326
logic                   4.566       4.356
SRAM                    5.986       5.986
all                     57.864      30.717
======================= =========== ===========

Figures are in mW, from ``make power-breakdown`` on each release's whole
run. Sign-off's own split gives the clock network 9.12 mW against 16.50 mW
and the registers 11.25 mW against 30.82 mW.

The clock network itself grows: 3,099 clock buffers against 1,901 in
release 1.0, whose tree releases 1.1 to 1.3 keep, 303 of them balance
buffers, and 295.9 mm of clock wire against 200.5 mm (R26). The feed buffers and the trunk toward the 100 gates
run every cycle. What the gates save below them is far more.

Rounds after R26
----------------

The first whole sign-off run of R26's layout failed three checks:

=========== ========================================= ===================================
check       finding                                   fix (commit 916e17b, 304bade)
=========== ========================================= ===================================
placement   five APB registers in two exclusive       the APB fence of release 1.0 starts
            regions (``u_apb`` and the capture fence  at the west macros' halo, where
            of input buffer 0)                        their capture fences lie too; from
                                                      release 2.0 it keeps one capture
                                                      band clear at each end
drc         132 markers of NW.b (NWell notch under    the placement blockages under the
            0.62 um) along the north edge             released port wires also kept the
                                                      fill out, leaving two-site gaps;
                                                      they now go before the fill
electrical  one net at 1.036 ns of slew at the slow   a scripted ECO stage after the
            corner (limit 1 ns), an ``inv_1`` 630 um  route (``flow/route_eco.tcl``)
            from its load                             repairs nets within 30% of a limit
                                                      on the layout's own extraction
=========== ========================================= ===================================

Release 1.0 hit neither of the first two. Its APB registers keep clear of
the overlap, and it has no blockages under port wires. The slew is a matter
of extraction: the flow's nominal extraction put the net near 0.83 ns, and
sign-off times the slow corner at 1.12 times the nominal RC. With a margin
of 15% the ECO stage left it alone, with 30% it resized six drivers and
routed twelve nets again, with no router marker, and the flow's slack did
not move (setup +0.326 ns, hold +0.050 ns at the flow's own corners).

Sign-off
--------

``signoff run signoff/oconee_dbf_lp.toml --record`` ended with::

    SIGNOFF PASS oconee_dbf_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv``. Against release 1.3's
whole run (R22):

=============================== ============= =============
figure                          release 1.3   release 2.0
=============================== ============= =============
power on the workload (typ)     57.86 mW      30.72 mW
``bench_mb_cycles``             152.26        152.26
setup slack, worst              +0.335 ns     +0.342 ns
hold slack, worst (fast)        +0.108 ns     +0.058 ns
clock latency (slow)            2.188 ns      2.522 ns
clock skew                      0.127 ns      0.239 ns
port skew                       0.059 ns      0.118 ns
static drop (typ)               0.080%        0.052%
placed cells                    65,383        67,263
registers                       8,592         8,592
cell area                       1,061,649 um2 1,091,964 um2
wire length                     4.27 m        4.40 m
mutants, all / control          28 / 19 of    26 / 18 of
                                30 / 20       30 / 20
coverage, lines / branches      99.4 / 99.2%  99.4 / 99.2%
=============================== ============= =============

Setup slack is release 1.3's. Hold spends 50 ps of its margin, since the
gated trees end later than the free ones and the balance buffers leave
more spread. Clock latency and skew grow with the gates and stay within the
specification's 2.7 ns and 0.6 ns. The hand-off LEF equals release 1.0's
byte for byte (the hand-off copy against release 1.0's), and the DRC and
LVS decks pass. On the final layout the project's own checks were run
again: the routed netlist is proved equal to the copy's RTL in both steps
(``make lp-equivalence``, EQUIVALENT, and NOT-EQUIVALENT on the self-test's
changed gate), the scan shift passes through all eight chains (1,175 or
1,176 flops in chains 0 to 6 and 363 in chain 7, 8,592 in all, with its
self-test), and the clock, trunk, outline, TopMetal2 and spare checks pass
(``make lp-own``): clock insertion 2.613 ns, skew 0.240 ns and slew 0.318
ns at the slow corner, 93.6% of the trunk on Metal4 and Metal5, and a
spare cluster within 135.4 um of every logic cell (2.01% of the area).
The word comparison, the RTL proofs, the gate watch and the survivor
proofs ran on the same RTL before the layout rounds (7a7c5a5).

At the other corners (``make lp-power-corners``, power and drop alone on
the same layout) the block draws 38.00 mW at the fast corner and 25.11 mW
at the slow one. The static drop stays at 0.05% of VDD at every corner, and
the worst current density at the fast corner is 14.0% of the derated limit
(80% of the technology LEF's), on a Metal1 rail (``make check-em`` on the
fast run's currents).

Release bars
------------

``signoff run signoff/oconee_dbf_lp.toml --release`` on the same layout, in
the working tree (``build/signoff/lp_release``), ended with::

    SIGNOFF PASS oconee_dbf_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found all 20 figures as recorded. The configuration lists
no ``[[fault]]``, so that check had nothing to judge.

Layout pictures
---------------

``doc/images/lp_routed.png`` is the routed layout of release 2.0 (``make
lp-picture``) and ``doc/images/lp_clock.png`` its clock network alone
(``make lp-clock-picture``): the macros, the 100 gates, the tree buffers
and the wires of every clock net, with the supplies, Metal1 and Metal5
hidden. The two dense knots lie over pass 1 (x about 1,250 to 1,650 um)
and pass 2 (2,500 to 2,950 um), which hold most of the gated registers.

CI
--

``.ci/run`` passed on a clean clone of commit 2371afe, without the lock
folder beside it, in 25 minutes 3 seconds. It now adds release 2.0's
sign-off function group (lock, design, bench, coverage and mutants on the
copy) and the word comparison with release 1.3, with its self-test, and so
runs past the 20 minutes that it aims at.

Not run or left
---------------

The window, filter-pipeline and write-port measures of R25 were not built.
The netlist four-state run of the earlier releases was not repeated on
release 2.0 (the RTL four-state run passes). Seed 3 of the mutant draws
reaches 24 of 30, under the bar of 26; the default draw, which binds,
passes.
