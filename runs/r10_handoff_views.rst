R10: hand-off views of the signed-off layout
============================================

``make handoff`` now writes the views from the routed database in
``build/flow/final`` and from the whole sign-off run that judged it (R07, in
``build/signoff/full``), and the hand-off waits for that run. The SPEF files
are the run's own extractions, copied unchanged. Sign-off extracts once with
the kit's nominal rules and writes each corner by scaling the capacitance
unit (``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast),
and its corners check reads::

    pass files/slow_1p08V_125C: 0 files don't suit a slow corner with max RC
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
    capacitance times 1.12 and 0.88

so ``oconee_dbf_rcmax.spef`` is ``slow_1p08V_125C.spef``, ``rcmin`` is
``fast_1p32V_m40C`` and ``rctyp`` is ``typ_1p20V_25C``. The timer applies
the factor, for example 0.3126 pF of wire on ``clk_spine`` from ``rcmax``
against 0.2791 pF from ``rctyp``.

We ran it as ``make handoff -o build/flow/final/oconee_dbf.odb -o
build/flow/final/oconee_dbf.gds``. The routed database predates later
commits to ``flow/settings.tcl``, ``flow/floorplan.tcl``,
``flow/clock_tree.tcl`` and ``flow/global_route.tcl``, so a plain ``make``
would have rebuilt the layout from synthesis and then started a whole
sign-off run. With the layout held, the target took 32 s and started no run.
``MANIFEST.txt`` checks that the DEF and GDS carry the digests that R07's
report lists, and it ends with::

    Verdict: SIGNOFF PASS oconee_dbf: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

Timing views
------------

The first slow view showed that the model writer derates the timing checks
but leaves the clock-to-output and clock-tree arcs as they are without
derates. A scratch copy written from constraints without the three
``set_timing_derate`` lines had the same ``fbw_valid`` table (4.1909 ns in
its first entry) but a smaller ``fbw_ready`` setup constraint (1.0994 ns
against 1.4389 ns). ``flow/timing_view.tcl`` now scales those arcs after the
model is written, the late ones by 1.092 and the early ones by 0.95. It stops
on a derate given for single objects, which it could not carry.

We read each view around an instance in a one-cell top in the timer, one
corner a session, and compared it with flat timing of the routed netlist and
the same SPEF and derates. Both have an ideal clock edge at the pin and
10 fF on the output:

=========================== ========= ========= ========= =========
arc (ns)                    slow      slow      fast      typical
                            no derate view/flat view/flat view/flat
=========================== ========= ========= ========= =========
clk to fbw_valid, late      4.235     4.625     1.962     2.919
                                      4.606     1.947     2.902
clk to fbw_valid, early     4.007     3.806     1.612     2.395
                                      3.808     1.612     2.396
fbw_ready setup             1.128     1.474     0.428     0.801
                                      1.474     0.424     0.801
fbw_ready hold              0.559     0.795     0.498     0.603
                                      0.794     0.498     0.603
=========================== ========= ========= ========= =========

The late clock-to-output is 15 to 19 ps pessimistic, which is the gap
between the cell factor of 1.092 and the net factor of 1.05 on its wires.
The fast view's clock-to-output is 0.42 times the slow one. The clock-tree
arcs of ``clk`` at slow are 1.838 and 2.324 ns, against a flat latency of
1.837 to 2.310 ns. The slow view's minimum period for ``clk`` is 9.139 ns,
against 9.093 ns from R07's setup slack.

The timer must run with propagated clocks. With ideal clocks it takes the
block's own clock-tree delay off its arcs, and the same view gave 2.301 ns to
``fbw_valid`` and a setup constraint of 3.312 ns. We also gave every port a
budget, 3.8 ns in and 4.7 ns out on the core clock and 10 ns on APB, with the
chip's registers clocked at the mean of the view's two clock-tree arcs after
the pin. ``check_setup`` then listed only ``fbw_addr[0]`` to ``fbw_addr[2]``,
which are tied low and have no arc. Every port met, with the worst setup slack
+0.926 ns (``fbw_addr[24]``, slow) and the worst hold slack +0.115 ns
(``meta_ready``, fast).

Constraints
-----------

The flow's SDC files need no file through ``source`` or ``read_sdc``, and
only their two header comments name library files. Their 160
``set_driving_cell`` lines name the slow library, so the functional file on
the netlist with the fast libraries stopped the timer::

    Error 115: oconee_dbf_func.sdc line 772, library
    'sg13g2_stdcell_slow_1p08V_125C' not found.

The hand-off copies drop ``-library NAME`` from those lines, and a ``grep``
in the Makefile then refuses any line that reads a file or names a library.
It refused the flow's own copy and a line of ``source``. The hand-off copies
read without a warning at slow and fast.

The port budgets stand against a reference pin, which the flow's session
chose as the SRAM clock pin ``u_in_buf1.u_macro/A_CLK`` for ``clk``.
Sign-off's session chose the register ``u_seq.entry_q[1][87]``, whose clock
arrives 0.076 ns later at slow (2.084 against 2.008 ns, midway between early
and late). The ``pclk`` reference differs by 0.3 ps.

Abstract and layout
-------------------

``write_abstract_lef -bloat_occupied_layers`` gave obstructions over the
whole die on Metal1 to Metal5 and TopMetal1, and nothing on TopMetal2, so
nothing had to be added. OpenROAD's own writer, run on the DEF for
comparison, stops its obstructions at x = 3780.48 um, 7.68 um inside the
east edge, and writes no antenna data. ``flow/abstract.tcl`` now reads the
LEF back and stops on a missing layer, an obstruction short of the die or a
pin on TopMetal2. It refused three edited copies, one for each fault.

In the placer, with the kit's technology LEF and the block's LEF on a die
150 um larger on every side:

================================ =====================================
item                             found
================================ =====================================
pins, Metal2 north               100 (``pix_*``, ``meta_*``)
pins, Metal2 south               98 (``fbw_*``)
pins, Metal3 west                103 (APB, clocks, resets, scan)
supply pins                      50 TopMetal1 straps each for VDD, VSS
obstructions                     100% of the block on Metal1 to
                                 TopMetal1, none on TopMetal2
chip grid on TopMetal2           8,950 TopVia2 cuts onto the straps
signal routes to the pins        301 of 301, 0 violations
================================ =====================================

The routes need the block's tracks (0.48 um in x, 0.42 um in y on Metal1 to
Metal5) and an origin on them, such as (150.24, 150.36). At (150.00,
150.00) the router warned 203 times that no track crosses a pin's centre
(DRT-0419), although it still routed every net.

KLayout found the GDS top cell's bounding box and its 189/4 boundary equal
to the LEF's 3788.16 x 1092.42 um at the origin. Each of the 301 signal pin
shapes holds a label of its own name on its layer's text datatype, and a pin
shape covers it. Every one of the 100 supply straps is covered too. VDD and
VSS carry one label each on TopMetal1, and the file has no TopMetal2 layer.
``oconee_dbf.v`` has no supply connection. ``oconee_dbf_power.v`` has VDD and
VSS ports and 392,810 supply connections. Both netlists hold all 196,413
instances, 133,699 of them fill cells.

``trunk.rpt`` and ``current_density.rpt`` come from the same commands as
``check-trunk`` and ``check-em``: 96.5% of 97,309 um of trunk wire on Metal4
and Metal5 at double width, and no segment over 80% of the limits. The worst
is VSS Metal1 at 18.2% of the derated limit, and VDD Metal1 is at 15.7%.

What was not checked
--------------------

- The views use the technology set-up's copies of the libraries. Sign-off
  timed the platform's copies, whose cell library is an older revision with
  other capacitance ranges. The flat timing above used the set-up copies, so
  it follows sign-off's method but not its exact libraries.
- The typical view reads the kit's typical libraries as installed, with
  their own transition limits and not the Grade 2 ones.
- Path exceptions given with ``-to`` do not enter the models, as the writer
  warns. They touch only crossings inside the block.
- No view of the shift mode, and no chip-level LVS or DRC with the GDS.
- The tree was not clean when the views were written (MANIFEST.txt lists the
  paths), and the commit it names is not the one the layout was built from.
