R01: first synthesis and the lane count
=======================================

The first synthesis took the full RTL at ``LANES = 8`` and then at 4, with
registers kept under their RTL names and before scan. The counts by unit are
in the specification's size table.

================ ======== ======= ==============
LANES            cells    flops   std-cell area
================ ======== ======= ==============
8                55,803   8,952   0.86 mm2
4                50,922   8,650   0.80 mm2
================ ======== ======= ==============

Both are far from the planned 31,000. We set ``LANES = 4``, the nearer, and
corrected the planned size to about 51,000 in the specification with its
reason. The estimate gave each unit about half of what it holds in flops, and
the P stage shares its filters, so the lane count moves only pass 2 and
deringing. The specification's limit of 62,000 cells still holds with room
(the size check allows 1.5 times that).

At 8 lanes the P stage had first been built with one filter a lane and came
to 87,000 cells for the P stage alone. Pass 1 receives one row's segment a
cycle through the single read port, so it now runs every row through one
filter, and pass 2 has ``LANES / 4`` filters.

At 4 lanes the workload measures 152.26 cycles a MB (609 against the goal of
1,024). At 8 lanes it was 125.03 (1,000).
