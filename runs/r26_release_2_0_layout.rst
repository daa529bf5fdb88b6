R26: the layout of release 2.0
==============================

Release 2.0 is release 1.3's function with 100 clock gates (the five unit
gates and 95 load gates of lp/rtl.patch), laid out anew from synthesis on
release 1.0's outline, pins and grid. ``make lp-final`` runs release 1.0's
stages inside the copy ``build/lp/src`` with ``lp/settings.tcl`` on top of
the flow's settings, and puts release 1.2's spare stage between detailed
placement and the clock tree. The figures below are from the run of commit
d057056, which took 6 min 30 s from the floorplan to the final stage.

Interface
---------

The first floorplan of the gated netlist put 972 lines of the pin section
elsewhere: the pin placer orders the pins by the netlist. The scan stitch
places the scan pins again by the chains' ends, which move too. So the
floorplan and the stitch now read release 1.0's pins back
(``read_def -incremental``), and ``make lp-interface`` finds the outline,
pins, macros and grid equal to release 1.0's after the floorplan, after the
stitch and in the final layout.

The abstract also carries each pin's antenna figures, which follow the port
net's cells and wires. The port cells are therefore placed where release
1.0 has them, with release 1.0's masters (mostly delay cells that its hold
repair chose), fixed and untouched. Their wires are drawn from release 1.0's
routed DEF and held as special nets while the router works. A trial on
release 1.0's own global route showed why: with the wires drawn but not
held, the router moved one of the 301 port nets (``presetn``). Held, all 301
came back unchanged. The first full route then left four markers next to
the port cells, where a cell had landed under a released Metal2 wire or
abutted a released Metal1 via. Placement blockages under the Metal1 and
Metal2 of the released wires, 0.3 um wider, cleared them (0 markers, 20 s
of detailed route against 946 s before). ``make lp-lef`` then found the
abstract equal to release 1.0's byte for byte.

Clock tree
----------

Release 1.0 hangs its five gates on the spine, which has room for no more
than six. Release 2.0 hangs 99 gates on the eight ribs, through 14 feed
buffers of up to eight gates each, and the ``pclk`` gate behind ``pclk``'s
root buffer. The first tree ended late under the three unit gates, whose
registers spread over their whole units, and every other root was padded
to them: 646 balance buffers and 2.52 ns of insertion at the slow corner.
Three rounds that move the latest gates one level up the trunk, and a
tree builder's root buffer of drive 8 as each gate's one buffer, gave:

========================== ========= ========= ===========
figure                     first     R26       release 1.0
========================== ========= ========= ===========
balance buffers            646       303       51
clock buffers              n/a       3,099     1,901
insertion, slow (flow)     2.519 ns  2.252 ns  2.035 ns
skew, slow (flow)          0.216 ns  0.204 ns  0.123 ns
insertion, slow (own)      n/a       2.424 ns  2.215 ns
skew, slow (own)           n/a       0.223 ns  0.175 ns
clock slew, slow (own)     n/a       0.251 ns  0.178 ns
trunk wire on Metal4-5     n/a       94.6%     96.5%
clock wire                 n/a       295.9 mm  200.5 mm
========================== ========= ========= ===========

``make lp-clock-report`` puts the clock network's power at 17.0 mW against
15.6 mW for release 1.0, at the typical corner with every gate open. That
estimate cannot show the saving of the gates, which only the workload's
activity in a whole sign-off run shows.

Routing
-------

At release 1.0's placement density (0.60) the global route left 12 gcell
edges over the adjusted capacity, 5 after the repairs, all round the
TopMetal1 via stacks over pass 1, where the gated trees add their wire.
At 0.55 it left none before the repairs and one or two after them, and
none at all with the repair margin below. The test enable of the 100 gates is one constant net
across the band; its inverter chain ended at 1.09 ns of slew after
extraction, so release 2.0 repairs limits with a 30% margin. The figures at
each judged stage:

============= ============ ============ ========= ========= =====
stage         clk setup    hold (fast)  overflow  markers   cells
============= ============ ============ ========= ========= =====
placed        +0.435       ideal        0 (probe) n/a       58,724
global route  +0.407       +0.100       0, 0      n/a       66,753
final         +0.400       +0.053       n/a       0         66,753
sign-off      +0.416       +0.064       n/a       n/a       n/a
============= ============ ============ ========= ========= =====

Sign-off's slack and electrical groups passed on this layout (39 and 19
items, ``build/signoff/lp_quick``): setup +0.416 ns in ``func`` at the slow
corner and hold +0.064 ns in ``shift`` at the fast corner. No antenna, no
limit fault, and 0 router markers. The spare check passes with 113 clusters,
2.02% of the cell area and 142.7 um at worst, and so do the own clock,
trunk, outline and TopMetal2 checks (``make lp-own``).

Release 1.0's stages were run again after each change to a script that
they run, and gave the same databases and DEF files (routed DEF bc73dcc8).

Sign-off's power group alone, run on this layout after the diodes were
renamed (``build/signoff/lp_power_probe``), read 30.26 mW on the workload
at the typical corner, 8.65 mW of it in the clock network, against the goal
of 46.3 mW and release 1.3's 57.86 mW. Its first run, on an earlier layout
of this flow, had stopped on the two antenna diodes of the frozen interface,
whose names held a port's bus index; they are now named
``frozen_diode_<port>_<n>``.

Not run: the whole sign-off run, so the goals and the clocks, DRC, LVS, IR
and current checks of release 2.0 are still open.
