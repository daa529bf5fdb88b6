R31: release 2.0's layout at 120 MHz
====================================

Release 3.0 is release 2.0's function at 120 MHz (``clk`` at 8.333 ns) on the
same outline, pins, abstract and grade. Before any RTL change we timed
release 2.0's routed layout as it stands at the new period, to see which
paths fail and by how much.

The run
-------

``make speed-analysis`` (``speed/analysis.mk``) ran from the working tree at
commit 047896d, through a make file of its own outside the repository that
sets ``BUILD``, ``DESIGN``, ``PYTHON`` and ``LAYOUT`` and includes
``speed/analysis.mk``, since the main Makefile does not include it yet. It
read release 2.0's final database and extraction, rebuilt from commit
df11333 under ``build/releases/2.0`` (routed DEF 85687419..., R27's layout),
with the kit copies of that tree. The constraints are that tree's functional
set, copied with the clk period line alone changed to 8.333. So the slow
corner (1.08 V, 125 C), the late cell derate of 1.092 (5% OCV and 4% aging),
0.95 early, 5% on nets, 0.28 ns setup and 50 ps hold uncertainty and the
port budgets are release 2.0's. The crossing bound follows the period, since
it is the shorter of the two clock periods.

The router's timer read both corners as the final stage does, the SPEF and
then the constraints, so the port files take the same reference pins. One
session reported setup at the slow corner and hold there, a second one hold
at the fast corner (1.32 V, -40 C), and a third wrote the worst path of each
class. All three took 18 s together.

The same target at 9.433 ns (``SPEED_ANALYSIS_PERIOD=9.433``) gave the final
stage's own figures to the digit: setup +0.326 ns with nothing failing, hold
+0.217 ns at the slow corner and +0.050 ns at the fast one. At 8.333 ns every
one of the 18,316 endpoints loses exactly 1.100 ns against that run, so the
endpoints that fail are those that had less than 1.1 ns at 106 MHz.

======================================== ============ ============ ============
figure                                   9.433 ns     8.333 ns     8.333 ns,
                                                                   store reads
                                                                   over 2 cycles
======================================== ============ ============ ============
setup WNS (ns)                           +0.326       -0.774       -0.705
setup TNS (ns)                           0.000        -124.719     -10.197
failing endpoints                        0            247          55
hold WNS, slow / fast (ns)               +0.217 /     +0.217 /     +0.217 /
                                         +0.050       +0.050       +0.050
======================================== ============ ============ ============

The last column was run by hand, with two multicycle lines (setup 2, hold 1,
from the three 1024x64 macros to their wrappers' read-data flops) added to a
copy of the 8.333 ns constraints. It is not part of the make target.

By class and unit
-----------------

``speed/endpoints.py`` gives each endpoint the class of its worst path: a
read of one macro kind when the path starts at a macro, an SRAM input when
it ends at one, a port path, a crossing from ``pclk``, a reset release at an
asynchronous reset pin, the scan data pin (which the timer also checks in
functional mode), or else logic of the unit that holds the endpoint.

============================ ========= ======= ======== ==========
class                        endpoints failing WNS (ns) TNS (ns)
============================ ========= ======= ======== ==========
1024x64 reads                192       192     -0.774   -114.522
256x64 reads                 256       0       +1.366   0.000
256x16 reads                 11        0       +1.919   0.000
SRAM inputs                  555       0       +0.919   0.000
input ports                  313       0       +0.188   0.000
output ports                 103       0       +0.267   0.000
crossings                    2         0       +5.836   0.000
reset release                1,107     0       +0.938   0.000
scan data                    8,229     0       +2.757   0.000
logic in SRAM wrappers       15        1       -0.134   -0.134
logic in ``u_apb``           172       0       +2.616   0.000
logic in ``u_dering``        1,063     3       -0.088   -0.102
logic in ``u_fbw``           29        10      -0.705   -2.515
logic in ``u_meta``          118       0       +3.503   0.000
logic in ``u_pass_h``        2,203     36      -0.622   -7.144
logic in ``u_pass_v``        2,164     5       -0.105   -0.302
logic in ``u_rst_core``      1         0       +7.334   0.000
logic in ``u_seq``           499       0       +0.960   0.000
logic in ``u_transpose``     1,046     0       +0.611   0.000
logic in ``u_window``        233       0       +3.716   0.000
logic in unit clock gates    5         0       +1.015   0.000
all                          18,316    247     -0.774   -124.719
============================ ========= ======= ======== ==========

Crossings count only 2 endpoints because an endpoint counts once. All 159
paths from ``pclk`` into ``clk`` pass, the worst at +5.836 ns. By unit, the
failing endpoints lie in eight instances:

================ ======= ======== =========
unit             failing WNS (ns) TNS (ns)
================ ======= ======== =========
``u_top_store2`` 64      -0.774   -39.812
``u_top_store1`` 64      -0.667   -39.991
``u_top_store0`` 64      -0.643   -34.719
``u_fbw``        10      -0.705   -2.515
``u_pass_h``     36      -0.622   -7.144
``u_dbk_buf1``   1       -0.134   -0.134
``u_pass_v``     5       -0.105   -0.302
``u_dering``     3       -0.088   -0.102
================ ======= ======== =========

Every other unit passes, the nearest being ``u_transpose`` (+0.611 ns, the
core reset into a load gate), ``u_window`` (+0.696 ns, from the
``pix_valid`` input) and ``u_seq`` (+0.960 ns).
The slack histogram of all endpoints, in 0.1 ns bins::

     from ns   to ns endpoints
        -0.8    -0.7         2
        -0.7    -0.6       114
        -0.6    -0.5        77
        -0.5    -0.4         5
        -0.4    -0.3         9
        -0.3    -0.2         8
        -0.2    -0.1         7
        -0.1     0.0        25
         0.0     0.1        21
         0.1     0.2        34
         0.2     0.3        61
         0.3     0.4        62
         0.4     0.5        80
         1.0      up     16770

The bins from 0.5 to 1.0 ns hold 1,041 endpoints more. The store reads are
191 of the 193 endpoints below -0.5 ns and one of the five just above it.

The failing paths
-----------------

The 55 failing endpoints outside the stores come from six groups of
registers:

========================================= ========================================= === ========
from                                      to                                        n   WNS (ns)
========================================= ========================================= === ========
``u_dering.d_out_plane``                  ``u_fbw.word_addr``, ``skid_addr``        10  -0.705
``u_pass_h`` ``stage1_group_q``           filter stage 1 (``v4_down_q``,            8   -0.622
                                          ``flat_q``, ``v5_up_q``, ``a2_q``)
``u_pass_h`` filter ``smooth_q``          ``g_result[].column_q``                   28  -0.359
``u_rst_core.stage2_q``                   ``u_dbk_buf1`` load gate enable           1   -0.134
``u_pass_v`` filter ``inner2_q``          ``g_save[].row_q``                        5   -0.105
``u_seq.w_slot_q`` (the phase bit)        ``u_dering.half_min_q``                   3   -0.088
========================================= ========================================= === ========

The write port computes ``base + y * stride + cw`` in the cycle that a word
arrives, 7.67 ns from ``d_out_plane`` to ``word_addr``. In pass 2 the
column choice in front of the filter costs the difference between the
two passes, which share the filter: ``v4_down_q`` has +0.958 ns in pass 1
and -0.622 ns in pass 2, and the path spends 3.2 ns from
``stage1_group_q`` through the select buffers and the 8 to 1 byte choice.
The stage-3 failures are select fanout: ``smooth_q`` reaches the byte
choice through a chain of 12 buffers and inverters (2.9 ns), while the same
endpoints have +0.164 ns from ``inner2_q``. In pass 1 the 9-tap sums
of stage 3 end in the saved rows. The deringing stage's read data passes
the deblocked-buffer choice, whose select is the phase bit of ``u_seq``; its
buffers take 2.4 ns before the max and min tree starts. The load gate of
``u_dbk_buf1`` at the east end takes the core reset from ``u_rst_core`` at
the west end through 25 buffers, and its clock pin hangs on a rib (0.97 ns)
while the reset flop sits on a leaf (2.43 ns).

The worst path of the write port, from ``class_paths.rpt``::

     2    0.012    0.091    0.392    2.899 v u_dering.d_out_plane[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     1    0.006    0.061    0.213    3.602 ^ u_fbw._1630_/X (sg13g2_a21o_1)
     ...
     1    0.003    0.140    0.186    9.929 v u_fbw._2770_/Y (sg13g2_a22oi_1)
                   0.147    0.000   10.569 ^ u_fbw.word_addr[25]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                    -0.705   slack (VIOLATED)

Top-neighbour store reads
-------------------------

The worst read of each 1024x64 store, from ``macro_paths_slow.rpt``:

==================================== ================ ================ ================
part of the path (ns)                ``u_top_store0`` ``u_top_store1`` ``u_top_store2``
==================================== ================ ================ ================
clock at ``A_CLK`` (late)            2.374            2.483            2.454
``A_CLK`` to ``A_DOUT``, derated     8.021            8.019            8.023
wire, buffers and load mux to D      0.296            0.248            0.342
clock at the capture flop (early)    2.166            2.198            2.156
clock reconvergence credit           0.152            0.156            0.155
setup uncertainty                    0.280            0.280            0.280
capture flop setup                   0.322            0.324            0.320
slack at 8.333 ns                    -0.643           -0.667           -0.774
slack with a two-cycle read          +7.690           +7.666           +7.559
==================================== ================ ================ ================

The macro alone takes 8.02 ns derated, 7.35 ns in the Liberty at its load
and slew (the data sheet's 7.35 ns), against 8.333 - 0.28 - 0.32 = 7.73 ns.
It misses by 0.29 ns before any wire or skew. The report lines of the worst::

                   0.064    0.003    2.454 ^ u_top_store2.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     1    0.019    0.106    8.023   10.476 ^ u_top_store2.u_macro/A_DOUT[41] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                   0.049    0.000   10.818 ^ u_top_store2.rdata_q[41]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                   0.061    0.000   10.489 ^ u_top_store2.rdata_q[41]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                           -0.280   10.209   clock uncertainty
                            0.155   10.364   clock reconvergence pessimism
                           -0.320   10.044   library setup time
                                    -0.774   slack (VIOLATED)

The 256x64 buffers read in 5.69 to 5.71 ns derated and pass by 1.37 to 1.65
ns, and the metadata store passes by 1.92 ns.

The skew of ``clk`` at the slow corner, with the derates, over its 8,245
register and macro clock pins is 0.240 ns (2.374 to 2.613 ns), release 2.0's
own clock check figure. An earlier macro clock may start at 2.613 - 0.6 =
2.013 ns at most, which is 0.361, 0.470 and 0.441 ns ahead of the three store
clocks. That leaves the stores at -0.28, -0.20 and -0.33 ns. The paths into
the store macros would have room for it (setup +3.12 to +4.08 ns at 8.333
ns), and their hold at the fast corner (+0.134 to +0.321 ns) would only
gain. The reads from the macros into the capture flops hold by +2.48 to
+2.51 ns at the fast corner. The decision between skew and a two-cycle read
is in the specification (Release 3.0 at 120 MHz).

Hold
----

Hold does not depend on the period and did not move: +0.050 ns at the fast
corner, from ``pix_data[6]`` into ``u_window.queue_data_q[1][6]``, and +0.217
ns at the slow corner. The ten worst at the fast corner are decoder input
ports into the pixel queue and row and result registers of the two passes,
+0.050 to +0.070 ns.

Checks of the scripts
---------------------

``speed/endpoints.py`` was run on four broken copies of ``endpoints.tsv``
(a slack of ``nan``, a file cut inside a line and one cut at a line end, and
a line of the timer's own report format), and each ended with exit status 1
and wrote no summary (the folder of the copies is left out of the lines)::

    endpoints: bad_slack.tsv line 5000 cannot be read: 'nan\tclk\tu_x/Q\tu_y/D'
    endpoints: cut.tsv does not end with the count of its 7005 paths: '2.451574\tclk\tu_pass_h.c'
    endpoints: cut_at_line.tsv does not end with the count of its 8997 paths: '4.073258\tclk\tu_pass_v.g_vertical.operand_q$_DFF_PP0_/Q\tu_pass_v.g_vertical.u_filter.inner_q[54]$_DFFE_PP_/D'
    endpoints: foreign.tsv line 12 cannot be read: 'u_top_store2.rdata_q[41]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.044   10.818   -0.774 (VIOLATED)'

The make target failed on a missing layout, on a ``func.sdc`` with the period
line twice (``the copy of func.sdc changes 4 lines``) and on a constraint
that names no object, which stops the timer's session. A class list that
names an endpoint without a path (the ``test_mode`` port) stopped the path
session with ``speed analysis: no path to test_mode for class_paths.rpt``.

Not run
-------

Nothing was synthesized, placed or repaired at 8.333 ns: every figure is
release 2.0's layout with its release 2.0 sizing, so a new layout at 8.333
ns will differ. Sign-off's slack check, with its own extraction and 1.12
times the RC at the slow corner, was not run (it gave +0.342 ns against the
flow's +0.326 ns at 9.433 ns in R27). Neither was scan shift mode, whose
period stays 40 ns, nor the typical corner. No testbench, bench throughput
or proof ran. The two-cycle column above rests on the added constraint
alone, with release 2.0's RTL.
