R38: floorplan of release 4.0, three candidates on the smaller outline
======================================================================

Release 4.0 takes release 3.0's function into a slot of at most 3,310,609
um2 at 3.5:1. The floorplan stage derives the outline from that area in
whole sites and rows: a die of 3403.68 x 971.46 um (3,306,539 um2, 3.504:1)
and a core of 3388.32 x 956.34 um. Release 3.0's synthesized netlist was
placed on three floorplans, each designed from the data flow, and judged at
placement (with the routing probe) and, for two of them, at the global
route stage with the clock tree and repairs in. The slow corner, scan flops,
clock gates, OCV and both uncertainties are in every figure. Each candidate
is one settings file in ``flow/candidates``, sourced at the end of
``flow/settings.tcl`` in a copy of the working tree with its own build
folder.

The candidates
--------------

A, pockets between the stores (``pockets_between_stores.tcl``)
    Release 3.0's rows, shrunk. The south row keeps its four buffers with
    33.44 um gaps and the write port's channel at the east end. The north
    row spreads the three top-neighbour stores over the width, with two
    pockets of 324 um between them.

B, stacked buffers (``stacked_buffers.tcl``)
    The input and deblocked buffers as two stacked pairs at the south-west
    and south-east corners, 105.84 um apart (two halos and a capture band),
    so that the logic reaches the south edge between them.

C, one open stretch (``open_north_west.tcl``)
    A's south row, and the three stores side by side at the east end of the
    north row, 20 um apart, leaving one open stretch of 608 um beside the
    pin channel for the window unit and pass 1.

.. image:: ../doc/images/area_candidate_a.png
   :width: 340
.. image:: ../doc/images/area_candidate_b.png
   :width: 340
.. image:: ../doc/images/area_candidate_c.png
   :width: 340

The routing demand maps (RUDY, ``flow/congestion_picture.tcl`` on each
placed DEF) are ``doc/images/area_candidate_*_congestion.png``.

Figures
-------

============================================ ========== ========== ==========
figure                                       A          B          C
============================================ ========== ========== ==========
placed setup, ``clk`` (slow, ideal clocks)   +1.025 ns  +1.338 ns  +1.076 ns
routing probe overflow, placed               10 edges   73 edges   1 edge
worst transition at a macro data pin         0.321 ns   0.773 ns   0.324 ns
limit faults, placed                         0          13         0
global route stage, overflow (after repair)  75 (62)    not run    1 (1)
global route stage, setup (slow)             +0.789 ns  not run    +0.808 ns
global route stage, hold (fast)              +0.100 ns  not run    +0.100 ns
utilization at global route                  70.1%      n/a        70.4%
============================================ ========== ========== ==========

A's overflow sits at the mouth of the pocket between ``u_top_store0`` and
``u_top_store1``: 53 of its 75 edges lie within x 1200 to 1400 um and y 500
to 600 um. Of the 2,260 cells in that pocket, 1,949 belong to pass 1, and
every wire between them and the rest of pass 1 passes that 244 um mouth.
The other pocket holds 2,131 cells of pass 2. The demand map shows the
densest band along the top-store capture fences, where the pockets' wires
join it.

B puts the lower macro of each pair behind its partner, so that its pins
face a channel whose ends are the only way in. Its worst placed transition
is 0.773 ns at ``u_dbk_buf0.u_macro/A_DIN[34]``, over the macro's 0.6 ns
pin limit, and 13 nets are over a limit. The overflow lies at the ends of
the inner channels and at the corners of the band above the pairs. B's
setup is the best, since the logic is more compact, but its faults are
structural, so it was not routed.

C has one overflow edge at global route, one Metal2 track over at x 1498
um, y 490 um, in the band under ``u_top_store0``, and its placed timing and
macro transitions are those of A.

Choice
------

C is taken. It keeps A's data flow (decoder pins and window unit in the
north-west, write port at the south-east) and removes the pockets'
congestion, at no cost in setup. The outline, the rows and the pins'
places are in the specification (Floorplan).

A Metal2 adjustment of 0.6 in place of 0.65 was tried on C once and left
two overflow edges, one more than 0.65, at other places, so the setting
stays at 0.65. The last edges are single tracks in the band that change
place from run to run, and the detailed route leaves no marker on them.
A and B were placed again with 0.6 (A: 2 edges, +1.025 ns; B: 150 edges,
16 limit faults, 1.705 ns at ``u_dbk_buf0.u_macro/A_ADDR[0]``), which
changes none of the comparison.

Not run: B's clock tree, global route and detailed route. A was routed
once, on its first run, and left no router marker.
