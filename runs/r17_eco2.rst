R17: ECO 2, revision cells and spares on the routed layout of release 1.1
=========================================================================

Release 1.2 adds revision cells behind the low byte of ``ID``, which now
reads 0x0DBF_0102, and clusters of spare cells, so that a later fix can be
made in metal alone. It was made as ECO 1 was (R15), with the same
machinery: the RTL change is a patch on top of ECO 1's
(``eco/eco2/rtl.patch``), applied to a copy under ``build/eco2``, and the
layout is the routed database of release 1.1 with the new logic copied in.
``eco/eco.mk`` now takes its start points (synthesis, routed database,
chains, stage chain) from variables, and ``eco/eco2.mk`` runs its rules in a
make of its own that points them at release 1.1. Releases 1.0 and 1.1 still
rebuild unchanged: their routed DEF files have the digests of R14
(``bc73dcc8...``) and R16 (``fa3cf9c2...``), checked after every change to
a script that they share. The runs below were made in the working tree
between commits 943aafa and 91051b5, and the whole run of R21 repeats
them from a clean clone.

The patch
---------

``rtl/dbf_revision_cell.sv`` is a wrapper around one ``sg13g2_tiehi`` and
one ``sg13g2_tielo`` of the kit, both with a ``dont_touch`` attribute, and
its output takes the one that its parameter names. The APB unit builds the
low byte of ``ID`` from eight of them (``u_apb.g_revision[n].u_revision``)
and the upper 24 bits from a constant. Synthesis keeps all sixteen cells by
name, and the bit's wire comes from the tie cell's output, so the read
logic does not fold the constant. The test patch changes the expected
``ID`` and gives the bench script models of the two tie cells.

Register-by-register comparison
-------------------------------

The patched copy was synthesized with the same script (50,737 cells, 7 s)
and compared with release 1.1's synthesis by the equivalence check, every
register paired by name (``make eco2-compare``, 23 s). The sixteen
revision cells were cut out as free inputs, as new registers are, because a
metal edit can change them: so every register that reads them differs,
whatever value they have now. All 28,005 points were decided, and exactly
eight differ, ``u_apb.prdata_q[0]`` to ``[7]``, the read data of the low
byte. Their fan-in cones hold 104 cells, which with the 16 revision cells
gives 120 cells to add; the old cones hold 37 cells that nothing else
reads, to remove. No register was added or removed.

The ECO stages
--------------

=========== ========================================================== ======
stage       what it did                                                time
=========== ========================================================== ======
synthesis   the patched copy, same script                              7 s
compare     registers paired, 8 points differ, cones written           23 s
cones       104 cone cells and the 16 revision cells (under their RTL   8 s
            names) created, 8 data pins moved, 66 dead cells swept
            (among them cells of ECO 1's cones and 2 repair buffers),
            98 nets marked for rerouting
place       new cells legalised with every start cell locked, mean     6 s
            move 7.4 um, worst 24.0 um
spares      120 clusters of 16 cells planned, placed in free sites and  15 s
            tied (R18); 0 start cells moved
repair      start cells and spares held, new nets free: 4 buffers      38 s
route       incremental global route, wires destroyed on 87 touched    10 s
            nets, 672 nets routed, 0 violations, 0 antenna nets; fill
            put back
final       release 1.0's own final stage on the result                31 s
=========== ========================================================== ======

The comparison counts 37 cells to remove, and the layout's sweep removed
66: in the layout the old read cones also held cells that ECO 1 had
copied and two buffers of its repairs. Both stay under the goal of twice
the comparison's count.

Rounds that failed
------------------

- The first final stage stopped on its own constraint check: the timer
  reports the 120 spare flops, whose clock is tied low, as unclocked
  register pins. The check in ``flow/corners.tcl`` now accepts unclocked
  pins of spare flops by name, and any other still fails it. Release 1.0
  and 1.1 then rebuilt with their digests.
- Sign-off's frozen check counted the spare flops as added to the clock
  tree, though they join no clock net. They are listed under ``except`` with
  that reason, as the specification allows for an added flop.
- The first layout changed the abstract on two pins, whose antenna figures
  follow the port nets' wires: the router had moved the wires of
  ``fbw_data[59]`` and ``apb_pwdata[7]`` beside spare clusters that sat on
  them. Spares now keep off every pin, via and Metal1 or Metal2 shape of a
  port net (R18), and the LEF equals release 1.0's.

Sign-off on the ECO
-------------------

The whole run on ``signoff/oconee_dbf_eco2.toml`` after those fixes, with
``--record`` to write the ECO's rows into ``runs/signoff.csv``, passed every
check::

    PASS  frozen       7 of 7 items passed, 392 s
        note: placement: frozen.except allows 66 changes
        note: clock_tree: frozen.except allows 120 changes
    PASS  goals        5 of 5 items passed, 0 s
        note: nets_rerouted = 1365, with no bound
    PASS  faults       2 of 2 items passed, 156 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oconee_dbf_eco2: 31 passed; not applicable: rebuilt, levels, record

The frozen check against the routed DEF of release 1.1 kept ports, pins,
pin order, outline, placement and clock tree. Its figures:
``cells_added`` 2,022 (goal at most 2,160: the 1,920 planned spare and tie
cells and twice the comparison's 120), ``cells_removed`` 66 (at most 74,
twice the comparison's 37), ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 1,365, which counts every net whose wiring the router
changed, neighbours included; the route stage itself routed 672.

============================ ============= =============
figure                       release 1.1   release 1.2
============================ ============= =============
setup WNS, slow (flow)       +0.335 ns     +0.335 ns
hold WNS, fast (flow)        +0.082 ns     +0.082 ns
setup WNS, slow (sign-off)   +0.335 ns     +0.335 ns
hold WNS, fast (sign-off)    +0.108 ns     +0.108 ns
power, typical workload      58.804 mW     58.811 mW
power, fast corner           72.28 mW      72.29 mW
static drop, typical / fast  0.081% /      0.081% /
                             0.083%        0.082%
current density, typ / fast  19.4% / 21.9% 19.4% / 21.9%
cells placed                 63,419        65,383
clk insertion, skew (own)    2.219, 0.174  2.219, 0.174
                             ns            ns
============================ ============= =============

The fast corner's power and drop come from
``signoff/oconee_dbf_eco2_power_fast.toml`` (``--only power,ir``) on the
same layout, and the current density from ``make check-em`` on each run's
currents. The clock trees have the sinks of release 1.1 (8,237 on ``clk``,
362 on ``pclk``), since the spare flops join none.

The equivalence tool proved the patched RTL equal to the patched copy's
synthesis, and that netlist equal to the ECO's routed netlist register by
register (``eco-equivalence`` among the ECO's own checks, ``make
eco2-signoff-own``). The spares, whose outputs reach nothing, take no part
in it. The
abstract written from the ECO's database equals release 1.0's byte for byte
(``make eco2-lef``)::

    4220975cf6c93646...  build/handoff/oconee_dbf.lef
    4220975cf6c93646...  build/handoff_eco2/oconee_dbf.lef

Hand-off SDC
------------

Release 1.2's SDC files write the port budgets against the reference pins
of sign-off's whole run (``scripts/handoff_reference.py``, run by the
hand-off rule, with a self-test on four broken inputs), not against the pins
that the flow's session chose. The clock arrival at both pins, at the slow
corner on sign-off's SPEF (``make eco2-reference-arrival``)::

    clock pin                                     early   late    mean
    clk   u_in_buf1.u_macro/A_CLK (flow)           1.958   2.276   2.117
    clk   u_seq.entry_q[0][138] (sign-off)         2.020   2.356   2.188
    pclk  u_apb.cb_base_q[16] (flow)               0.683   0.798   0.741
    pclk  u_apb.committed_q[6] (sign-off)          0.685   0.801   0.743

So the ``clk`` budgets now stand 0.071 ns later than in the views of
releases 1.0 and 1.1, as sign-off timed them, and ``pclk``'s 2 ps later.
Sign-off picks the register nearest the mean arrival in each run, so the
pin's name can change between layouts while its arrival stays within a few
picoseconds. The SDC files of releases 1.0 and 1.1 stay as released.
