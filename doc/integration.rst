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

The layout is that of release 1.0. ``make signoff`` built it from a clean
checkout and signed it off in run R12 (SIGNOFF PASS), and rebuilt it with
the same figures at the release commit in run R14, where the release bars
passed too. Each figure below names its run, and a figure from one of
the project's scripts also names the script.

Releases 1.1 to 3.0 keep release 1.0's outline, pins and abstract. What
each of them changed for the chip, with its revision and spare cells, is
under For the chip in the section of that release in the Oconee-DBF release
history.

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
                           LEF's limits
``scan_chains.tsv``        scan chain order: chain, clock, position and flop
``MANIFEST.txt``           sizes and digests of these files, the commit, and
                           the sign-off run and verdict behind them
========================== ==================================================

Outline and pins
----------------

The outline is 3788.16 x 1092.42 um (4,138,261.7 um2) and has been fixed since
RTL freeze. The block's rows and macros lie in the core, which is inset
7.68 um from the west and east edges and 7.56 um from the south and north
edges (core 3772.80 x 1077.30 um). The views describe the block in R0 with the
decoder side to the north, which is the only orientation that sign-off judged.
The abstract declares no symmetry.

====== ======= ===== ======================================== ===================== ==========
side   layer   pins  ports                                    span (um)             pitch (um)
====== ======= ===== ======================================== ===================== ==========
north  Metal2  100   ``pix_*``, ``meta_*``                    x 250.08 to 388.32    0.96
south  Metal2  98    ``fbw_*``                                x 3636.00 to 3729.12  0.96
west   Metal3  103   ``clk``, ``pclk``, ``rst_n``,            y 207.90 to 850.50    0.84 or more
                     ``presetn``, ``apb_*``, ``scan_*``,
                     ``test_mode``
====== ======= ===== ======================================== ===================== ==========

Spans are pin centres measured from the block's origin at its south-west
corner (R12 layout). A Metal2 pin is 0.20 um wide and reaches 0.72 um into the
block. A Metal3 pin is 0.20 um high and reaches 0.72 um in (``clk`` 0.80 um).
Every pin touches the outline. ``clk`` sits at mid-height of the west edge, at
y 546.42 um. The block's tracks on Metal1 to Metal5 lie on multiples of
0.48 um in x and 0.42 um in y, the kit's pitches, so an origin on such
multiples keeps the pins on the chip's tracks.

Inside the block, signals use Metal1 to Metal5, and the grid uses Metal1,
Metal5 and TopMetal1. Sign-off found no net above Metal5 and no supply above
TopMetal1 (R12).

Keep-out
~~~~~~~~

The abstract obstructs Metal1 to TopMetal1 over the whole outline. The chip
therefore routes nothing across the block below TopMetal2, and it reaches each
pin from outside the outline on the pin's layer: Metal2 from the north and
south, Metal3 from the west. TopMetal2 over the whole outline belongs to the
chip, and the block holds no TopMetal2 shape (R12, ``scripts/check_tm2.py``).
The chip's cells may abut the outline, since the block's cells stay inside its
core.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal. The
SRAMs' array supply is tied to ``VDD`` inside, and there is no second domain,
power switch or level shifter. Metal1 rails follow the rows, Metal5 carries
horizontal straps 1.8 um wide with a ``VDD`` and ``VSS`` pair every 52.92 um,
and TopMetal1 carries vertical straps 2.2 um wide (Oconee-DBF specification,
Power grid). The TopMetal1 straps are the block's supply pins in the LEF and
the DEF.

====== ====== ========== ===================== ========== ==================
net    straps width (um) first centre, x (um)  pitch (um) extent, y (um)
====== ====== ========== ===================== ========== ==================
VSS    50     2.2        26.58                 75.60      7.3 to 1085.1
VDD    50     2.2        64.38                 75.60      7.3 to 1085.1
====== ====== ========== ===================== ========== ==================

So the straps alternate ``VSS`` and ``VDD`` every 37.8 um, with 35.6 um of
space between neighbours, and the last ``VDD`` strap is centred at x
3768.78 um (R12 layout).

TopMetal2 grid
~~~~~~~~~~~~~~

The chip's TopMetal2 straps run east to west across the block and land on the
TopMetal1 straps of the same net through TopVia2 at each crossing. A 2.2 um
strap takes one column of TopVia2, because a 0.9 um cut needs 0.5 um of
TopMetal1 round it (rules TV2.a and TV2.c). Each of the 100 straps must be
crossed by a TopMetal2 strap of its net, since that is how sign-off fed the
grid (see the drop below). A strap that the chip leaves unfed is reached only
through Metal5 from its neighbours.

The chip's TopMetal2 must keep rule TM2.bR of the kit's layout rules (section
5.25). The rule table of the kit's KLayout deck gives its text as "Min. space
of TopMetal2 lines if, at least one line is wider than 5.0µm and the parallel
run is more than 50.0 µm (Not checked within IND regions)" and its value as
5 um. The plain TopMetal2 spacing (TM2.b) is 2.00 um. Straps across the block
run 3788 um side by side, so a ``VDD`` and a ``VSS`` strap must be at least
5 um apart wherever either is wider than 5 um, and so must any other TopMetal2
line that runs beside them. The technology LEF carries the rule in TopMetal2's
spacing table. In the kit's KLayout deck it is one of the recommended rules,
which a run with those turned off does not check. The block adds nothing to
this check, as it has no TopMetal2.

Current and drop
~~~~~~~~~~~~~~~~

At full load the block draws 48.9 mA from ``VDD`` at the typical corner
(1.20 V, 25 C), which is the 58.7 mW that sign-off measured with the activity
of the workload run (R12). That is about 1 mA for each ``VDD`` strap. The
worst-current condition is the fast corner (1.32 V, -40 C), where the same
activity draws 54.7 mA (72.2 mW, run R12), 1.1 mA a strap. The slow corner
(1.08 V, 125 C) draws 43.9 mA (47.4 mW).

================================ ==========
power at full load (R12)         mW
================================ ==========
clock network                    16.7
registers                        31.2
combinational logic              4.6
SRAM macros                      6.2
total                            58.7
================================ ==========

Leakage is 0.016 mW of this at 25 C. The power rests on the typical libraries,
the SRAMs' typical Liberty power and activity from a simulation without cell
delays, which leaves out glitch power. It is therefore an estimate.

Sign-off's static drop is 0.081% on ``VDD`` (0.971 mV) and 0.068% on ``VSS``
(0.816 mV) at the typical corner, and 0.083% on ``VDD`` (1.09 mV) at the fast
corner (R12). That analysis takes all 50 TopMetal1 straps of each net as
ideal supplies over their whole length, which is sign-off's default for a
block, so it covers only the block's Metal1 rails, Metal5 straps and via
stacks. The chip's drop to the straps and along them adds to it, and the
specification's limit of 2% a rail is shared between the two levels.

As an example of the drop along a strap, TopMetal1 has 0.021 ohm a square in
the technology LEF, so one strap is 10.3 ohm from end to end. With 1 mA
spread evenly, a strap fed at one end only drops 5.0 mV (0.42%) at the far
end, one fed at both ends drops 1.3 mV (0.10%) in the middle, and one crossed
by TopMetal2 every 200 um drops about 0.04 mV. The logic band draws more than
the macro rows, so these are estimates.

The project's current-density check (``scripts/check_em.py``, R12) found the
worst grid segment on Metal1, at 19.4% of the limit on ``VDD`` and 17.6% on
``VSS`` at the typical corner, and 21.9% on ``VDD`` at the fast corner, where
the limit is 80% of the technology LEF's. In that analysis the TopMetal1
straps carry almost no current because of the ideal feed. Fed by the
chip, a strap carries at most its 1.1 mA share, which is 0.5 mA/um against the
12 mA/um that 80% of the LEF's TopMetal1 limit allows.

Clocks
------

``clk`` enters at mid-height of the west edge and drives a balanced tree
across the whole block. ``pclk`` enters lower on the west edge and drives a
small tree at the west end. The two clocks are asynchronous, and the chip
needs no phase or frequency relation between them. Their periods must not be
shorter than those signed off: 9.433 ns (106 MHz) for ``clk`` and 20 ns
(50 MHz) for ``pclk`` in functional mode, and 40 ns (25 MHz) for both in scan
shift.

====== ======= ======== ========================= ===============================
pin    layer   y (um)   load (fF),                transition (ns),
                        slow / typical / fast     slow / typical / fast
====== ======= ======== ========================= ===============================
clk    Metal3  546.42   32.6 / 32.2 / 32.1        0.074 / 0.047 / 0.031
pclk   Metal3  352.38   71.3 / 66.8 / 62.5        0.135 / 0.083 / 0.051
====== ======= ======== ========================= ===============================

The load is the net from the pin to the block's first clock buffer, an
``sg13g2_buf_16`` about 140 um in for ``clk`` and 190 um in for ``pclk``, wire
and pin together. The constraints drive each clock pin from an
``sg13g2_buf_4``, like the other inputs, and the transitions follow from that.
Both columns come from sign-off's extraction of each corner (R12 layout,
``scripts/report_clock_latency.tcl``), and the transition is the rising
edge's. The chip should keep the transition at these pins at or below 0.5 ns,
the specification's clock-slew limit. Latency grows with the transition, and
the Liberty views give it as a function of the transition.

The table below gives the rising-edge latency from each clock pin to the
register and SRAM clock pins, timed with sign-off's extraction of each corner
(R12 layout, ``scripts/report_clock_latency.tcl``). The earliest, latest and
skew columns are without derates, and the derated columns carry the block's
derates (early 0.95, late 1.092 on cells and 1.05 on nets). The mean arrival
is sign-off's (R12). It is taken midway between the early and late arrival at
each register and averaged over the registers, and the port budgets count from
it. The last column is the furthest that a port register's clock lies from
that mean (R12).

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

Functional and shift mode give the same figures at all three corners, in
sign-off and in both of the project's clock scripts, because the mode changes
only the enables of the clock gates and not the tree. One table therefore
serves both modes. The earliest ``clk`` sink at the slow corner is the clock
pin of the SRAM ``u_in_buf0``.

For clock balancing, take the mean as the block's insertion delay at its
``clk`` and ``pclk`` pins. The chip's registers that talk to the block then
see their clock edge when the block's registers see theirs, which is what the
port budgets assume. For example, at the slow corner the chip delivers ``clk``
to the block's pin 2.182 ns ahead of the edge at the decoder's registers.

The project's clock check (``scripts/check_clock.tcl``, R12) takes the latest
derated arrival with the flow's nominal extraction. It gives 2.215 ns and a
skew of 0.175 ns for ``clk`` at the slow corner, within the specification's
2.7 ns and 0.6 ns, and a worst clock transition of 0.178 ns inside the block.

The Liberty views carry the latency as the clock-tree-path arcs of ``clk`` and
``pclk``, as a function of the transition at the pin. They are timed with the
corner's SPEF and scaled by the block's derates, the late factor of 1.092 on
the maximum and the early factor of 0.95 on the minimum, so they follow the
derated columns of the table rather than the nominal ones. Balance to the
mean, and time the chip with the views' arcs or flat from the netlist and the
corner's SPEF.

Ports and budgets
-----------------

Each port belongs to one clock, as listed below. Every crossing between
``clk`` and ``pclk`` lies inside the block and goes through a two-stage
synchroniser or into a register that a synchronised handshake enables (168
crossings, R12). The chip declares the two clocks asynchronous. The block was
timed with each input driven by an ``sg13g2_buf_4`` and each output loaded
with 10 fF, and the hand-off SDC files keep both.

A budget is the time that the chip uses outside the block, before an input pin
or after an output pin, counted from the mean clock arrival at the block's
registers (Oconee-DBF interface, Ports). The hand-off SDC writes each port
delay against one clock pin close to that mean. In releases 1.0 and 1.1 it is
the pin that the flow chose when it wrote the file, for ``clk`` the SRAM clock
pin ``u_in_buf1.u_macro/A_CLK``, 0.076 ns earlier at the slow corner than the
register that sign-off chose, so a run of their hand-off SDC alone is that
much easier on input setup and harder on output setup than sign-off was
(R10). From release 1.2 it is sign-off's own choice (R17). The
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

The signed-off layout leaves 1.331 ns of setup at the slow corner on the write
port's outputs (``fbw_addr[6]``) and 0.194 ns of hold at the fast corner on
``apb_prdata[30]``, as sign-off timed them (R12).

Resets
------

Both resets are active low and asynchronous. Asserting one resets its domain
at once, and the release passes a two-stage synchroniser of the domain's clock
inside the block, so the chip needs no timing relation between a release and
either clock (Oconee-DBF specification, Clocks and resets).

=========== ======= ============================ ===================================
reset       domain  minimum length               after the release
=========== ======= ============================ ===================================
``rst_n``   clk     80 ns (9 ``clk`` cycles)     ``pix_ready`` and ``meta_ready``
                                                 rise at most 3 ``clk`` cycles after
                                                 ``rst_n`` rises
``presetn`` pclk    80 ns (4 ``pclk`` cycles)    ``apb_pready`` stays low for 2
                                                 ``pclk`` cycles after ``presetn``
                                                 rises
=========== ======= ============================ ===================================

Both clocks must run for the whole reset pulse. Each domain learns of the
other's reset only through a synchroniser, and the 80 ns minimum covers that
synchroniser plus one cycle at the slower clock. Either reset may be asserted
alone or both together. A core reset alone drops the picture in flight, and an
APB reset alone returns the registers to their defaults, after which software
commits a set before the next picture or that picture is dropped (Oconee-DBF
interface, Resets). In test mode the reset synchronisers pass ``rst_n`` and
``presetn`` straight through to the flops, so the chip holds both high during
scan shift.

Scan and test
-------------

The block has full scan in eight chains, seven on ``clk`` and one on ``pclk``,
so no chain changes clock and none needs a lock-up latch. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``, and its pins are on the west edge.

====== ====== ==================== ===================== ========= =========
chain  clock  ``scan_in``, y (um)  ``scan_out``, y (um)  flops 1.0 flops 1.1
====== ====== ==================== ===================== ========= =========
0      clk    207.90               284.34                1,174     1,174
1      clk    321.30               369.18                1,175     1,175
2      clk    374.22               430.50                1,175     1,175
3      clk    455.70               481.74                1,174     1,178
4      clk    533.82               539.70                1,175     1,177
5      clk    606.06               623.70                1,175     1,175
6      clk    695.10               850.50                1,175     1,175
7      pclk   238.98               779.94                358       362
total                                                    8,581     8,591
====== ====== ==================== ===================== ========= =========

The project's scan shift simulation passed through all eight chains on the
final netlist (R12, and R15 for release 1.1). The chain order is the
hand-off view ``scan_chains.tsv`` of each release.

Shift runs at 25 MHz (40 ns) on both ``clk`` and ``pclk``, with ``scan_en``
and ``test_mode`` high and both resets high. A full load takes 1,175 shift
cycles in release 1.0 and 1,178 in release 1.1, 47 us at that rate. The clock gates' test enable is ``scan_en |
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

No BIST controller and no memory test pin reaches the block's boundary, so the
chip's memory test cannot reach the arrays. Scan covers the wrappers' flops
round each macro, the read-data capture flops included, but not the arrays.

Fill and density
----------------

The block is delivered unfilled. Its GDS holds the routed block with the kit's
standard-cell and SRAM layouts merged in, the 133,476 filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells, R12), the pin shapes
with their labels and the placement boundary. It holds no metal fill on any
layer (no shape on a filler datatype), no Activ or GatPoly fill, no TopMetal2,
no seal ring and no passivation opening.

The kit's density rules (M1.j and M1.k to M5.j and M5.k, TM1.c and TM1.d,
AFil.g, AFil.g1 and GFil.g) were not run on the block in any run. The chip's
fill must therefore cover the block's area. The abstract obstructs Metal1 to
TopMetal1 over the whole outline, so a fill step that respects the abstract
leaves the block empty, and the fill has to be made on the merged GDS. For
example, the block's TopMetal1 is only its 100 straps, which cover 5.7% of the
outline (R12 layout) against the 25% minimum of TM1.c.

Timing views and models
-----------------------

Each Liberty view is a timing model of the routed block at one corner, written
from the routed functional constraints without their driving cells and timed
with the SPEF of the same corner. Its timing checks at the ports carry the
block's derates (late cell delays 1.092, which is 5% OCV and 4% aging, late
nets 1.05, early cells and nets 0.95). The clock-to-output and clock-tree arcs
are scaled by the late factor of 1.092 or the early factor of 0.95 after the
model is written, which leaves the late ones a few ps pessimistic on their
wire share. The arcs carry no clock uncertainty, so the chip applies its own
at the ports. Only the minimum-period values of ``clk`` and ``pclk`` include
the 0.28 ns setup uncertainty. Path exceptions written with ``-to`` do not
enter the models, which concerns only the crossings inside the block.

Each view has the abstract's supply pins as ``pg_pin`` groups, ``VDD`` of
type ``primary_power`` and ``VSS`` of type ``primary_ground``, with
``voltage_map`` entries at the corner's voltage in the table below and 0 V
for ``VSS``. Every signal pin names ``VDD`` and ``VSS`` as its
``related_power_pin`` and ``related_ground_pin``. The router's model writer
gives the voltage map and the ``pg_pin`` groups, and the hand-off adds the
related pins. ``make liberty-check`` reads each view back in OpenSTA and in
the router's timing session, and its pins and arcs must equal those of the
model as written (R36).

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

The SPEF files are the extractions that sign-off timed in R12, for flat timing
with ``oconee_dbf.v``. The kit's extraction rules are nominal only, so
sign-off takes maximum and minimum RC as the nominal capacitance times 1.12
and 0.88, and it times the slow corner with ``rcmax``, the typical with
``rctyp`` and the fast with ``rcmin``.

The two SDC files are the block's constraints as signed off, written from the
routed design. They hold the clocks, an uncertainty of 0.28 ns for setup and
0.05 ns for hold, the derates, the case analysis on ``scan_en`` and
``test_mode``, the port budgets against their reference register pin, the
drivers and loads, the crossing bounds, and transition limits of 1.0 ns on
data and 0.5 ns on clock paths. The driving cells are named without their
library, so they bind at any corner. The files serve to time the block alone
or flat in the chip, where the chip's constraints take the place of the port
budgets. A chip that times the block flat keeps at least these derates, since
the aging share is part of the grade.

The power, the current, the IR drop and the current density rest on the
Liberty power of each corner, the SRAMs' included, and on activity from a
simulation without cell delays, so they are estimates. DRC and LVS took the
SRAMs as the kit's black boxes, so nothing inside them was checked (R12).

What was not run
----------------

- The kit's density rules on the block, and any metal fill.
- The kit's extra DRC rules in the whole run and the release bars, which
  leave them out for a block of over 10,000 cells. A separate DRC run with
  them is recorded in R14.
- The IR drop with the chip's feed points, and any dynamic drop.
- Power at a fast corner at high temperature, which the kit does not
  characterise.
- Timing of scan capture (``test_mode`` high, ``scan_en`` low), ATPG and any
  memory test.
- TM2.bR against the chip's TopMetal2.
- A comparison of the Liberty views with flat timing beyond the four port
  arcs of R10.
- A read of the Liberty views in a power-aware tool. OpenSTA and the
  router's timing session read the ``pg_pin`` types but show neither the
  related pins nor the voltages, so ``make liberty-check`` takes those from
  the file.
