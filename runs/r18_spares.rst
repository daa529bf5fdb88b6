R18: spare cells of release 1.2
===============================

Release 1.1 had no spare cells, so any later fix would have needed new base
masks. Release 1.2 adds clusters of spare cells to the routed layout of 1.1,
so that a later fix can be made in metal and via layers alone. The stage is
``flow/eco/spares.tcl``, which plans the sites with ``eco/spares_plan.py``,
and ``scripts/check_spares.py`` judges the result on the final DEF
(``make check-spares``). The figures below are from the layout of R17.

The cluster
-----------

A cluster holds what a typical logic fix needs, one or two of each:

========= ================ ===== ============================
kind      cell             count inputs tied
========= ================ ===== ============================
``nand2`` sg13g2_nand2_1   2     A, B
``nor2``  sg13g2_nor2_1    2     A, B
``inv``   sg13g2_inv_1     2     A
``a21oi`` sg13g2_a21oi_1   1     A1, A2, B1
``o21ai`` sg13g2_o21ai_1   1     A1, A2, B1
``mux2``  sg13g2_mux2_1    1     A0, A1, S
``xor2``  sg13g2_xor2_1    1     A, B
``buf``   sg13g2_buf_1     1     A
``flop``  sg13g2_sdfrbpq_1 1     D, SCD, SCE, CLK, RESET_B
``tielo`` sg13g2_tielo     4     (drives the 27 inputs above)
========= ================ ===== ============================

Two of the simplest gates come in each cluster because a fix most often
needs an extra inversion or an extra AND or OR term, and a second one saves
a trip to the next cluster. The flop is the design's own scan flop, so that
a fix that adds state can join a chain later in the same way as the rest.

Every input is tied low, 8, 8, 8 and 3 inputs to the four tie cells, since
the kit's Liberty allows a fanout of 8. Outputs are open. The flop's clock
is tied low as well, so it adds no sink to the signed-off clock trees and
draws no clock power, and its reset is tied low too, which holds it at 0.
Its scan pins are tied low and it is in no chain. A fix that uses the flop
joins its clock pin to the nearest leaf net of its clock and its reset to
the domain's reset net, in metal. Instances are named
``spare_<cluster>_<kind>_<n>`` and tie nets ``spare_<cluster>_tie_<n>``, so
a script finds each by cluster and kind, and the stage sets every spare
dont_touch, so that the later repair, route and final stages leave them
as they are (they do: the final layout holds all 1,920).

Sites
-----

The stage counts 120 clusters from the area share it aims at (2.2% of the
standard cells) and places them in two steps. First a hexagonal cover of the
logic puts a site within 130 um of every logic cell (the 150 um of the
specification less 20 um for the spread of a cluster's cells about its
site), which took 88 clusters. The other 32 split the region of whichever
cluster serves the most logic area, so that they follow the density. A site
lies on free rows within 60 um of logic, and clear of macros, halos and the
edges of the fences; a cluster whose site is inside a fence joins that
fence's group (six clusters in the APB unit's west fence).

The cells of a cluster go into free sites around its site, written by the
stage itself, and the legaliser then runs with every other cell locked. It
moved no start cell and no spare. Each cell lies at most 15.1 um from its
site.

The first layout changed the LEF: the router had moved the wires of two
port nets (``fbw_data[59]`` at the write-port pins, ``apb_pwdata[7]``
across the west fence) beside clusters that sat on them, and the abstract's
antenna figures follow those wires. Spare cells now keep 6 um off every pin,
via and Metal1 or Metal2 shape of a port net. The Metal3 wires of the APB
pins cross the whole west fence, and spares may lie under them, or the
fence's cells would have no cluster within reach. The LEF then equalled
release 1.0's.

Figures
-------

``make check-spares`` on the final DEF of R17:

=================================== ================== ====================
figure                              required           measured
=================================== ================== ====================
complete clusters                   every cluster      120 of 120
inputs tied within their cluster    every input        3,240, 0 faults
coverage: a whole cluster within    every logic cell   63,445 cells, worst
150 um                                                 131.0 um
spare area, share of standard cells 1.5% to 3%         22,861 um2, 2.20%
spread: bin correlation (250 um)    0.6 or more        0.73
spread: cluster share against logic 0.6 to 1.6         0.83 to 1.59
share, units with 4% of the logic
=================================== ================== ====================

The passes, the transpose and the deringing unit hold 64.7% of the logic
area and 56.7% of the clusters. The top level's 16.2% is the clock tree and
the repair buffers, which lie along the data path and draw clusters as the
units do. Per unit:

============== ========= ========== ======
unit           logic %   clusters % ratio
============== ========= ========== ======
u_pass_h       22.8      20.3       0.89
u_pass_v       21.4      18.3       0.85
top level      16.2      20.5       1.27
u_dering       11.5      10.1       0.88
u_transpose    8.8       8.0        0.91
u_seq          4.5       3.7        0.83
u_apb          4.2       4.7        1.12
============== ========= ========== ======

The check fails with its own message on each of four broken copies of the
DEF (``make check-spares-selftest``): one whole cluster taken out (coverage:
352 cells without a cluster within reach, worst 215.8 um), one cell taken out
(clusters), one input left floating (ties) and every cluster crowded to the
west end (spread). It also fails on a missing or truncated DEF and on
release 1.1's, which has no spares.

``doc/images/eco2_cells.png`` shows the cells that ECO 2 added, the
clusters and the new read cones in the west fence, with the macros (``make
eco2-picture``; a copy of the generated
``build/eco2/src/build/flow/eco_cells/oconee_dbf.png``).

Left open
---------

The spread bar catches crowding, not an even grid: the logic is spread
almost evenly along the block, and an even grid of 120 clusters scored 0.44
to 0.71 on the correlation in trials of the check. The dense units get a
little less than their share because 88 of the 120 clusters are needed for
coverage alone. No fix has been made with a spare yet, so the spares' own
timing and their clock and reset wiring rest on the description above.
