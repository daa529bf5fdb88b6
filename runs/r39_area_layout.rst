R39: release 4.0's layout rounds on floorplan C
=================================================

The rounds below took floorplan C of R38 from its first route to a layout
that sign-off's timing, electrical and clock checks pass, in the working
tree, each from synthesis or from the stage that changed. Every figure is
the flow's final stage unless a line says sign-off. From the third round the
netlist is release 4.0's (``ID`` 0x0DBF_0400), 50,440 cells after
synthesis.

Rounds
------

1. Release 3.0's netlist, the flow's first extraction as sign-off reads it
   (R38's commit af363b2). Five nets of the test enable's constant tree
   ended at 1.22 ns of slew, 1 mm of wire behind an ``sg13g2_inv_1``. The
   route ECO repaired limits with the case analysis in place, so it did not
   see them. It now lifts it, as the repairs before routing do.
2. Sign-off's quick run (``--only slack,electrical,clocks``) failed
   electrical on four pins, ``u_dbk_buf0.u_macro/A_BM[3:0]`` at 0.7215 ns
   against the macro's 0.5952 ns. Those pins hang on the tie cell that drives
   the reset pins of every flop without a reset, through synthesis's tree of
   7,144 loads, which the flow's timer takes as constant. 1,507 constant
   macro inputs now get a tie cell each beside the pin (commit e4006b2), and
   375 buffers left without a load are removed. The same round showed the
   shift mode's hold at +0.023 ns in the flow: a SPEF read for a corner
   reached only the scene of that name, so the shift scenes were timed
   without parasitics. Every scene now reads its corner's copy.
3. Timing, electrical and clock checks passed at sign-off (setup +0.687,
   hold +0.124 ns). The clock tree was long: 2.661 ns of insertion against
   the 2.7 ns limit, 0.359 ns of skew and 0.330 ns of worst clock slew. The
   trunk nets carried 5,658 Via4 cuts. Each double-width Metal5 run jogged to
   Metal4 and back beside every TopMetal1 strap, about 38 um apart, round the
   Metal5 pads of the rails' via stacks, and each cut costs 20 ohm in
   sign-off's extraction. On a 1.7 mm branch of release 3.0 that was 840 of
   its 1,632 ohm.
4. The rails meet TopMetal1 through 1 um Metal4 straps under its straps now
   (commit f81ff60), so Metal5 holds no pad between its own straps. The same
   flow gave 4,900 Via4 cuts on the trunk, no overflow edge at global route
   (2 before), 2.488 ns of insertion and 0.256 ns of worst clock slew. The
   route ECO's hold cells left one endpoint at -0.156 ns of setup, which its
   second round, on the first round's extraction, mended with 123 cells
   (commit d5ab136). The worst clock slew was at the input of
   ``clkbuf_0_u_pass_v__00135_``, a root buffer 225 um from its clock gate,
   which has drive 1.
5. Each clock gate now stands beside its root buffer (commit f08efd3), and its clock input takes the distance
   from a feed buffer of drive 16. The whole sign-off run of this layout
   passed every check but one goal: 33.918 mW on the workload against
   release 3.0's 33.41 (the clean rebuild of release 3.0 gives 33.41 too).
   The design review also found the core at 3.543:1 (design review A-2),
   and CI's floorplan check a scan enable net of fanout 10.
6. The final round. The core's width shares the aspect error between core
   and die (3365.76 um, 3.519:1, in a die of 3381.12 um, 3.481:1), the
   scan and test controls' trees are held to the fanout limit after the
   setup repair, leaf clusters may span 100 um (2,079 leaf buffers had held
   at most six sinks each, and drew 4.2 mW), and cells with setup to spare
   give it back for power after the tree's repairs, keeping 0.3 ns (commit
   0fa6bf4 and 3375383). A trial of the power recovery alone on the fifth
   round saved 0.075 mW. Sign-off's power on the workload is 32.889 mW.

Figures
-------

============================== ========= ========= ========= ========= ========= =========
figure (flow, final)           round 1   round 2   round 3   round 4   round 5   round 6
============================== ========= ========= ========= ========= ========= =========
setup, slow                    +0.291    +0.377    +0.478    +0.083    +0.617    +0.498
hold, fast (func)              +0.106    +0.096    +0.109    +0.106    +0.078    +0.064
hold, fast (shift)             +0.072    +0.023    +0.109    +0.106    +0.078    +0.064
limit faults                   5         0         0         0         0         0
``clk`` insertion, slow        2.596     2.592     2.661     2.488     2.327     2.456
``clk`` skew, slow             0.290     0.357     0.359     0.323     0.275     0.385
worst clock slew, slow         0.290     0.316     0.330     0.256     0.191     0.201
overflow at global route       2         2         2         0         0         0
route ECO cells (rounds)       2,744 (1) 2,924 (1) 2,061 (1) 1,404 (2) 801 (1)   1,023 (1)
router markers                 0         0         0         0         0         0
sign-off power (mW)            n/a       n/a       34.162    n/a       33.918    32.889
============================== ========= ========= ========= ========= ========= =========

Round 2's shift-mode figure is the one without parasitics, so it does not
compare. The flow's setup is the more pessimistic (R40's correlation).
Sign-off's power of round 4's grid without the gates' move (34.022 mW) and
of round 5 with the scan-control fix alone (33.948 mW) came from power-only
runs on trial copies. The larger leaf clusters raise the skew from 0.275 to
0.385 ns, inside the 0.6 ns limit. The sixth round is the layout of R41.
