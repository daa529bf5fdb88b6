R08: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 11e09c4 with an empty build
folder. It rebuilt the run-time kit, synthesis, every layout stage, the GDS
and the hand-off views, then the whole sign-off run and the project's own
checks, and ended with::

    SIGNOFF PASS oconee_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step passed

The record check now compared the run with ``runs/signoff.csv`` and passed,
and every figure equals R07's (setup +0.340 ns, hold +0.055 ns, 58.712 mW,
``mb_lane_cycles`` 609.04), so the flow repeats exactly from the committed
files. The project's checks gave the same figures as in R07: clock slew 0.179
ns, clk insertion 2.218 ns and skew 0.180 ns at the slow corner, trunk 96.5%,
no segment over its current-density limit, outline 3.502:1 and the frozen
core, no TopMetal2 shape, the scan shift through all eight chains and no
unknown control output after reset. The whole target took about 26 minutes,
with CI running beside it.

As in R07, the kit's extra DRC rules and the density rules were left out of
this run.
