Oconee-DBF release history
==========================

Oconee-DBF has had seven releases. The first six share one outline, one set
of pins and one LEF abstract. Release 1.0 is the first full layout, releases
1.1 to 1.3 are ECOs on the routed database of the release before, release
2.0 is a new full-mask layout of release 1.3's function with fine-grain
clock gating, release 3.0 is a new full-mask layout of release 2.0's
function at 120 MHz, and release 4.0 is release 3.0's function on an
outline 20% smaller, with the same edges and pin order.
Each release's section ends with what it changed for the chip, which the
integration notes described until release 4.0 took a smaller outline.
Releases 1.0 to 1.3 are signed off at their targets and pass their release
bars (R14, R16, R21, R24). ``make signoff`` from a clean clone of commit
685699c rebuilt all five layouts byte for byte and gave SIGNOFF PASS on
each, with every view and own check, in 4 hours 19 minutes (R29). Release
2.0 passes its release bars there too (R29).

Each release is rebuilt from its own commit with ``make release-rebuild
RELEASE=V``, which unpacks the commit into ``build/releases/V/src``, runs
that tree's make and compares the routed DEF with the digest in
``releases/releases.tsv``. The make targets and build paths named below are
those of the release's own tree, and ``make -C build/releases/V/src
signoff`` signs the release off there as at its release.

Release 1.0
-----------

Release 1.0 is commit cbb9bb7 (run R14). Its RTL, testbench, model,
constraints and flow scripts are frozen. ``make signoff`` at that commit
builds its routed database, and ``make release-rebuild RELEASE=1.0`` does
the same from the head.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit f46000b, and the outline with it (core 3772.80 x
1077.30 um, die 3788.16 x 1092.42 um, 4,138,261.7 um2), which the
specification's limits now bound. Layout figures are from the routed design
that ``make signoff`` built at commit cbb9bb7 (release 1.0, run R14),
which is the layout of R11 and R12, and from the runs named.

=================================== ==================== ==================== ==========
target                              limit                measured             run
=================================== ==================== ==================== ==========
sustained throughput,               at most 1,024        609 (152.26 cycles   R14
``mb_cycles * LANES``                                    a MB, 4 lanes)
pass hand-off                       at most 5 cycles     1 cycle; proved at   formal
                                                         4 and 8 lanes        proof
cells (planned 31,000; limit)       62,000               50,641 after         R14
                                                         synthesis
die area                            4,138,262 um2        4,138,261.7 um2      R14
placed setup slack on ``clk``       -0.47 ns or better   +0.425 ns            R04
setup slack, both modes, 3 corners  0 ns                 +0.333 ns (slow)     R14
hold slack, both modes, 3 corners   0 ns                 +0.107 ns (fast)     R14
starting utilization                52%                  52.0% (54.8% final)  R14, own
outline                             3.5:1                3.502:1 (core)       R14, own
clock insertion delay               2.7 ns               2.215 ns             R14, own
clock skew, SRAM clock pins in      0.6 ns               0.175 ns             R14, own
clock slew, every tree pin          0.5 ns               0.178 ns             R14, own
trunk wire on Metal4/5 double width 90%                  96.5%                R14, own
grid current density, worst current 80% of LEF limits    21.9% of it, VDD     R12, own
(fast corner)                                            Metal1
grid current density, typical       80% of LEF limits    19.4% of it          R14, own
static IR drop, typical / fast      2% a rail            0.081% / 0.083%      R14, R12
router violations, antennas         0                    0, 0                 R14
DRC, LVS (kit decks)                no marker            0, 12 of 12 passed   R14
mutants, all / control              26 of 30 / 14 of 20  28 / 19 (28 / 18     R14, R13
                                                         at the release
                                                         bars); the 4
                                                         survivors answered
                                                         in R13
coverage, lines / branches          90% / 90%            99.4% / 98.9%        R14
TopMetal2 shapes                    none                 0                    R14, own
release bars                        SIGNOFF PASS         SIGNOFF PASS         R14
=================================== ==================== ==================== ==========

"own" marks a figure of the project's own scripts (``make signoff-own``).
Clock figures are the own script's, which takes the latest derated arrival;
sign-off's clocks check passed on the same layout. Power on the workload is
58.7 mW at the typical corner and 72.2 mW at the fast corner, which draws the
most current (54.7 mA, run R12).

Pictures
~~~~~~~~

.. image:: images/routed.png
   :width: 700
   :alt: routed layout, decoder row of macros at the top, write-port row at the bottom

The picture is the routed design of release 1.0 (``make route-picture``; a
copy of the flow's generated ``build/flow/final/oconee_dbf.png``, with the
supplies, Metal1 and Metal5 hidden). The north row holds the metadata store
and the three top-neighbour stores, the south row the input and deblocked
buffers, and the logic band between them runs west to east in the order of
the data flow. ``doc/images/placed.png`` is the placed design of run R04.
The routed designs of releases 1.1 and 1.2 look the same at this scale.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the full-size RTL of every unit passes the twelve testbench runs
against the reference model, the mutant bars and coverage; the hand-off bound
is proved; the flow runs from synthesis to GDS and the hand-off views; the
whole sign-off run and the release bars pass on the routed design (R14); and
the own checks pass on that layout: clock slew, insertion and skew at every
corner and mode, trunk layers, current density, outline and utilization,
TopMetal2, the scan shift through all eight chains, the four-state
simulation after reset, the checks of pass 2's store writes and clock gate,
and the bench with metadata behind the pixels. ``make handoff`` writes the
views, whose figures are under For the chip below.

Open, and listed where it belongs:

- The kit's extra DRC rules are left out of the whole run and the release
  bars (``[decks] extra_rules = false``, as at a release of a design of over
  10,000 cells). A separate DRC run with them passed on the release layout
  (862 rules, no marker, R14). The density rules were run in neither, and
  the block is delivered without metal fill.
- The IR drop is fed at the block's TopMetal1 straps, so it is optimistic
  until the chip's feed points are known. The current limits are the LEF's
  as the kit gives them, with the specification's 20% held back.
- Sign-off's mutant check at a release counts its own bench alone, and
  lists four survivors there. R13 answers each: the own checks of pass 2
  catch 97 and 11, a bench with metadata behind the pixels catches 106 (an
  extra bench, which a release does not count), and a proof shows that 16
  changes no output. The proof takes 19 to 25 minutes and is not in CI.
- The aging derate is written in the SDC (the constraints' derates) rather
  than in the run-time kit copy, so that sign-off reads it. The timing views
  carry it by scaling their clock-to-output arcs, which leaves the late arcs
  15 to 19 ps pessimistic (R10).
- The hand-off SDC measures the ``clk`` port budgets from the SRAM clock pin
  that the flow's session chose, 0.076 ns earlier at the slow corner than
  the register that sign-off chose (R10). The views of releases 1.0 and 1.1
  stay so; release 1.2's use sign-off's pins (R17).
- The design is one flat level, so no flat-timing script across a hierarchy
  is needed.

For the chip
~~~~~~~~~~~~

Release 1.0's layout was signed off in R12 and rebuilt with the same
figures at the release commit in R14. Releases 1.1 to 3.0 keep its
outline, pins, grid and abstract, and their sections below give what each
of them changed for the chip. ``make handoff`` writes the views to
``build/handoff``.

The die is 3788.16 x 1092.42 um, and the core is inset 7.68 um from the
west and east edges and 7.56 um from the south and north edges. The views
describe the block in R0 with the decoder side to the north.

====== ======= ===== ======================================== ===================== ==========
side   layer   pins  ports                                    span (um)             pitch (um)
====== ======= ===== ======================================== ===================== ==========
north  Metal2  100   ``pix_*``, ``meta_*``                    x 250.08 to 388.32    0.96
south  Metal2  98    ``fbw_*``                                x 3636.00 to 3729.12  0.96
west   Metal3  103   ``clk``, ``pclk``, ``rst_n``,            y 207.90 to 850.50    0.84 or more
                     ``presetn``, ``apb_*``, ``scan_*``,
                     ``test_mode``
====== ======= ===== ======================================== ===================== ==========

Spans are pin centres from the block's south-west corner (R12 layout).
``clk`` sits at y 546.42 um and ``pclk`` at y 352.38 um.

The grid had Metal1 rails, Metal5 straps 1.8 um wide with a pair every
52.92 um, and TopMetal1 straps 2.2 um wide, which are the supply pins. The
rails met TopMetal1 through via stacks of their own.

====== ====== ========== ===================== ========== ==================
net    straps width (um) first centre, x (um)  pitch (um) extent, y (um)
====== ====== ========== ===================== ========== ==================
VSS    50     2.2        26.58                 75.60      7.3 to 1085.1
VDD    50     2.2        64.38                 75.60      7.3 to 1085.1
====== ====== ========== ===================== ========== ==================

The last ``VDD`` strap is centred at x 3768.78 um. The 100 straps cover
5.7% of the outline, against the 25% minimum of the kit's TM1.c.

At full load the block drew 48.9 mA from ``VDD`` at the typical corner
(58.7 mW), 54.7 mA at the fast corner (72.2 mW) and 43.9 mA at the slow
corner (47.4 mW), with the workload run's activity (R12). Leakage was
0.016 mW at 25 C.

================================ ==========
power at full load (R12)         mW
================================ ==========
clock network                    16.7
registers                        31.2
combinational logic              4.6
SRAM macros                      6.2
total                            58.7
================================ ==========

Sign-off's static drop, with the TopMetal1 straps as ideal supplies, was
0.081% on ``VDD`` (0.971 mV) and 0.068% on ``VSS`` (0.816 mV) at the
typical corner, and 0.083% on ``VDD`` (1.09 mV) at the fast corner (R12).
A strap of 1,078 um is 10.3 ohm end to end at TopMetal1's 0.021 ohm a
square, so with its 1 mA spread evenly it drops 5.0 mV at the far end when
fed at one end only, 1.3 mV in the middle when fed at both ends, and about
0.04 mV when crossed by TopMetal2 every 200 um. The current-density check
(``scripts/check_em.py``) found the worst segment on Metal1, at 19.4% of
the limit on ``VDD`` and 17.6% on ``VSS`` at the typical corner and 21.9%
on ``VDD`` at the fast corner.

``clk`` ran at 9.433 ns (106 MHz). The clock pins were loaded and driven
as follows, from sign-off's extraction of each corner (R12 layout,
``scripts/report_clock_latency.tcl``):

====== ======== ========================= ===============================
pin    y (um)   load (fF),                transition (ns),
                slow / typical / fast     slow / typical / fast
====== ======== ========================= ===============================
clk    546.42   32.6 / 32.2 / 32.1        0.074 / 0.047 / 0.031
pclk   352.38   71.3 / 66.8 / 62.5        0.135 / 0.083 / 0.051
====== ======== ========================= ===============================

The first clock buffer, an ``sg13g2_buf_16``, stood about 140 um in for
``clk`` and 190 um for ``pclk``. The latency from each clock pin to the
register and SRAM clock pins, without derates and with the block's derates
(early 0.95, late 1.092 on cells and 1.05 on nets), was:

======== ====== ========= ========= ========= ======= ========= ========= ===========
corner   clock  mean      earliest  latest    skew    derated   derated   port regs
                (ns)      (ns)      (ns)      (ns)    earliest  latest    off mean
                                                      (ns)      (ns)      (ns)
======== ====== ========= ========= ========= ======= ========= ========= ===========
slow     clk    2.182     2.029     2.228     0.199   1.928     2.417     0.059
slow     pclk   0.742     0.709     0.749     0.041   0.673     0.813     0.013
typical  clk    1.434     1.330     1.491     0.161   1.264     1.611     0.031
typical  pclk   0.468     0.444     0.475     0.031   0.422     0.515     0.009
fast     clk    1.005     0.910     1.068     0.158   0.865     1.151     0.028
fast     pclk   0.314     0.296     0.323     0.026   0.282     0.349     0.008
======== ====== ========= ========= ========= ======= ========= ========= ===========

The mean is sign-off's (R12), and the earliest ``clk`` sink at the slow
corner was the clock pin of ``u_in_buf0``. The hand-off SDC of releases
1.0 and 1.1 writes the port delays against the SRAM clock pin
``u_in_buf1.u_macro/A_CLK``, 0.076 ns earlier at the slow corner than the
register that sign-off chose (R10). The layout left 1.331 ns of setup at
the slow corner on the write port's outputs (``fbw_addr[6]``) and 0.194 ns
of hold at the fast corner on ``apb_prdata[30]`` (R12).

The scan pins and chain lengths were:

====== ====== ==================== ===================== =========
chain  clock  ``scan_in``, y (um)  ``scan_out``, y (um)  flops
====== ====== ==================== ===================== =========
0      clk    207.90               284.34                1,174
1      clk    321.30               369.18                1,175
2      clk    374.22               430.50                1,175
3      clk    455.70               481.74                1,174
4      clk    533.82               539.70                1,175
5      clk    606.06               623.70                1,175
6      clk    695.10               850.50                1,175
7      pclk   238.98               779.94                358
total                                                    8,581
====== ====== ==================== ===================== =========

A full load took 1,175 shift cycles, 47 us at 25 MHz. The GDS held 133,476
filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells) and
no metal fill. The resets' 80 ns minimum was 9 ``clk`` cycles.

Release 1.1
-----------

Release 1.1 is commit 9ff8d99 (run R16). It adds the chroma disables
``CTRL.C_DBK_OFF`` and ``CTRL.C_DR_OFF``, as a functional ECO on the
routed database of release 1.0 (run R15). Its RTL and test changes are
patches in ``eco/`` that the build applies to a copy, and its layout keeps
every cell, pin, clock tree and the abstract of 1.0.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same limits bind release 1.1 (``signoff/oconee_dbf_eco1.limits.toml``),
with the ECO's own targets as goals of its configuration. Figures are from
the ECO that ``make signoff`` built at commit 9ff8d99 (run R16), which
is the layout of R15.

=================================== ==================== ==================== ==========
target                              limit                measured             run
=================================== ==================== ==================== ==========
start cells moved                   0                    0                    R16
cells added                         1,030 (twice the     557                  R16
                                    comparison's 515)
cells removed                       68 (twice 34)        34                   R16
nets rerouted                       recorded             1,072                R16
abstract (LEF)                      release 1.0's        byte for byte equal  R16, own
frozen: ports, pins, pin order,     unchanged            unchanged, 34        R16
outline, placement, clock tree                           removed cells and 10
                                                         added flops listed
equivalence with the patched RTL    proved               proved (two steps)   R16, own
pass hand-off                       at most 5 cycles     1 cycle; proved at   R16, own
                                                         4 and 8 lanes
sustained throughput,               at most 1,024        609                  R16
``mb_cycles * LANES``
cells                               62,000               50,674 after         R16
                                                         synthesis
die area                            4,138,262 um2        4,138,261.7 um2      R16
setup slack, both modes, 3 corners  0 ns                 +0.335 ns (slow)     R16
hold slack, both modes, 3 corners   0 ns                 +0.108 ns (fast)     R16
clock insertion delay               2.7 ns               2.219 ns             R16, own
clock skew, SRAM clock pins in      0.6 ns               0.174 ns             R16, own
clock slew, every tree pin          0.5 ns               0.178 ns             R16, own
trunk wire on Metal4/5 double width 90%                  96.5%                R16, own
grid current density, typical       80% of LEF limits    19.4% of it          R16, own
grid current density, worst current 80% of LEF limits    21.9% of it, VDD     R16, own
(fast corner)                                            Metal1
static IR drop, typical / fast      2% a rail            0.081% / 0.083%      R16
router violations, antennas         0                    0, 0                 R16
DRC, LVS (kit decks)                no marker            0, 12 of 12 passed   R16
mutants, all / control              26 of 30 / 14 of 20  28 / 19 (28 / 18     R16
                                                         at the release bars)
coverage, lines / branches          90% / 90%            99.4% / 98.9%        R16
scan shift, all eight chains        every flop           8,591 flops          R16, own
TopMetal2 shapes                    none                 0                    R16, own
release bars                        SIGNOFF PASS         SIGNOFF PASS         R16
=================================== ==================== ==================== ==========

Power on the workload is 58.8 mW at the typical corner and 72.3 mW at
the fast corner (R16).

Pictures
~~~~~~~~

.. image:: images/eco1_cells.png
   :width: 700
   :alt: the cells that ECO 1 added, beside the macros

The picture shows only the cells that the ECO of release 1.1 added, with
the macros (``make eco-picture``; a copy of the generated
``build/eco1/src/build/flow/eco_cells/oconee_dbf.png``). Most sit by the
sequencer and the metadata unit at the west end, with the APB flops in their
fence on the west edge, and the buffers of the repair follow the long nets
east to the deringing unit.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the patched RTL passes the twelve runs with the same words as 1.0 and
the six runs of the new bits, in sign-off's bench and its extra bench; the
patched model passes its unit tests and regenerates every case of 1.0 byte
for byte; the ECO is built by scripted stages on the routed database of 1.0
(R15); the whole sign-off run and the release bars pass on it (R16), its
frozen check included; the equivalence tool proves the routed netlist equal
to the patched RTL; its abstract is byte for byte that of 1.0; and the own
checks pass on its layout: clock slew, insertion and skew, trunk layers,
current density, outline, TopMetal2, the scan shift through all eight
chains and the four-state simulation. ``make eco-handoff`` writes its
views.

Open, and listed where it belongs:

- Everything listed above for release 1.0 holds for 1.1 as well: extra DRC
  rules, density and fill, the drop's feed points, the derate in the views,
  and the hand-off SDC's reference pin (the SDC files are 1.0's).
- Sign-off's mutant check drew no mutant in the new logic, and the release
  bars count its own bench, whose twelve runs keep both bits at 0. Two
  faults of the ECO's configuration show that the six new runs catch new
  logic that ignores either bit; the release bars leave faults to the whole
  run. The survivors are those of 1.0 (11, 16 and 97 in the whole run).
- The ECO's configuration carries none of release 1.0's three faults, whose
  patches and checks work on the frozen RTL.
- The proof of mutant 16 was run on the RTL of release 1.0, not on the
  patched copy, whose sequencer differs only in the width of its entries.
- The ECO copies whole register-bounded cones (505 cells for a change of
  about twenty gates), since no tool here computes a minimal patch (R15).
- Release 1.1's layout exists only beside release 1.0's, whose routed DEF
  is its start and the frozen check's reference.
- Four review draws of mutants on release 1.1 (``--seed 2`` to ``5``, R16)
  found no survivor in the new logic, and one of them drew a mutant there,
  which the new runs caught. The draw of seed 4 misses the bar (24 of 30)
  on six survivors in the logic of release 1.0, and gives the same on
  release 1.0's configuration. Release 1.1 answers none of them; the
  bench and proofs of release 1.2 answer four, and two are argued only
  (R19). The bars bind the default draw (28 of 30 on both releases).
- Writing the new runs showed two weaknesses that predate release 1.1. The
  interface says that a picture takes a new set if it is pending in the
  cycle the picture starts, and no port shows that cycle: while the
  previous picture drains, the core starts a picture hundreds of cycles
  after its first metadata word. And the three races of release 1.0's race
  run all take the new set. The bench accepts either set, and the new
  ``chroma_race`` run starts from an idle core, where it races both ways.

For the chip
~~~~~~~~~~~~

In the tree of commit 9ff8d99, ``make eco-handoff`` writes the views to
``build/handoff_eco1``, the same set as release 1.0's.

- The LEF abstract is byte for byte release 1.0's, so the chip's
  floorplan, pin access and power connection stand as they are.
- Both SDC files are byte for byte release 1.0's, so the port budgets and
  the chip's constraints stand as they are.
- The Liberty views keep every pin and arc of release 1.0, with values from
  the ECO's extraction. The GDS, both netlists and the SPEF files change,
  and the chip takes them all from the same release.
- The scan chains keep their ports and order, with the ten new flops
  stitched in: chain 3 has 1,178 flops, chain 4 1,177 and chain 7 362
  (8,591 in all). A full load takes 1,178 shift cycles. The test program
  must take release 1.1's ``scan_chains.tsv``.
- Power on the workload is 58.80 mW at the typical corner, against 58.71
  mW, and the drop and current density are unchanged within 0.2% (R15).
- Software tells the releases apart by ``ID`` (0x0DBF_0101). With
  ``CTRL.C_DBK_OFF`` and ``CTRL.C_DR_OFF`` at 0, their reset value, release
  1.1 writes the same words as release 1.0.

Release 1.2
-----------

Release 1.2 is commit 3f555a9 (run R21). It adds eight revision cells
behind the low byte of ``ID`` (0x0DBF_0102) and 120 clusters of spare
cells, as an ECO on the routed database of release 1.1 (runs R17 and
R18), so that a later fix can be made in metal alone. Its patch in
``eco/eco2/`` goes on top of release 1.1's, and its layout keeps every
cell, pin and clock tree of 1.1 and the abstract of 1.0.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same limits bind release 1.2 (``signoff/oconee_dbf_eco2.limits.toml``),
with the ECO's own targets as goals of its configuration and the spare
figures of the change request checked by the project's script. Figures are
from the ECO that ``make signoff`` built at commit 3f555a9 (run R21),
which is the layout of R17.

=================================== ==================== ==================== ==========
target                              limit                measured             run
=================================== ==================== ==================== ==========
start cells moved                   0                    0                    R21
cells added                         2,160 (1,920 spares  2,022                R21
                                    and twice the
                                    comparison's 120)
cells removed                       74 (twice 37)        66                   R21
nets rerouted                       recorded             1,365                R21
abstract (LEF)                      release 1.0's        byte for byte equal  R21, own
frozen: ports, pins, pin order,     unchanged            unchanged, 66        R21
outline, placement, clock tree                           removed cells and
                                                         120 spare flops
                                                         listed
words at the write port             release 1.1's        equal on all 12 runs R19, own
spare clusters within 150 um        every logic cell     63,445 cells, worst  R21, own
                                                         131.0 um
spare area                          1.5% to 3% of cells  2.20%                R21, own
spare spread, bin correlation       0.6 (own bar)        0.73                 R21, own
metal-only change of a revision bit base layers kept     frozen passes,       R20
                                                         Metal1-5, Via1-4
equivalence with the patched RTL    proved               proved (two steps)   R21, own
setup slack, both modes, 3 corners  0 ns                 +0.335 ns (slow)     R21
hold slack, both modes, 3 corners   0 ns                 +0.108 ns (fast)     R21
clock insertion delay               2.7 ns               2.219 ns             R21, own
clock skew, SRAM clock pins in      0.6 ns               0.174 ns             R21, own
clock slew, every tree pin          0.5 ns               0.178 ns             R21, own
sustained throughput,               at most 1,024        609                  R21
``mb_cycles * LANES``
die area                            4,138,262 um2        4,138,261.7 um2      R21
router violations, antennas         0                    0, 0                 R21
DRC, LVS (kit decks)                no marker            0, 12 of 12 passed   R21
mutants, all / control              26 of 30 / 14 of 20  28 / 19 (the same     R21, R19
                                                         at the release
                                                         bars)
coverage, lines / branches          90% / 90%            99.4% / 98.9%        R21
scan shift, all eight chains        every flop           8,591 flops          R21, own
release bars                        SIGNOFF PASS         SIGNOFF PASS         R21
=================================== ==================== ==================== ==========

Power on the workload is 58.81 mW at the typical corner (R17). The hand-off
SDC now times the ports against sign-off's reference pins (R17).

Pictures
~~~~~~~~

.. image:: images/eco2_cells.png
   :width: 700
   :alt: the cells that ECO 2 added, 120 spare clusters over the logic, beside the macros

The picture shows the cells that the ECO of release 1.2 added
(``make eco2-picture``; a copy of
``build/eco2/src/build/flow/eco_cells/oconee_dbf.png``): the spare
clusters, spread over the logic band, and the new read cones of ``ID`` with
the revision cells in the APB unit's fence on the west edge.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the patched RTL passes the twelve runs and the six runs of the
chroma disables with the new ``ID`` and exactly release 1.1's words at the
write port (``make eco2-words``, with a self-test); the comparison with
release 1.1's synthesis, the cones, the spare stage, repair, route, fill and
GDS run as scripted stages on release 1.1's routed database (R17); the
spare check passes on the final layout and fails on a copy with a cluster
taken out (R18); a metal-only change of a revision bit on a scratch copy
keeps the base layers (R20); the whole sign-off run and the release bars
pass (R21), the frozen check against release 1.1 included; the equivalence
tool proves the routed netlist equal to the patched RTL; the abstract is
byte for byte release 1.0's; the hand-off SDC times the ports against
sign-off's reference pins; and the own checks pass on the layout.
Of the 27 survivors of the default draw and of seeds 2 to 5 on release
1.2's configuration, the bench catches six (each shown by a fault patch)
and ``make eco2-prove-survivors`` proves that fourteen change no output
(R19). The race run races both ways and counts each outcome, against a
window that the interface now states from the ports.

Open, and listed where it belongs:

- The items of release 1.0 above, but the hand-off SDC's reference pin,
  hold for 1.2: extra DRC rules, density and fill, the drop's feed points
  and the derate in the views.
- The spare check's spread bar catches crowding, not an even grid, since
  the logic lies almost evenly along the block (R18). No fix has been made
  with a spare yet.
- The metal-only trial let the router move the bit's net on Metal1 to
  Metal5. A hand edit on fewer layers was not tried (R20).
- Release 1.2's layout is built beside releases 1.0 and 1.1, whose routed
  DEF files are its start and its abstract's reference.
- Seven survivors of the five draws had neither a test nor a proof in R19,
  and the draw of seed 4 stayed below the all-modules bar (25 of 30). On
  release 1.2's own configuration that stands; release 1.3's bench, watch
  and proofs answer all seven, and seed 4's draw there reaches 26 of 30
  (R23). The proofs are not in CI.

For the chip
~~~~~~~~~~~~

Every run of the testbench writes the same words in the same order as
release 1.1. In the tree of commit 3f555a9, ``make eco2-handoff`` writes
the views to ``build/handoff_eco2``.

- The LEF abstract is byte for byte release 1.0's (and 1.1's).
- The SDC files write the port budgets against the reference pins that
  sign-off chose, registers near the mean clock arrival, in place of those
  of the flow's session. For ``clk`` the reference moves from
  ``u_in_buf1.u_macro/A_CLK`` (2.117 ns, mean of early and late at the slow
  corner) to sign-off's register (2.188 ns in R17), 0.071 ns later, so a
  run of the hand-off SDC alone now times the ports as sign-off did.
  ``pclk`` moves by 2 ps. The budgets themselves are unchanged.
- The Liberty views keep every pin and arc. The GDS, both netlists and the
  SPEF files change. ``scan_chains.tsv`` is release 1.1's, since no flop
  joined a chain.
- ``spares.rpt`` is a new view: every spare cell with its cluster, kind,
  place and the tie net of each input.
- Setup is +0.335 ns at the slow corner and hold +0.108 ns at the fast
  corner, as in 1.1, and power on the workload is 58.81 mW at the typical
  corner (58.80 mW in 1.1), in the whole sign-off run of R17. The spare
  flops hold still, so the spares draw leakage only.

Revision cells
~~~~~~~~~~~~~~

Bit ``n`` of ``ID[7:0]`` comes from ``u_apb.g_revision[n].u_revision``, a
tie-high cell ``u_high`` and a tie-low cell ``u_low`` of the kit, both kept
in the layout, with the bit's wire on the one that gives its value
(``u_low`` for every bit but bit 1). All sixteen cells lie in the APB unit
at the west end, in x 32 to 66 um and y 434 to 514 um, and the two cells of
a bit stand within 25 um of each other. To change a bit, the wire from the
used cell's output is cut and the other cell's output joined to the same
net, in metal and via layers only. A trial on a copy of the database moved
bit 0 so, with the router, on Metal1 to Metal5 and Via1 to Via4, and
sign-off's frozen check found every cell and fill cell unchanged (R20). A
fix made with the spares should change the revision in the same masks, so
that software can tell the two chips apart.

Spare cells
~~~~~~~~~~~

The 120 clusters are spread over the logic, more where it is denser, so
that every logic cell has a whole cluster within 150 um (131 um at worst,
R18). They take 2.2% of the standard-cell area. Each cluster holds two
2-input NANDs, two 2-input NORs, two inverters, an AOI21, an OAI21, a 2:1
mux, an XOR2, a buffer and a scan flop (``sg13g2_sdfrbpq_1``), with four
tie-low cells that tie every input. Outputs are open. The flop's clock,
reset and scan pins are tied low, so it adds no load to the clock trees and
is held at 0, and it is in no scan chain. Cells are named
``spare_<cluster>_<kind>_<n>``, and tie nets ``spare_<cluster>_tie_<n>``.

A metal-only fix takes the cluster nearest the logic it changes, from
``spares.rpt``. For each gate it uses, it cuts the inputs from the tie net
and joins them to the logic's nets, and joins the output to the loads whose
old driver it cuts. A flop needs its clock joined to the nearest leaf net of
its clock, its reset to the domain's reset net, and its scan enable left
tied low, or the fix must also restitch a chain and update
``scan_chains.tsv``. Gates that stay unused keep their ties. The fix is then
checked as a release: sign-off's frozen check with ``base_layers`` against
release 1.2, and the whole run on the patched layout.

Release 1.3
-----------

Release 1.3 is commit 9776b7b (run R24). It answers writes to ``ID``
with ``apb_pslverr`` and adds the sticky flag ``STATUS.ERR`` (``ID``
0x0DBF_0103), made in metal and via layers alone from one spare cluster
of release 1.2 (run R22). Every cell and base layer of 1.2 is kept, seven
masks change (Metal1 to Metal4, Via1 to Via3), and the abstract is still
1.0's. Its patch in ``eco/eco3/`` goes on top of release 1.2's.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same limits bind release 1.3 (``signoff/oconee_dbf_eco3.limits.toml``),
with the ECO's own targets as goals of its configuration. Figures are from
the ECO that ``make signoff`` built at commit 9776b7b (run R24), which
is the layout of R22.

=================================== ==================== ==================== ==========
target                              limit                measured             run
=================================== ==================== ==================== ==========
cells added, removed, moved,        0 each               0, 0, 0, 0           R24
resized
nets rerouted                       recorded             35                   R24
frozen: ports, pins, pin order,     unchanged            unchanged, the spare R24
outline, base layers, clock tree                         flop on the ``pclk``
                                                         tree listed
base layers up to ``Cont`` (GDS)    equal to 1.2's       equal; 7 masks       R24, own
                                                         change (Metal1-4,
                                                         Via1-3)
abstract (LEF)                      release 1.0's        byte for byte equal  R24, own
words at the write port             release 1.2's        equal on all 12 runs R24, own
spare clusters within 150 um,       every logic cell     63,456 cells, worst  R24, own
used spares taken out                                    148.1 um
equivalence with the patched RTL    proved               proved (two steps)   R24, own
scan shift, all eight chains        every flop           8,592 flops          R24, own
``pclk`` skew at port registers     0.6 ns               0.026 ns (0.018 in   R24
(slow)                                                   1.2)
setup slack, both modes, 3 corners  0 ns                 +0.335 ns (slow)     R24
hold slack, both modes, 3 corners   0 ns                 +0.108 ns (fast)     R24
clock insertion delay               2.7 ns               2.219 ns (``pclk``   R24, own
                                                         0.800 ns, 0.794 in
                                                         1.2)
clock skew, SRAM clock pins in      0.6 ns               0.174 ns (``pclk``   R24, own
                                                         0.035 ns, 0.029 in
                                                         1.2)
clock slew, every tree pin          0.5 ns               0.178 ns             R24, own
sustained throughput,               at most 1,024        609                  R24
``mb_cycles * LANES``
die area                            4,138,262 um2        4,138,261.7 um2      R24
static IR drop, VDD / VSS           2% a rail            0.080% / 0.068%      R24
router violations, antennas         0                    0, 0                 R24
DRC, LVS (kit decks)                no marker            0, passed            R24
mutants, all / control              26 of 30 / 14 of 20  28 / 19              R24
coverage, lines / branches          90% / 90%            99.4% / 99.2%        R24
release bars                        SIGNOFF PASS         SIGNOFF PASS         R24
=================================== ==================== ==================== ==========

Power on the workload is 57.86 mW at the typical corner (R22); the bench's
workload run now ends with the APB checks of release 1.3, whose idle cycles
lower the average.

Pictures
~~~~~~~~

.. image:: images/eco3_nets.png
   :width: 350
   :alt: the nets that the metal fix of release 1.3 changed, at the west end

The picture shows the 35 nets whose wires the metal fix of release
1.3 changed, with the cells on them, over x 0 to 180 um and y 300 to 560 um
at the west end (``make eco3-nets-picture``; a copy of
``build/eco3/src/build/flow/eco_nets/oconee_dbf.png``). The eleven used
cells of spare cluster 002 sit in the dense knot in the middle, among the
APB registers, and the long vertical wires reach the decodes and the
revision cells to the north and the ``pclk`` leaf buffer to the east.
Metal2 is drawn red and Metal3 green.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the patched RTL passes the twelve runs, with new checks of the
error response to writes of ``ID`` and of ``STATUS.ERR`` (each cause,
write 0 and write 1, a core reset alone, an APB reset, the first transfer
after each reset), and the six chroma runs, with exactly release 1.2's
words at the write port (``make eco3-words``, with a self-test); two faults
of the configuration show the new checks failing; the comparison with
release 1.2's synthesis names the three changed registers; the connection
changes and the route run as scripted stages on release 1.2's routed
database with no cell added, removed, moved or resized (R22); the whole
sign-off run and the release bars pass (R24), the frozen check against
release 1.2 with ``base_layers`` included; the mask comparison finds every
layer up to ``Cont`` unchanged and fails on a copy with a moved GatPoly
shape; the abstract is release 1.0's byte for byte; the spare check passes
with the used spares taken out; the scan shift passes through all eight
chains with the spare flop in chain 7; and the seven survivors that R19
left open each have a test or a proof (R23), which ``make signoff`` of
its commit runs.

Open, and listed where it belongs:

- The items of release 1.0 above, but the hand-off SDC's reference pin,
  hold for 1.3: extra DRC rules, density and fill, the drop's feed points
  and the derate in the views.
- Seven masks change where five would do: one Via3 and a 0.48 um Metal4
  stub join ``pslverr_q``'s output net at its Metal4 wire, inside the
  clearance that the route's obstructions leave round existing shapes
  (R22). A tighter clearance made the router move 113 nets.
- Revision bit 0 takes its 1 from bit 1's tie-high cell, not from its own,
  because sign-off's frozen figures count a tie cell that joins a net for
  the first time as a cell added (R22). Its own cells stay in place.
- The new logic reads four decodes of release 1.2 by their generated net
  names. They are stable because release 1.2 rebuilds byte for byte, and
  the equivalence proof checks the result.
- The clock-gate rule is checked by a watch inside the block, outside
  sign-off's bench, which may not reach into the design; the four gate
  mutants still count as survivors in sign-off's draws. The two new proofs
  cut out a neighbouring part, argued sound from the RTL (R23). The proofs
  are not in CI.
- The ERR checks run after the last picture of each run; during traffic ERR
  is checked only through the bench's model on the existing ``STATUS``
  reads. No transfer is cut by ``presetn`` falling in its middle.
- Near the APB unit only cluster 002's buffer is left, and the next whole
  cluster, 001, is the only one in reach of the west edge's cells: a second
  fix there that uses it would leave cells without a cluster within 150 um
  (148.1 um at worst now).
- Release 1.3's layout is built beside releases 1.0 to 1.2, whose routed
  DEF files are its start and its references.

For the chip
~~~~~~~~~~~~

Every word at the write port, and every other register field and
response, is release 1.2's. Eleven spare cells of cluster 002, beside the
APB unit at the west edge, took the new logic, and revision bit 0 reads 1
from the tie-high cell that bit 1 uses. In the tree of commit 9776b7b,
``make eco3-handoff`` writes the views to ``build/handoff_eco3``.

- Seven masks change: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4
  (a single via and a 0.48 um stub on the last two). Every layer up to and
  including ``Cont``, and Metal5 and above, is release 1.2's
  (``make eco3-mask-xor``).
- The LEF abstract is byte for byte release 1.0's.
- ``ERR``'s register is ``spare_002_flop_0``. It sits on the ``pclk`` leaf
  net ``clknet_leaf_15_pclk`` and on the APB reset, and joins scan chain 7
  before ``u_apb.c_dbk_off_q``, so chain 7 holds 363 flops and the block
  8,592, as ``scan_chains.tsv`` lists. Scan in and out keep their ports.
- The netlists, SPEF, Liberty views and GDS change. The Liberty views keep
  every pin and arc (301 pins, 558 arcs). The SDC files keep their budgets.
  For ``pclk`` they stand against ``u_apb.cr_base_q[26]``, the register
  that sign-off took at the clock's mean arrival once the spare flop had
  joined the tree (0.743 ns, as in 1.2), in place of
  ``u_apb.committed_q[6]``. The ``clk`` reference is 1.2's.
- ``spares.rpt`` marks each spare used or free. Cluster 002 has 11 cells in
  use, and the other 119 clusters are complete. Every logic cell still has
  a complete free cluster within 150 um (148.1 um at worst, near the APB
  unit, where 002 was the nearest).

Revision bit 0's own cells stay in place: its tie-low drives a net with no
load, and its tie-high has no net. A later fix that changes a revision bit
should likewise join a tie cell that is already in use (bit 1's tie-high,
or the tie-low of any other bit) rather than one with no net, since
sign-off's frozen check counts a cell with every signal pin open as absent,
and joining it as a cell added. A later metal fix in the APB unit finds
only cluster 002's buffer free, and cluster 001 as the next whole cluster.
It should keep to the same masks where it can.

Release 2.0
-----------

Release 2.0 is the layout of commit 304bade (runs R25 to R29). It is
release 1.3's function at 47% less power, 30.72 mW against 57.86 mW on
the same workload, from 95 fine-grain clock gates that R25's power
analysis called for (``ID`` 0x0DBF_0200). It is a new full-mask layout,
made from synthesis up on release 1.0's outline, pins, pin order, power
grid and abstract, with spares and revision cells from placement. Its RTL
patch in ``lp/`` went on top of release 1.3's up to commit df11333. Since
run R30 the head holds release 2.0's RTL, constraints and flow as plain
files, and the release table names commit fe4e71b, which builds the same
routed DEF from them. ``make signoff`` on a clean clone of commit d845c1f signed it off
again with every own check, the planted faults inside the whole run (R32).

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same limits bind release 2.0 (``signoff/oconee_dbf_lp.limits.toml``),
and its configuration ``signoff/oconee_dbf_lp.toml`` adds the power and
throughput goals. Figures are from the whole sign-off run and the own
checks on the layout of commit 304bade (R27), with release 1.3's beside
them on the same bench.

=================================== ==================== ==================== ================ ==========
target                              limit                release 2.0          release 1.3      run
=================================== ==================== ==================== ================ ==========
power on the workload (typical)     at most 46.3 mW      30.72 mW             57.86 mW         R27
``bench_mb_cycles``                 at most 152.26       152.26               152.26           R27
words at the write port             release 1.3's        equal on all 12 runs n/a              R27, own
RTL against release 1.3's RTL       proved               equivalent (three    n/a              R27, own
                                                         proofs)
setup slack, both modes, 3 corners  0 ns                 +0.342 ns (slow)     +0.335 ns        R27
hold slack, both modes, 3 corners   0 ns                 +0.058 ns (fast)     +0.108 ns        R27
clock insertion delay (slow)        2.7 ns               2.613 ns             2.219 ns         R27, own
clock skew, SRAM clock pins in      0.6 ns               0.240 ns             0.174 ns         R27, own
clock slew, every tree pin          0.5 ns               0.318 ns             0.178 ns         R27, own
trunk on Metal4-5, double width     at least 90%         93.6%                96.5% (1.0)      R27, own
abstract (LEF)                      release 1.0's        byte for byte equal  equal            R27, own
outline, pins, grid                 release 1.0's        equal                equal            R26, own
routed netlist against the RTL      proved               proved (two steps)   proved           R27, own
scan shift, all eight chains        every flop           8,592 flops          8,592            R27, own
spare clusters within 150 um        every logic cell     worst 135.4 um,      148.1 um         R27, own
                                                         2.01% of the area
revision bit flipped in metal       0 cells added,       0, 0, 0, 0; 5 masks  n/a              R28
                                    removed, moved,      (Metal1-3, Via1-2)
                                    resized
gate watch, 100 gates, 12 runs      every gate open      pass; 190 of 190     n/a              R27, own
                                    exactly when its     stuck enables caught
                                    rule says
four-state run, routed netlist      no unknown output    0 unknown outputs    pass             R29, own
planted faults                      each caught          6 of 6               4 of 4           R29
static IR drop, VDD / VSS (typ)     2% a rail            0.052%               0.080%           R27
router violations, antennas         0                    0, 0                 0, 0             R27
DRC, LVS (kit decks)                no marker            0, passed            0, passed        R27
mutants, all / control              26 of 30 / 14 of 20  26 / 18              28 / 19          R27
coverage, lines / branches          90% / 90%            99.4% / 99.2%        99.4% / 99.2%    R27
die area                            4,138,262 um2        4,138,261.7 um2      same             R27
release bars                        SIGNOFF PASS         SIGNOFF PASS, 31     SIGNOFF PASS     R29
                                                         checks (clean clone)
=================================== ==================== ==================== ================ ==========

Power at the fast and slow corners and the current density are under For
the chip below.

Pictures
~~~~~~~~

.. image:: images/lp_routed.png
   :width: 700
   :alt: routed layout of release 2.0, same macros and outline as release 1.0

The first picture is the routed design of release 2.0 (``make
lp-picture``; a copy of ``build/lp/src/build/flow/final/oconee_dbf.png``),
on release 1.0's outline and macros.

.. image:: images/lp_clock.png
   :width: 700
   :alt: clock network of release 2.0, gates, tree buffers and clock wires only

The second shows release 2.0's clock network alone: the macros, the 100
clock gates, the tree buffers and the wires of every clock net (``make
lp-clock-picture``; a copy of
``build/lp/src/build/flow/clock_cells/oconee_dbf.png``). The gated trees
crowd over pass 1 and pass 2, whose row and block stores hold most of the
gated registers.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: R25's analysis of release 1.3's power by unit, class, clock subtree
and register bank, and its plan; the 95 load gates of the plan's first nine
measures, each ``dbf_clock_gate`` on the free clock with the test enable
``scan_en | test_mode`` and open in reset; the twelve runs of the locked
bench with exactly release 1.3's words (``make lp-words``, with a
self-test); release 2.0's RTL proved equal to release 1.3's with the gates
taken as load enables (``make lp-equivalence-rtl``); the gate watch over
all 100 gates in all twelve runs, which fails on each of the 190 enables
held at 1 or 0; the survivor proofs of release 1.3 and twelve new ones on
release 2.0's RTL, and the four-state run; the new layout on release 1.0's
outline, pins, grid and port wiring, with the spares and revision cells
from placement, the clock tree for 100 gates and a scripted repair after the
route (R26, R27); the whole sign-off run with the power goal met at 30.72
mW and throughput at release 1.3's 152.26 (R27); the abstract equal to
release 1.0's; the metal-only flip of a revision bit on a copy of the
layout, with no cell added, removed, moved or resized (R28); ``make
signoff`` from a clean clone of commit 685699c with all five releases,
every layout rebuilt byte for byte, SIGNOFF PASS on each, every view and
own check (R29); the release bars of release 2.0 (R29); six planted
faults, release 1.3's four and two that break every load gate, each
caught (R29); and the four-state run of the routed netlist with its
self-test (R29).

Open, and listed where it belongs:

- The planted faults and the netlist four-state run came after the commit
  of R29's clean-clone run, and ran on the same layout in the working tree;
  the clean-clone run had neither.
- Seed 3 of the mutant draws catches 24 of 30, under the bar of 26; the
  default draw, which binds, catches 26. The new survivors are gate
  mutants, which the bench cannot see at the ports; the gate watch and the
  new proofs answer them outside sign-off's bench.
- R25's window, filter-pipeline and write-port measures (3.1 mW by its
  estimate) were not built, since the nine measures passed the goal.
- Hold slack falls from +0.108 ns to +0.058 ns, and the clock insertion
  delay at the slow corner reaches 2.613 ns against the limit of 2.7 ns.
  The clock slew is 0.318 ns at worst, at a ``pclk`` tree buffer, above the
  0.2 ns that the tree is built to but within the limit of 0.5 ns.
- The survivor proofs take over an hour (4,430 s in R29). The metadata
  task ``read_up_left`` of release 1.3's proofs took 742 s in R24 and 3,157
  s in R29 on the same model, within 443 s of its hour; its limit, and
  that of release 2.0's tasks, is now three hours. The proof engine's time
  on one model is not repeatable.
- The spare area is 2.01%, just over the plan's 2%.
- The Liberty views carry no power groups, as in every release.
- CI takes 24 to 25 minutes with release 2.0's checks, past the 20
  minutes that it aims at (25 min 3 s in R27; 23 min 58 s in R29, beside the
  clean-clone run).

For the chip
~~~~~~~~~~~~

Every word at the write port and its order, and every register field and
response, is release 1.3's. 95 fine-grain clock gates stop the clock of
each row, block and configuration register while it holds, and the units'
five gates stay. At the head of its tree, ``make handoff`` writes the views
to ``build/handoff``.

- What stays: the outline, the pins and their order, the power grid and
  its pins, the port cells and their wires, and so the LEF abstract, which
  is byte for byte release 1.0's (``make lef-check``). The SDC files keep
  every budget and stand against sign-off's reference pins, as from
  release 1.2.
- Power on the workload at the typical corner is 30.72 mW, against 57.86
  mW for release 1.3 (R27). The clock network draws 9.12 mW of it and the
  registers 11.25 mW. The table below gives the fast and slow corners and
  the current density.
- The Liberty views carry timing alone, as in every release: no internal
  or leakage power groups. The chip takes the block's power from this
  section.
- Everything drawn changes: all masks, the netlists, the SPEF and the
  Liberty values. The Liberty views keep every pin and arc.
- Scan keeps its ports and eight chains, stitched anew and balanced: chains
  0 to 6 hold 1,175 or 1,176 flops each and chain 7 (``pclk``) 363, 8,592
  in all. The test program must take release 2.0's ``scan_chains.tsv``.
  Every flop behind a new gate is scanned, and the gates pass the clock
  while ``scan_en`` or ``test_mode`` is high.
- The ``clk`` trees end later and spread more: the latency at the slow
  corner is 2.52 ns against 2.19 ns (sign-off's figure), within the
  specification's 2.7 ns, and the skew 0.24 ns. The chip balances to the
  clock pins as before.
- Spares and revision cells are part of the layout from placement: 113
  complete clusters of release 1.2's kind, 2.01% of the standard-cell
  area, with a cluster within 150 um of every logic cell (135.4 um at
  worst). ``spares.rpt`` lists them, none used.

================================= ============== ============== ==============
figure (workload run)             fast           typical        slow
================================= ============== ============== ==============
power                             38.00 mW       30.72 mW       25.11 mW
static drop, VDD                  0.05%          0.05%          0.05%
worst current density, of 80% of  14.0% (Metal1) 12.4% (Metal1) n/a
the LEF limit
================================= ============== ============== ==============

The typical column is the whole sign-off run of R27, and the fast and slow
columns its runs of power and drop alone at those corners (``make
power-corners``), on the same layout. The current density is the
project's own check (``make check-em``) on each run's currents.

Revision cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit of ``ID[7:0]`` has a tie-high and a tie-low cell, and both drive
the bit's logic, which gives 1 when the tie-high drives its first input and
the tie-low its second, and 0 the other way round. Every bit reads 0. To
flip a bit, the two cells' output wires are swapped, in metal and via
layers alone. No tie cell is ever left without a load, so sign-off's frozen
check counts no cell added or removed. A trial on a copy of the routed
database flipped bit 0 so and changed Metal1 to Metal3 and Via1 to Via2
only, with every cell, fill cell and base layer kept (R28).

Release 3.0
-----------

Release 3.0 is commit 489ff92 (runs R31 and R33 to R35). It is release
2.0's function, with its 100 clock gates, at 120 MHz (``clk`` at 8.333 ns)
and the same grade, as a new full-mask layout on release 1.0's outline,
pins, pin order, power grid and abstract (``ID`` 0x0DBF_0300). R31 timed
release 2.0's layout at the new period: the 1024x64 store reads missed by
up to 0.774 ns, since the macro's access alone is 0.29 ns longer than the
cycle allows, and the logic of four units by up to 0.705 ns. Each store read
now takes two cycles, under a multicycle path with its proofs, and the
window unit writes the held words straight from the wrapper's register, so
every output of the block in every cycle stays release 2.0's (R33).
Synthesis and repair at 8.333 ns closed the logic without the plan's other
unit changes, which were not made.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are ``signoff/oconee_dbf_speed.limits.toml``, release 2.0's with
``clk`` at 8.333 ns, and ``signoff/oconee_dbf_speed.toml`` keeps release
2.0's power and throughput goals. Figures are from the whole sign-off run
and the own checks of the clean-clone run (R35).

=================================== ==================== ==================== ================ ==========
target                              limit                release 3.0          release 2.0      run
=================================== ==================== ==================== ================ ==========
power on the workload (typical)     at most 46.3 mW      33.41 mW (120 MHz)   30.72 mW         R35
``bench_mb_cycles``                 at most 152.26       152.26               152.26           R35
outputs in every cycle              release 2.0's        equal on all 12 runs n/a              R33, own
words at the write port             release 2.0's        equal on all 12 runs n/a              R33, own
setup slack, both modes, 3 corners  0 ns                 +0.365 ns (slow)     +0.342 ns        R35
hold slack, both modes, 3 corners   0 ns                 +0.050 ns (fast)     +0.058 ns        R35
clock insertion delay (slow)        2.7 ns               2.424 ns             2.613 ns         R35, own
clock skew, SRAM clock pins in      0.6 ns               0.216 ns             0.240 ns         R35, own
clock slew, every tree pin          0.5 ns               0.247 ns             0.318 ns         R35, own
trunk on Metal4-5, double width     at least 90%         94.0%                93.6%            R35, own
grid current density (fast)         80% of LEF limits    16.1%, Metal1        14.0%            R35, own
abstract (LEF)                      release 1.0's        byte for byte equal  equal            R35, own
spare clusters within 150 um        every logic cell     worst 135.3 um,      135.4 um         R35, own
                                                         2.02% of the area
planted faults                      each caught          8 of 8               6 of 6           R35
mutants, all / control              26 of 30 / 14 of 20  26 / 18              26 / 18          R35
coverage, lines / branches          90% / 90%            99.4% / 99.2%        99.4% / 99.2%    R35
DRC, LVS (kit decks)                no marker            0, passed            0, passed        R35
=================================== ==================== ==================== ================ ==========

Power and current at each corner are under For the chip below.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the head's sources as plain files, release 2.0's layout rebuilt
from them byte for byte, and a rebuild target for each earlier release
(R30); the analysis at 8.333 ns and the reviewed plan (R31, design review
S-1 to S-6); the two-cycle store reads with their two proofs, their
assertion and two planted faults; every output in every cycle equal to
release 2.0's (``make ports``); the layout at 8.333 ns with a hold repair
on the routed extraction (R34); SIGNOFF PASS from a clean clone with the
faults, the views and every own check (R35); the drive-4 buffer of
``pclk``'s free registers that gave release 2.0's worst slew, now drive 8.

Open: hold at +0.050 ns, below release 2.0's, on paths whose clock branch
sign-off extracts with 3.4 times the flow's resistance (R34); the race
run's three-round line at seed 6, a listed miss at 8.333 ns; the worst
clock slew of 0.247 ns against the tree's 0.2 ns target; the spare area at
2.02%; and the Liberty views without power groups, as in every release.

For the chip
~~~~~~~~~~~~

Every output of the block in every ``clk`` and ``pclk`` cycle is release
2.0's in all twelve runs of the testbench (``make ports``, R33), so the
chip sees the same words, the same ready and valid cycles and the same
register responses. The three top-neighbour stores read over two cycles
inside the block, under a multicycle path of the block's own constraints
that no port path crosses.

- What changes: ``clk`` runs at up to 120 MHz, and every timing view, SDC
  and netlist is release 3.0's. The COMMIT bounds of the interface document
  are counted in cycles and so hold as before, with their nanosecond values
  at 120 MHz there. The resets' 80 ns minimum is 9.6 ``clk`` cycles.
- What stays: the outline, the pins and their order, the power grid and its
  pins, the port cells and their wires, and so the LEF abstract, byte for
  byte release 1.0's (``make lef-check``). The port budgets stay (3.8 ns in
  on ``pix_*`` and ``meta_*``, 4.7 ns out on ``fbw_*``, 10 ns on APB), as do
  ``pclk`` at 50 MHz, scan shift at 25 MHz and the 100 clock gates.
- Power on the workload at 120 MHz and the typical corner is 33.41 mW
  (30.72 mW for release 2.0 at 106 MHz). The table below gives the other
  corners.
- The ``clk`` tree's mean latency at the slow corner is 2.34 ns (sign-off's
  figure, 2.52 ns in release 2.0) and its skew 0.24 ns.
- Scan keeps its ports and eight chains, stitched anew: chains 0 to 6 hold
  1,148 or 1,149 flops each and chain 7 (``pclk``) 363, 8,403 in all. The
  test program must take release 3.0's ``scan_chains.tsv``.
- Spares and revision cells as in release 2.0: 112 complete clusters, 2.02%
  of the standard-cell area, with a cluster within 150 um of every logic
  cell (135.3 um at worst). ``spares.rpt`` lists them, none used.
- Hold at the fast corner is +0.050 ns inside the block, on scan data pins
  of the deringing stage (R34). The chip's own hold at the block's ports
  is judged on the timing views as before.

================================= ============== ============== ==============
figure (workload run, 120 MHz)    fast           typical        slow
================================= ============== ============== ==============
power                             41.31 mW       33.41 mW       27.34 mW
static drop                       0.05%          0.05%          0.05%
worst current density, of 80% of  16.1% (Metal1) 14.5% (Metal1) n/a
the LEF limit
================================= ============== ============== ==============

The typical column is the whole sign-off run of R35, and the fast and slow
columns its runs of power and drop alone at those corners (``make
power-corners``), on the same layout. The current density is the project's
own check (``make check-em``) on each run's currents.

Release 4.0
-----------

Release 4.0 is commit ada838b (runs R38 to R51). It is release 3.0's
function, clock and grade as a new full-mask layout in the chip's slot of at
most 3,310,609 um2 at 3.5:1: a die of 3381.12 x 971.46 um, 20.6% below
release 1.0's, with every interface on its edge in release 3.0's pin order
(``ID`` 0x0DBF_0400, and the set kept after a core reset, as below). Three floorplans were judged at
placement and global route, and the one with the three top-neighbour stores
together at the east end took the global route from 75 overflow edges to 1
(R38). The flow's extraction now reads the layout as sign-off does (R40).
The rails meet TopMetal1 through Metal4 straps, which removed the clock
trunk's jogs round the rails' via stacks, each clock gate stands beside its
root buffer, the trees are built to 0.2 ns, and the route ECO runs in up to
two rounds (R39).

Release 4.0 was first laid out at commit 94d732c (routed DEF ``f3e4130b``,
R41 and R42, setup +0.616 ns, hold +0.088 ns, 32.889 mW). That RTL lost the
set after a core reset: ``BUSY`` fell before the APB side had sent the set
again, and a picture that started in that time was dropped. The repair keeps
``BUSY`` high until the core holds the set and holds the next picture's
start until then (R46), and the layout was made again from it with the same
floorplan, flow and ``ID`` (commit 1e4db2f, DEF ``c1b9caa1``, R48, R49). The
core reset test, the clock check on sign-off's parasitics and the checks of
pass 2 on the release's bench came with it, and the new mutant draw's six
survivors each have an own check or proof (R47). In that RTL a refused
COMMIT still held back the sending of the set, so COMMIT writes back to back
kept the core from its set for as long as they went on. The sending now
waits only for a COMMIT that will be taken, and the layout was made again
with the same floorplan, flow and ``ID`` before hand-off (R50, R51). Without
a core reset the APB unit is proved equal to 1e4db2f's in every output.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are ``signoff/oconee_dbf_area.limits.toml``, release 3.0's with
the die area at most 3,310,609 um2, and ``signoff/oconee_dbf_area.toml``
sets release 3.0's power and ``bench_mb_cycles`` as goals. The figures are
those of the whole sign-off run and own checks in the working tree (R50) and
of ``make signoff`` on a clean clone of ada838b (R51), whose routed DEF is
R50's byte for byte.

=================================== ==================== ==================== ================ ==========
target                              limit                release 4.0          release 3.0      run
=================================== ==================== ==================== ================ ==========
die area                            at most 3,310,609    3,284,623 um2        4,138,262 um2    R50
                                    um2
power on the workload (typical)     at most 33.41 mW     33.106 mW            33.41 mW         R50
power, fast / slow                  n/a                  40.95 / 27.09 mW     41.31 /          R51
                                                                              27.34 mW
``bench_mb_cycles``                 at most 152.26       152.26               152.26           R50
outputs in every cycle              release 3.0's        equal on all 12 runs n/a              R51, own
                                                         (``BUSY`` after a
                                                         core reset aside)
setup slack, both modes, 3 corners  0 ns                 +0.500 ns (slow)     +0.365 ns        R50
hold slack, both modes, 3 corners   0 ns                 +0.110 ns (fast)     +0.050 ns        R50
clock insertion delay (slow)        2.7 ns               2.696 ns             2.424 ns         R50, own
clock skew, SRAM clock pins in      0.6 ns               0.261 ns             0.216 ns         R50, own
clock slew, every tree pin          0.5 ns               0.366 ns             0.247 ns         R50, own
trunk on Metal4-5, double width     at least 90%         93.2%                94.0%            R50, own
grid current density (fast)         80% of LEF limits    20.8%, Metal1        16.1%, Metal1    R51, own
static drop, worst rail (typical)   2% a rail            0.2645%              0.050%           R50
spare clusters within 150 um        every logic cell     worst 134.5 um,      135.3 um         R50, own
                                                         1.99% of the area
planted faults                      each caught          8 of 8               8 of 8           R50
mutants, all / control              26 of 30 / 14 of 20  26 / 19              26 / 18          R50
coverage, lines / branches          90% / 90%            99.4% / 99.0%        99.4% / 99.2%    R50
DRC, LVS (kit decks)                no marker            0, passed            0, passed        R50
starting utilization                52%                  65.45%, listed miss  52.0%            R50, own
=================================== ==================== ==================== ================ ==========

Release 4.0's clock figures are the project's check on sign-off's
parasitics, and release 3.0's that check on its own extraction (R46).

The integration notes give power and current at each corner, and the
changes of the abstract from release 3.0's.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the outline in the slot with both the die's and the core's aspect
within 1%; pins in release 3.0's order, checked against a table generated
from release 3.0's abstract and against that abstract rebuilt from its
commit; the hold correlation, whose flow now extracts as sign-off does and
reads every scene's corner (R40); the clock slew of 0.247 ns, found to be a
drive-8 root sized for single-width wire and a gate far from its root, now
0.188 ns on the first layout; the run records' local folders; the Liberty
views' supply pins; the survivor proofs' time, with a limit a task (R37);
release 3.0 rebuilt from its commit with its digest (R41); the set after a
core reset (R46), also under COMMIT writes back to back (R50); the clock
check on sign-off's parasitics (R46); the checks of pass 2 on the release's
bench (R13); SIGNOFF PASS from a clean clone and the release bars (R51).

Open: the kit's extra DRC rules and density rules are not yet a step of
``make signoff``, since the extra deck ran for over 2.5 hours on release
3.0's GDS; the starting utilization of 65.45% against the requirements'
52%, a listed miss in the slot; sign-off's reading of double-width wires at
single width (a 'tool:' item, R40); the race run's three-round line at seed
6, a listed miss; two survivor-proof tasks at their 1,800 s cap; in test
mode a picture start does not wait for the set after a core reset (R46);
the clock insertion of 2.696 ns at the slow corner, 4 ps inside its target
on sign-off's parasitics (R50).

