R34: release 3.0's layout, hold on the routed extraction
==========================================================

R33's first layout met every limit at 8.333 ns, with hold at +0.050 ns at
the fast corner, the lowest of any release. Its ten worst hold paths were
scan data pins one flop apart and APB register inputs, at +0.050 to +0.109
ns, while the flow's final timing read +0.067 ns. The flow repairs hold
before routing with 0.1 ns on the global route's estimate, so the route ECO
stage now repairs hold again on the routed extraction, with 0.12 ns
(``route_eco_hold_margin``), in the same incremental route as its slew and
capacitance repair. Every change is in the flow (commit 4c9f684). The RTL
and constraints are R33's, and the stages before the route ECO gave R33's
figures again.

Two rounds
----------

The first round buffered 676 endpoints with 660 hold cells, and the ECO's
detailed route left 17 markers (spacing and shorts on Metal1 to Metal3),
all at the south-east corner among release 1.0's frozen port wires of
``fbw_data``, where hold cells had gone onto the nets between the output
registers and the port cells. The final stage then refused the layout
(``RCX-0577: 13 faults of the layout``).

The second round keeps the core-side nets of the frozen port cells out of
the hold repair (278 nets) and lays placement blockages under the port
wires while the new cells are legalised (981 boxes, removed again before the
fill), as detailed placement does. It buffered the rest with 643 cells,
routed 1,283 nets again, and left no marker::

    route_eco: 278 nets beside the port cells left out of the hold repair
    route_eco: 981 placement blockages under port wires
    route_eco: 643 cells added or resized, 1283 nets routed again, 0 router violations

Figures
-------

======================================== ============== ==============
figure                                   R33            R34
======================================== ============== ==============
route ECO cells                          10             643
flow's final setup (slow)                +0.577 ns      +0.576 ns
flow's final hold (fast)                 +0.067 ns      +0.075 ns
sign-off setup                           +0.372 ns      +0.365 ns
sign-off hold (fast)                     +0.0499 ns     +0.0499 ns
sign-off hold, 6th to 10th worst         +0.067 to      +0.104 to
                                         +0.109 ns      +0.113 ns
power on the workload                    33.40 mW       33.41 mW
placed cells                             66,225         66,856
spares, of the standard-cell area        not run        2.02% (own)
sign-off                                 29 of 31 [1]_  SIGNOFF PASS,
                                                        30 checks
======================================== ============== ==============

.. [1] the record row and one fault's clean copy, R33

The repair lifted every path that the flow sees, but not the five worst at
sign-off, which all end in the deringing stage (``u_dering.row_md[0]``,
``d_out_y[1]``, ``d_st_addr[0]``, ``block_any``, ``push_index[3]``) at +0.050
to +0.068 ns. On the worst, the flow reads +0.162 ns::

    flow:      data arrival 1.1374, capture clock 1.0517, slack 0.1616
    sign-off:  data arrival 1.2577, capture clock 1.2835, slack 0.0499

The capture clock comes down ``u_cg_dering``'s gated tree, whose branch net
``clknet_3_0_0__3769_`` carries 212 fF. The flow's extraction gives that net
477 ohm in 12 resistors, and sign-off's 1,632 ohm in 34, so its buffer
``clkbuf_4_0_0__3769_`` takes 0.163 ns in the flow and 0.270 ns at sign-off,
and the capture edge comes 0.11 ns later against the launch edge. The flow
cannot repair what it does not see. A hold repair on sign-off's own
parasitics (read per corner into an ECO round) is the fix, and it is not
made in release 3.0. Hold at +0.050 ns meets the limit of 0.

Clock figures
-------------

=================================== ============ ============
figure (flow's final timing, slow)  release 2.0  release 3.0
=================================== ============ ============
``clk`` insertion                   2.432 ns     2.250 ns
``clk`` skew                        0.225 ns     0.201 ns
worst clock slew, every tree pin    0.318 ns     0.247 ns
clock buffers                       3,326        3,114
trunk nets                          1,286        1,087
clock wire                          294,572 um   290,970 um
=================================== ============ ============

Release 2.0's worst slew was the input of six drive-16 buffers behind
``pclk_free_buffer``, a drive-4 cell. It is a drive-8 cell now
(``pclk_free_cell``), and its one load sees 0.03 ns. The worst slew of
release 3.0 is the input of ``clkbuf_3_5__f_u_pass_v__00133_``, 0.247 ns,
behind the drive-8 root buffer of one of pass 1's gated trees, against the
0.2 ns that the tree is built to. The tree of ``clk`` has 212 buffers and 199
trunk nets fewer than release 2.0's, and its insertion is 0.18 ns lower.
These runs do not show which of the tree builder's choices made the
difference. Sign-off's mean ``clk`` arrival is 2.337 ns and its skew 0.238
ns. The project's clock check, which takes the latest derated arrival, reads
2.424 ns of insertion at the slow corner (2.613 ns in release 2.0) at
``u_top_store1.rdata_q[4]``, 0.216 ns of skew and 0.247 ns of slew, and the
trunk check 94.0% on Metal4 and Metal5 at double width (``make
signoff-own-layout`` in the working tree).

Not run here: the hand-off views, power at the fast and slow corners and
the release bars, which ran in the clean clone (R35).
