Oconee-DBF integration notes
============================

Oconee-DBF is placed on the SoC as one hard macro between the video decoder,
on its north edge, and the display controller's write port, on its south edge.
Inside, eight SRAM macros line the two long edges and the logic runs west to
east between them. The block carries its power grid up to TopMetal1 and builds
the clock trees of ``clk`` and ``pclk`` inside. The chip brings the supplies
in on TopMetal2, balances its clocks to the block's clock pins, meets the port
budgets and fills the area. The function and the behaviour at the ports are in
the Oconee-DBF specification and the Oconee-DBF interface.

These notes describe release 4.0 (``ID`` 0x0DBF_0400). It is release 3.0's
function at 120 MHz, made again from synthesis as a new full-mask layout for
the chip's smaller slot, with the pins on release 3.0's edges and in its
order. Its RTL differs from release 3.0's in ``ID`` and in the way the core
takes the committed set back after a core reset (R46, R50), and without a
core reset every output is release 3.0's. The layout uses the floorplan and
flow of R39's final round (routed DEF ``ef33770e...``). The whole sign-off
run R50 judged it in the working tree (SIGNOFF PASS on ``oconee_dbf_area``,
31 checks), and the hand-off views below were written from that run. Each
figure below names its run, and a figure from one of the project's scripts
also names the script.

Releases 1.0 to 3.0 share one outline, one set of pins and one abstract,
which release 4.0 replaces. What each of them gave the chip, with the
revision and spare cells of the metal-fix releases, is under For the chip in
that release's section of the Oconee-DBF release history.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff``, from the routed
database and the whole sign-off run that judged it.

========================== ==================================================
file                       contents
========================== ==================================================
``oconee_dbf.gds``         routed layout, with the kit's cell and SRAM
                           layouts merged in
``oconee_dbf.lef``         abstract: outline, signal pins with their antenna
                           data, the TopMetal1 straps as ``VDD`` and ``VSS``
                           pins, obstructions
``oconee_dbf.v``           routed netlist, scan chains stitched
``oconee_dbf_power.v``     the same netlist with its supply connections
``oconee_dbf_rcmax.spef``  parasitics at maximum RC, for the slow corner
``oconee_dbf_rctyp.spef``  parasitics at nominal RC, for the typical corner
``oconee_dbf_rcmin.spef``  parasitics at minimum RC, for the fast corner
``oconee_dbf_func.sdc``    the block's functional constraints as signed off
``oconee_dbf_shift.sdc``   the block's scan shift constraints as signed off
``oconee_dbf_slow.lib``    timing model at the slow corner (1.08 V, 125 C)
``oconee_dbf_typ.lib``     timing model at the typical corner (1.20 V, 25 C)
``oconee_dbf_fast.lib``    timing model at the fast corner (1.32 V, -40 C)
``trunk.rpt``              share of clock-trunk wire on Metal4 and Metal5 at
                           double width
``current_density.rpt``    grid DC current density against the technology
                           LEF's limits, on the typical run's currents
``scan_chains.tsv``        scan chain order: chain, clock, position and flop
``spares.rpt``             every spare cell with its cluster, kind, place and
                           the tie net of each input
``MANIFEST.txt``           sizes and digests of these files, the commit, and
                           the sign-off run and verdict behind them
========================== ==================================================

The chip takes every view from one manifest. A chip that places the block as
a macro reads the LEF and, at each corner, the Liberty view of that corner.
A chip that times the block flat reads ``oconee_dbf.v`` with the SPEF of the
corner and keeps the block's derates from the SDC. The chip's LVS and GDS
merge take ``oconee_dbf_power.v`` and ``oconee_dbf.gds``. The figures below
are from the views of R50, whose manifest names commit ada838b with one
document, the README, changed in the working tree. The clean clone's views
(R51) come from the same routed DEF, and its manifest names a clean tree.

Outline and pins
----------------

The die is 3381.12 x 971.46 um (3,284,623 um2, 3.480:1), within the chip's
slot of 3,310,609 um2 at 3.5:1. The core is 3365.76 x 956.34 um (3.519:1),
inset 7.68 um from the west and east edges and 7.56 um from the south and
north edges (R50). The Oconee-DBF specification (Floorplan) derives both.
The views describe the block in R0 with the decoder side to the north, which
is the only orientation that sign-off judged. The abstract declares no
symmetry.

The 301 signal pins keep release 3.0's edges, layers, sizes and order. Their
centres, measured from the block's origin at its south-west corner, are
(R50 abstract):

================ ====== ======= ===== ============================================
interface        edge   layer   pins  centres (um)
================ ====== ======= ===== ============================================
metadata in      north  Metal2  34    x 250.08 to 336.48 (``meta_*``)
pixels in        north  Metal2  66    x 310.56 to 388.32 (``pix_*``)
write port       south  Metal2  98    x 3275.04 to 3368.16 (``fbw_*``)
APB              west   Metal3  81    y 204.54 to 363.72 (``apb_*``)
APB clock        west   Metal3  1     y 302.82 (``pclk``)
resets           west   Metal3  2     y 370.86 (``presetn``), 372.54 (``rst_n``)
test controls    west   Metal3  2     y 371.70 (``scan_en``), 373.38 (``test_mode``)
scan             west   Metal3  16    y 166.74 to 804.72 (chains under Scan and test)
core clock       west   Metal3  1     y 485.52 (``clk``)
================ ====== ======= ===== ============================================

As in release 3.0, the metadata and pixel pins interleave between x 310.56 and
336.48 um, and on the west edge ``pclk`` and four scan pins lie among the APB
pins. Pins on the north and south edges stand on a 0.96 um pitch, and on
the west edge at least 0.84 um apart. ``clk`` sits on the track nearest the middle
of the core. A Metal2 pin is 0.20 um wide and reaches 0.72 um into the block.
A Metal3 pin is 0.20 um high and reaches 0.72 um in (``clk`` 0.80 um). Every
pin touches the outline. The abstract gives each pin's rectangle, and
``flow/pins_release_3_0.tsv`` gives release 3.0's, in the same order.

The block's tracks on Metal1 to Metal5 lie on multiples of 0.48 um in x and
0.42 um in y, the kit's pitches, so an origin on such multiples keeps the
pins on the chip's tracks. Inside the block, signals use Metal1 to Metal5 and
the grid uses Metal1, Metal4, Metal5 and TopMetal1. Sign-off found no net
above Metal5 and no supply above TopMetal1 (R50).

Keep-out
~~~~~~~~

The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip
therefore routes nothing across the block below TopMetal2, and it reaches each
pin from outside the outline on the pin's layer: Metal2 from the north and
south, Metal3 from the west. TopMetal2 over the whole outline belongs to the
chip, and the block holds no TopMetal2 shape (R50, ``scripts/check_tm2.py``).
The chip's cells may abut the outline, since the block's cells stay inside its
core.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal. The
SRAMs' array supply is tied to ``VDD`` inside, and there is no second domain,
power switch or level shifter. Metal1 rails follow the rows. Under each
TopMetal1 strap, outside the macros, a 1 um Metal4 strap of the same net
meets every rail of its net and every Metal5 strap that it crosses. Metal5
carries horizontal straps 1.8 um wide, a ``VDD`` and ``VSS`` pair every
52.92 um, which also join the macros' supply pins. TopMetal1 carries vertical
straps 2.2 um wide, which are the block's supply pins in the LEF and the DEF
(Oconee-DBF specification, Power grid).

====== ====== ========== ===================== ===================== ========== ==================
net    straps width (um) first centre, x (um)  last centre, x (um)   pitch (um) extent, y (um)
====== ====== ========== ===================== ===================== ========== ==================
VSS    45     2.2        26.58                 3352.98               75.60      7.34 to 964.12
VDD    44     2.2        64.38                 3315.18               75.60      7.34 to 964.12
====== ====== ========== ===================== ===================== ========== ==================

So the straps alternate ``VSS`` and ``VDD`` every 37.8 um, with 35.6 um of
space between neighbours, and a ``VSS`` strap is the last at the east end
(R50 abstract).

Each Liberty view has the supply pins as ``pg_pin`` groups, ``VDD`` of type
``primary_power`` and ``VSS`` of type ``primary_ground``, with
``voltage_map`` entries of 1.08 V (slow), 1.20 V (typical) or 1.32 V (fast)
for ``VDD`` and 0 V for ``VSS``. Every one of the 301 signal pins names
``VDD`` as its ``related_power_pin`` and ``VSS`` as its
``related_ground_pin`` (R50 views).

TopMetal2 grid
~~~~~~~~~~~~~~

The chip's TopMetal2 straps run east to west across the block and land on the
TopMetal1 straps of the same net through TopVia2 at each crossing. A 2.2 um
strap takes one column of TopVia2, because a 0.9 um cut needs 0.5 um of
TopMetal1 round it (rules TV2.a and TV2.c). Each of the 89 straps must be
crossed by a TopMetal2 strap of its net, since sign-off fed the grid at every
strap (see the drop below). A strap that the chip leaves unfed is reached
only through Metal5 and Metal4 from its neighbours.

The chip's TopMetal2 must keep rule TM2.bR of the kit's layout rules (section
5.25). The rule table of the kit's KLayout deck gives its text as "Min. space
of TopMetal2 lines if, at least one line is wider than 5.0µm and the parallel
run is more than 50.0 µm (Not checked within IND regions)" and its value as
5 um. The plain TopMetal2 spacing (TM2.b) is 2.00 um. Straps across the block
run 3381 um side by side, so a ``VDD`` and a ``VSS`` strap must be at least
5 um apart wherever either is wider than 5 um, and so must any other TopMetal2
line that runs beside them. The technology LEF carries the rule in TopMetal2's
spacing table. In the kit's KLayout deck it is one of the recommended rules,
which a run with those turned off does not check. The block adds nothing to
this check, as it has no TopMetal2 (R50, ``scripts/check_tm2.py``).

Power, current and drop
~~~~~~~~~~~~~~~~~~~~~~~

Power is measured on the workload run of the testbench at 120 MHz, the
activity at full load.

================================= ================ ================ ================
figure (workload run, 120 MHz)    fast             typical          slow
================================= ================ ================ ================
power                             40.95 mW         33.11 mW         27.09 mW
current from ``VDD``              31.0 mA          27.6 mA          25.1 mA
static drop, ``VDD``              0.269%, 3.55 mV  0.265%, 3.17 mV  0.261%, 2.82 mV
static drop, ``VSS``              0.119%, 1.57 mV  0.118%, 1.41 mV  0.116%, 1.26 mV
worst current density, of 80% of  20.8%, ``VDD``   19.1%, ``VDD``   17.5%, ``VDD``
the LEF limit                     Metal1           Metal1           Metal1
================================= ================ ================ ================

The corners are 1.32 V and -40 C (fast), 1.20 V and 25 C (typical) and
1.08 V and 125 C (slow). The typical column is the whole sign-off run of
R50. The fast and slow columns are runs of power and drop alone at those
corners (``make power-corners``, R51), on a clean clone whose routed DEF is
R50's byte for byte. The current is the power over the corner's supply
voltage, and the current density is the project's own check
(``scripts/check_em.py``) on each run's currents. The typical power splits
as follows (R50), against 33.41 mW for release 3.0 on the same workload
(R35):

================================ ==========
power at full load, typical      mW
================================ ==========
clock network                    9.02
registers                        12.27
combinational logic              5.08
SRAM macros                      6.74
total                            33.11
================================ ==========

Of the total, 24.88 mW is internal power, 8.21 mW switching and 0.017 mW
leakage. The power rests on the Liberty power of each corner, the SRAMs'
included, and on activity from a simulation without cell delays, which leaves
out glitch power. It is therefore an estimate. The Liberty views carry timing
alone, with no power groups, so the chip takes the block's power from this
table.

Sign-off's worst ``VDD`` drop lies at ``rebuffer1594``, at x 3273.09, y 109.79
um by the write port's channel, and its worst ``VSS`` drop at
``u_fbw.fbw_data[55]$_DFFE_PP_``, at x 3364.74, y 38.10 um (R50). Release 3.0's
drop was 0.05% a rail (R35). The analysis takes every TopMetal1 strap as an
ideal supply over its whole length, which is sign-off's default for a block,
so it covers only the block's rails, Metal4 and Metal5 straps and vias. The
chip's drop to the straps and along them adds to it, and the specification's
limit of 2% a rail is shared between the two levels.

As an estimate of the drop along a strap, TopMetal1 has 0.021 ohm a square in
the technology LEF, so a 956.78 um strap is 9.1 ohm from end to end. At the
typical corner each ``VDD`` strap carries about 0.63 mA (27.6 mA over 44
straps). Spread evenly, that drops 2.9 mV (0.24%) at the far end of a strap
fed at one end only, and 0.7 mV (0.06%) in the middle of one fed at both
ends. The logic band draws more than the macro rows, so the worst strap
carries more.

In the current-density check on the typical currents the worst ``VSS`` segment
is on Metal1 at 17.4%, and the Metal4 straps reach 7.5% on ``VDD`` (R50). The
TopMetal1 straps carry almost no current there because of the ideal feed. Fed
by the chip, a strap carries about its 0.63 mA share at the typical corner,
0.29 mA/um against the 12 mA/um that 80% of the LEF's TopMetal1 limit allows.

Clocks
------

``clk`` enters at mid-height of the west edge, where a buffer by the pin
drives one double-width Metal5 run to the middle of the band and a balanced
spine runs east and west from there. ``pclk`` enters lower on the west edge
and drives a small tree at the west end (Oconee-DBF specification, Clock
tree). The two clocks are asynchronous, and the chip needs no phase or
frequency relation between them. Their periods must not be shorter than those
signed off: 8.333 ns (120 MHz) for ``clk`` and 20 ns (50 MHz) for ``pclk``
in functional mode, and 40 ns (25 MHz) for both in scan shift. Either clock
may run slower than signed off, or stop outside a reset pulse.

The Liberty views give the clock pins 37.4, 36.5 and 35.9 fF for ``clk`` and
54.6, 50.3 and 46.2 fF for ``pclk`` at the slow, typical and fast corners
(R50 views). The constraints drive each clock pin from an ``sg13g2_buf_4``,
like the other inputs. The chip should keep the transition at these pins at
or below 0.5 ns, the specification's clock-slew limit.

The table gives the rising-edge latency from each clock pin to the register
and SRAM clock pins. The mean is sign-off's, taken midway between the early
and late arrival at each register and averaged over the registers, and the
port budgets count from it (R50). The latest arrival and the skew are the
project's clock check (``scripts/check_clock.tcl``), which takes the late
arrival with the block's derates on sign-off's parasitics of each corner
(``build/signoff/full/parasitics``, R50). The last column is the furthest
that a port register's clock lies from the mean (sign-off, R50).

======== ====== ========== =============== ========== ===============
corner   clock  mean (ns)  latest, derated skew (ns)  port registers
                           (ns)                       off mean (ns)
======== ====== ========== =============== ========== ===============
slow     clk    2.376      2.696           0.261      0.088
slow     pclk   0.877      0.990           0.091      0.043
typical  clk    1.536      1.749           0.179      0.073
typical  pclk   0.546      0.621           0.063      0.030
fast     clk    1.063      1.230           0.145      0.054
fast     pclk   0.362      0.411           0.043      0.020
======== ====== ========== =============== ========== ===============

Functional and shift mode give the same figures at every corner, because the
mode changes only the enables of the clock gates and not the tree. The
latest ``clk`` sink is a register of the horizontal pass
(``u_pass_h.p_st_wdata``) at the slow corner and a configuration register of
the sequencer (``cfg_q`` in ``u_seq.g_entry``) at the typical and fast corners.
The earliest is a register of the vertical pass
(``u_pass_v.g_vertical.g_save``) at the slow corner and the sequencer's
``u_seq.w_slot_q`` at the typical and fast corners. The clock check finds the
worst clock transition inside the block at 0.366 ns at the slow corner
(R50), and sign-off's clock skew figure is 0.247 ns (R50), within the
specification's 0.6 ns. Release 3.0's tree had a mean of 2.34 ns and a
derated latest arrival of 2.424 ns at the slow corner (R35). That arrival
rests on the clock check's own extraction, which gives this layout's latest
arrival 0.131 ns earlier than sign-off's parasitics do (R50).

For clock balancing, take the mean as the block's insertion delay at its
``clk`` and ``pclk`` pins. The chip's registers that talk to the block then
see their clock edge when the block's registers see theirs, which is what the
port budgets assume. For example, at the slow corner the chip delivers ``clk``
to the block's pin 2.376 ns ahead of the edge at the decoder's registers, and
1.063 ns ahead at the fast corner. The block's port registers lie within
0.088 ns of the mean, and both the block's port timing and the Liberty views
include that spread, so the chip adds no margin of its own for it.

The Liberty views carry the latency as the clock-tree-path arcs of ``clk`` and
``pclk``, as a function of the transition at the pin, scaled by the block's
derates (late 1.092 on the maximum, early 0.95 on the minimum). For ``clk``
at the slow corner and a sharp edge they give 2.004 ns and 2.611 ns (R50
views). Balance to the mean, and time the chip with the views' arcs or flat
from the netlist and the corner's SPEF.

Ports and budgets
-----------------

Each port belongs to one clock, as listed below. Every crossing between
``clk`` and ``pclk`` lies inside the block and goes through a two-stage
synchroniser or into a register that a synchronised handshake enables (171
crossings, R50). The chip declares the two clocks asynchronous. The block was
timed with each input driven by an ``sg13g2_buf_4`` and each output loaded
with 10 fF, and the hand-off SDC files keep both.

A budget is the time that the chip uses outside the block, before an input pin
or after an output pin, counted from the mean clock arrival at the block's
registers (Oconee-DBF interface, Ports). The hand-off SDC writes each port
delay against the register clock pin that sign-off took at that mean:
``u_top_store2.rdata_q[9]$_DFFE_PP_/CLK`` for ``clk`` and
``u_apb.y_stride_q[9]$_DFFE_PP1P_/CLK`` for ``pclk`` (R50). The
minimum is 0 ns on every budgeted port, so the chip holds an input until at
least the mean arrival, and an output does not change before it.

=============== ====== ============================================ ============ ==============
group           clock  ports                                        functional   shift
=============== ====== ============================================ ============ ==============
decoder in      clk    ``pix_valid``, ``pix_data``, ``meta_valid``, 3.8 ns in    3.8 ns in
                       ``meta_data``
decoder out     clk    ``pix_ready``, ``meta_ready``                4.7 ns out   4.7 ns out
write port in   clk    ``fbw_ready``                                3.8 ns in    3.8 ns in
write port out  clk    ``fbw_valid``, ``fbw_addr``, ``fbw_data``    4.7 ns out   4.7 ns out
APB in          pclk   ``apb_psel``, ``apb_penable``,               10 ns in     10 ns in
                       ``apb_pwrite``, ``apb_paddr``,
                       ``apb_pwdata``
APB out         pclk   ``apb_prdata``, ``apb_pready``,              10 ns out    10 ns out
                       ``apb_pslverr``
scan in         clk    ``scan_in[0]`` to ``scan_in[6]``             3.8 ns in    10 ns in
scan out        clk    ``scan_out[0]`` to ``scan_out[6]``           4.7 ns out   10 ns out
scan in         pclk   ``scan_in[7]``                               3.8 ns in    10 ns in
scan out        pclk   ``scan_out[7]``                              4.7 ns out   10 ns out
test controls   clk    ``scan_en``, ``test_mode``                   held at 0    10 ns in,
                                                                                 held at 1
resets          clk    ``rst_n``                                    asynchronous asynchronous
resets          pclk   ``presetn``                                  asynchronous asynchronous
=============== ====== ============================================ ============ ==============

As sign-off timed the ports, the signed-off layout leaves 0.748 ns of setup
at the slow corner on the write port's outputs (``fbw_addr[18]``) and
1.164 ns on its input ``fbw_ready``. The least hold at a port is 0.136 ns at
the fast corner, from ``scan_in[7]`` in both modes, and on the outputs it is
0.203 ns on ``apb_prdata[15]`` (R50).

Resets
------

Both resets are active low and asynchronous. Asserting one resets its domain
at once, and the release passes a two-stage synchroniser of the domain's clock
inside the block, so the chip needs no timing relation between a release and
either clock (Oconee-DBF specification, Clocks and resets).

=========== ======= ============================ ===================================
reset       domain  minimum length               after the release
=========== ======= ============================ ===================================
``rst_n``   clk     80 ns (9.6 ``clk`` cycles    ``meta_ready`` rises at most 3
                    at 120 MHz)                  ``clk`` cycles after ``rst_n``
                                                 rises. With a set committed, the
                                                 core holds it again at most 16
                                                 ``clk`` and 8 ``pclk`` cycles
                                                 after ``rst_n`` rises, ``BUSY``
                                                 is high and a picture start waits
                                                 until then. ``pix_ready`` rises
                                                 only for a picture's first MB,
                                                 from the edge after its start
``presetn`` pclk    80 ns (4 ``pclk`` cycles)    ``apb_pready`` stays low for 2
                                                 ``pclk`` cycles after ``presetn``
                                                 rises
=========== ======= ============================ ===================================

Each reset is held low for at least 80 ns, 4 ``pclk`` cycles and 9 ``clk``
cycles, whichever is longest. At the signed-off clocks that is the table's
80 ns. Both clocks must run for the whole reset pulse. Each domain learns of
the other's reset only through a synchroniser, and the minimum covers that
synchroniser plus one cycle at the slower clock. Either reset may be asserted
alone or both together. A core reset alone drops the picture in flight, and
the next picture waits for the committed set as the table gives. An APB reset
alone returns the registers to their defaults, after which software
commits a set before the next picture or that picture is dropped (Oconee-DBF
interface, Resets). In test mode the reset synchronisers pass ``rst_n`` and
``presetn`` straight through to the flops, so the chip holds both high during
scan shift.

Scan and test
-------------

The block has full scan in eight chains, seven on ``clk`` and one on ``pclk``,
so no chain changes clock and none needs a lock-up latch. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``, and its pins are on the west edge.

====== ====== ==================== ===================== =========
chain  clock  ``scan_in``, y (um)  ``scan_out``, y (um)  flops
====== ====== ==================== ===================== =========
0      clk    166.74               238.98                1,149
1      clk    273.42               318.78                1,149
2      clk    323.82               376.32                1,149
3      clk    400.26               424.62                1,149
4      clk    473.76               479.22                1,149
5      clk    548.10               567.00                1,149
6      clk    641.76               804.72                1,149
7      pclk   196.14               730.80                364
total                                                    8,407
====== ====== ==================== ===================== =========

The pin places are R50's abstract and the chain lengths its
``scan_chains.tsv``, which gives the order of every chain. The test program
must take release 4.0's ``scan_chains.tsv``. The project's scan shift
simulation through all eight chains on the routed netlist passes (R50:
seven chains of 1,149 flops on ``clk`` and one of 364 on ``pclk``).

Shift runs at 25 MHz (40 ns) on both ``clk`` and ``pclk``, with ``scan_en``
and ``test_mode`` high and both resets high. A full load takes 1,149 shift
cycles, 46 us at that rate. The clock gates' test enable is ``scan_en |
test_mode``, so all gated clocks run in test mode. In functional use the chip
must hold ``scan_en`` and ``test_mode`` at 0. The functional constraints and
views take both as constants.

SRAM test pins
~~~~~~~~~~~~~~

The eight SRAM macros are the kit's ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (3),
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (4) and
``RM_IHPSG13_1P_256x16_c2_bm_bist`` (1). Their wrappers tie the test pins as
follows.

========= ==================================================================
value     macro pins
========= ==================================================================
0         ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
          ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
all ones  ``A_BM``
1         ``A_DLY``
========= ==================================================================

Each of the 1,510 tied pins has a tie cell of its own, which drives nothing
else. The tie cells lie 53 to 259 um from their pins, centre to centre along
x plus y, and half of them within 70 um (R50 layout). No BIST controller
and no memory test pin reaches the block's boundary, so the chip's memory test
cannot reach the arrays. Scan covers the wrappers' flops round each macro, the
read-data capture flops included, but not the arrays.

Revision and spare cells
------------------------

Bit ``n`` of ``ID[7:0]`` has a tie-high cell ``u_high`` and a tie-low cell
``u_low`` in ``u_apb.g_revision[n].u_revision``, and both drive the bit's
logic, which gives 1 when the tie-high drives its first input and the
tie-low its second, and 0 the other way round. Every bit reads 0. The
sixteen cells lie in the APB unit at the west end, with their origins in x
16.8 to 39.4 um and y 313.7 to 578.3 um (R50 layout). A metal-only fix flips
a bit by swapping the two cells' output wires in metal and via layers alone,
as in release 2.0, where a trial did so on Metal1 to Metal3 and Via1 to Via2
(R28). The trial on release 4.0's layout flipped bit 0 from 0 to 1 on two
cells, on Metal1 to Metal3 and Via1 to Via2, with no router marker (R50).

The layout holds 112 complete spare clusters of 16 cells, 1.99% of the
standard-cell area, and every logic cell has a whole cluster within 150 um
(134.5 um at worst, at a cell of the vertical pass ``u_pass_v``). None is
used (R50, ``scripts/check_spares.py``). ``spares.rpt`` lists every spare
cell, and the Oconee-DBF release history (Release 1.2, Spare cells)
describes the clusters and how a metal fix uses them.

Fill and density
----------------

The block is delivered unfilled. Its GDS holds the routed block with the kit's
standard-cell and SRAM layouts merged in, the 75,762 filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells, R50 layout), the pin
shapes with their labels and the placement boundary. It holds no metal fill on
any layer, no Activ or GatPoly fill, no TopMetal2, no seal ring and no
passivation opening.

The kit's density rules ran on the GDS of release 4.0's previous layout
(routed DEF ``c1b9caa1...``, ``make decks-density``, R48), not on this one.
Without fill that block was under the minimum of every metal layer and of
Activ, and over no maximum:

=========== =============== =================================================
layer       block, global   rules with markers (worst 800 um window)
=========== =============== =================================================
Activ       32.18%          AFil.g (min 35%)
GatPoly     19.15%          none (min 15%)
Metal1      30.33%          M1.j (min 35%); M1Fil.h passes
Metal2      20.31%          M2.j; M2Fil.h (12.17%, min 25%)
Metal3      23.86%          M3.j; M3Fil.h (14.84%)
Metal4      24.01%          M4.j; M4Fil.h (13.31%)
Metal5      12.88%          M5.j; M5Fil.h (10.08%)
TopMetal1   5.70%           TM1.c (min 25%)
TopMetal2   0.00%           TM2.c (min 25%)
=========== =============== =================================================

So the chip's fill must cover the block's whole area on Activ, Metal1 to
Metal5, TopMetal1 and TopMetal2, to these limits of the kit's density deck:

=========================== =============================================
rules                       limit
=========================== =============================================
M1.j to M5.j, M1.k to M5.k  Metal1 to Metal5, 35% to 60% over the whole
                            area
M1Fil.h to M5Fil.h,         Metal1 to Metal5 with their fill, 25% to 75%
M1Fil.k to M5Fil.k          in every 800 x 800 um window
TM1.c, TM1.d                TopMetal1, 25% to 70% over the whole area
TM2.c, TM2.d                TopMetal2, 25% to 70% over the whole area
AFil.g, AFil.g1             Activ, 35% to 55% over the whole area
AFil.g2, AFil.g3            Activ, 25% to 65% in every 800 x 800 um window
GFil.g                      GatPoly, at least 15% over the whole area
=========================== =============================================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so a fill
step that respects the abstract leaves the block empty, and the fill has to be
made on the merged GDS. For example, the block's TopMetal1 is only its 89
straps, which cover 5.7% of the outline (R50 abstract) against the 25%
minimum of TM1.c, and its TopMetal2 is empty.

Timing views and models
-----------------------

Each Liberty view is a timing model of the routed block at one corner, written
by the router's timer from the routed functional constraints without their
driving cells, and timed with the SPEF of the same corner. Its timing checks
at the ports carry the block's derates (late cell delays 1.092, which is 5%
OCV and 4% aging, late nets 1.05, early cells and nets 0.95). The
clock-to-output and clock-tree arcs are scaled by the late factor of 1.092 or
the early factor of 0.95 after the model is written, which leaves the late
ones a few ps pessimistic on their wire share. The arcs carry no clock
uncertainty, so the chip applies its own at the ports. Only the
minimum-period values of ``clk`` and ``pclk`` include the 0.28 ns setup
uncertainty. Path exceptions written with ``-to`` do not enter the models,
which concerns only the crossings inside the block. Every view has the 301
signal pins and 558 timing groups (R50 views).

On sign-off's own parasitics, the router's timer reads this layout's worst
paths slower than sign-off's timer, which costs those endpoints 0.05 to 0.21
ns of setup and 0.003 to 0.037 ns of hold against sign-off (R50,
``scripts/correlation.py``). The views are written by that timer, so their
late arcs lean to the safe side of sign-off, while their early arcs may be as
much too long. The chip should allow for that in its hold margin at the
block's ports.

========= =============== =============== ================================= ==========
corner    cells           SRAMs           libraries                         SPEF
========= =============== =============== ================================= ==========
slow      1.08 V, 125 C   1.08 V, 125 C   kit set-up copies, tighter limits ``rcmax``
typical   1.20 V, 25 C    1.20 V, 25 C    the kit's as installed            ``rctyp``
fast      1.32 V, -40 C   1.32 V, -55 C   kit set-up copies, tighter limits ``rcmin``
========= =============== =============== ================================= ==========

The kit set-up copies hold the Grade 2 transition limits. The SRAMs have
Liberty views at all three corners, so no timing figure rests on a
typical-only SRAM model. At the fast corner the kit characterises the SRAMs
at -55 C and the cells at -40 C.

The SPEF files are the extractions that sign-off timed in R50, for flat timing
with ``oconee_dbf.v``. The kit's extraction rules are nominal only, so
sign-off takes maximum and minimum RC as the nominal capacitance times 1.12
and 0.88, and it times the slow corner with ``rcmax``, the typical with
``rctyp`` and the fast with ``rcmin``. Sign-off's extractor takes the
double-width clock trunks at their layer's single width, so the SPEF files
give those wires twice their drawn resistance and less than their drawn
capacitance (R40). Timing with them is pessimistic on the trunks.

Sign-off's slack inside the block, in both modes (R50):

========= ============== ==============
corner    setup (ns)     hold (ns)
========= ============== ==============
slow      +0.500         +0.356
typical   +1.846         +0.219
fast      +2.446         +0.110
========= ============== ==============

The two SDC files are the block's constraints as signed off, written from the
routed design. They hold the clocks, an uncertainty of 0.28 ns for setup and
0.05 ns for hold, the derates, the case analysis on ``scan_en`` and
``test_mode``, the port budgets against their reference register pins, the
drivers and loads, the two-cycle reads of the top-neighbour stores, the
crossing bounds, and transition limits of 1.0 ns on data and 0.5 ns on clock
paths. The driving cells are named without their library, so they bind at any
corner. The files serve to time the block alone or flat in the chip, where the
chip's constraints take the place of the port budgets. A chip that times the
block flat keeps at least these derates, since the aging share is part of the
grade.

The power, the current, the IR drop and the current density rest on the
Liberty power of each corner and on activity from a simulation without cell
delays, so they are estimates. LVS took each SRAM as the kit's layout,
checked against its own GDS and at its edge (R50).

Changes from release 3.0
------------------------

The LEF abstract changes in these ways, and in no other:

- The outline is 3381.12 x 971.46 um, against 3788.16 x 1092.42 um. The
  obstructions on Metal1 to TopMetal1 cover the new outline.
- North edge: the 100 pins keep their places (x 250.08 to 388.32 um).
- South edge: the 98 pins move 360.96 um west as one group, from x 3636.00
  to 3729.12 um to x 3275.04 to 3368.16 um.
- West edge: the 103 pins are mapped into y 166.74 to 804.72 um, against
  207.90 to 850.50 um, linearly on each side of ``clk``, which moves from
  y 546.42 to 485.52 um. Each west pin moves 41.16 to 60.90 um south.
- Every signal pin keeps its name, direction, layer, size and place in the
  order of its edge (``flow/pin_order.py --check`` against release 3.0's
  table passes on R50's abstract). Its antenna figures are those of the new
  layout.
- Supply pins: ``VDD`` has 44 TopMetal1 rectangles and ``VSS`` 45, against
  50 each in release 3.0. They keep release 3.0's width and x places, the
  straps east of the new outline are gone, and each runs from y 7.34 to
  964.12 um.

What was not run
----------------

- Any metal fill, the kit's extra DRC rules on release 4.0's GDS, and its
  density rules on this layout's GDS.
- The kit's extra DRC rules in the whole run (``[decks] extra_rules =
  false``). Sign-off ran 590 rules of the kit's deck with no marker (R50).
- A report of the clock pins' transitions at the chip's boundary.
- The IR drop with the chip's feed points, and any dynamic drop.
- Power at a fast corner at high temperature, which the kit does not
  characterise.
- Timing of scan capture (``test_mode`` high, ``scan_en`` low), ATPG and any
  memory test.
- TM2.bR against the chip's TopMetal2.
- A comparison of the Liberty views with flat timing of release 4.0.
- A read of the Liberty views in a power-aware tool. OpenSTA and the
  router's timing session read the ``pg_pin`` types but show neither the
  related pins nor the voltages.
