R07: the first whole sign-off run
=================================

The whole sign-off run (``signoff run signoff/oconee_dbf.toml -j 8
--record``) judged the routed design of R06, both modes at the slow, typical
and fast corners, and ended in::

    SIGNOFF PASS oconee_dbf: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

It took 23 minutes on 8 cores. The main lines of its report:

=================== ======================================================
check               result
=================== ======================================================
bench, gatesim      12 runs on the RTL, and 24 items on the synthesized and
                    final netlists from three random starts and all ones
coverage, mutants   lines 99.4% and branches 98.7%, mutants caught 28 of 30
                    and 18 of 20
equiv, rtl          equal, with scan held at 0, and rtl rests on 20,000
                    random cycles for the compare points that the proof
                    leaves open
slack               39 of 39, setup +0.340 ns (func, slow), hold +0.055 ns
                    (func, fast)
clocks, electrical  16 of 16 and 19 of 19
routing, antenna    0 markers, no opens or shorts, no antenna violation
power, ir           58.7 mW on the workload, 0.075% static drop
drc, lvs            3 of 3 and 12 of 12, with the SRAMs as the kit's black
                    boxes
goals               ``mb_lane_cycles`` = 609.04 (at most 1,024)
=================== ======================================================

The run left out the kit's extra DRC rules (``[decks] extra_rules = false``,
as at a release of a design over 10,000 cells) and the density rules. A
separate sign-off run of the decks alone (``--only drc,lvs``) with the extra
rules on the same GDS passed both, DRC in 65 minutes. Density was checked in
neither. The record check had nothing to compare, so this run wrote
``runs/signoff.csv``.

The project's own checks on the same layout all passed (``make
signoff-own``):

================================== ====================================
check                              figure
================================== ====================================
clock slew, every tree pin         0.179 ns slow, 0.126 typical, 0.109
                                   fast (limit 0.5)
clk insertion delay                2.218 ns slow (limit 2.7)
clk skew, SRAM clock pins in       0.180 ns slow (limit 0.6)
trunk wire on Metal4/5 double      96.5% of 97.3 mm (limit 90%)
grid current density               worst Metal1 at 15.7% of the 80%
                                   limit
outline, starting utilization      3.502:1, 52.0%
TopMetal2                          no shape, no TM2.bR violation
scan shift                         all eight chains, 8,581 flops
four-state after reset             no unknown control output, RTL and
                                   final netlist
================================== ====================================

The IR drop is fed at the block's TopMetal1 straps, as sign-off does for a
block. The chip's feed points would give a larger figure. The fast-corner
hold margin of 55 ps into the metadata store's address is the thinnest
figure of the run.
