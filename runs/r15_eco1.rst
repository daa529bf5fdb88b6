R15: ECO 1, the chroma disables on the routed layout of release 1.0
===================================================================

Release 1.1 adds ``CTRL.C_DBK_OFF`` and ``CTRL.C_DR_OFF``. The change was
made the way a late change reaches a closed block: the RTL change is a patch
(``eco/rtl.patch``), and the layout is the routed database of release 1.0 with
the new logic copied in, not a new run of the flow. ``make`` still rebuilds
release 1.0 unchanged (its routed DEF has R14's digest, ``bc73dcc8...``), and
``make eco-gds`` then builds release 1.1 from it. The runs below were made in
the working tree between commits 559f991 and e4ea275, and the whole run of
R16 repeats them from a clean clone.

The patch
---------

The two bits ride with the rest of ``CTRL`` from the shadow registers through
the committed, pending and entry sets, and reach the metadata unit, which
clears the chroma edge enables of both passes, and the deringing unit, which
keeps its window off for chroma blocks. Every new field stands first in its
packed struct, so that each register of release 1.0 keeps its bit positions
and its name, which the ECO needs to find it in the database.

Register-by-register comparison
-------------------------------

The patched copy was synthesized with the same script, and its netlist
compared with release 1.0's by the equivalence check, with every register
paired by name and the ten new ones cut out as free inputs
(``make eco-compare``, 26 s). All 27,975 compare points were decided, and
eight differ::

    u_apb.prdata_q[0], [2], [3]             the ID and the CTRL read-back
    u_meta.m_vedge[5], [6]                  en_cb, en_cr of pass 1
    u_meta.m_hedge[5], [6]                  en_cb, en_cr of pass 2
    u_dering.window_active                  chroma blocks under C_DR_OFF

The ten new registers are the two shadows, two bits each of ``committed_q``
and ``pending_q`` and two bits of each of the two entries. Their fan-in cones
and those of the eight changed registers, back to registers, ports, macros
and clock gates, hold 505 cells in the new netlist; with the flops the
comparison counts 515 cells to add. The old cones of the changed registers
hold 34 cells that nothing else reads, to remove. The goals in
``signoff/oconee_dbf_eco1.toml`` allow twice each count.

The ECO stages
--------------

Each stage reads the database of the one before and saves its own
(``flow/eco/*.tcl``, run inside the patched copy by ``eco/eco.mk``):

=========== ========================================================== ======
stage       what it did                                                time
=========== ========================================================== ======
synthesis   the patched copy, same script, 50,682 cells                9 s
compare     registers paired, 8 points differ, cones written           30 s
cones       505 cone cells and 10 scan flops created, cone inputs      5 s
            found by their drivers' names (ports through their input
            buffers), 8 data pins moved, 34 dead cells swept, 238 nets
            marked for rerouting
place       new cells legalised with every start cell locked, mean     5 s
            move 4.8 um, worst 44.4 um
scan        each new flop ahead of the nearest flop of its clock's     4 s
            chains: chains 3, 4 and 7 are now 1,178, 1,177 and 362
clock       each new flop on the nearest leaf of its own clock with    5 s
            fewer than 8 sinks (9 leaves, 4 to 8 sinks)
repair      start cells locked and held, new nets free: 99 slew and    33 s
            fanout buffers, setup and hold on placement estimates; 136
            cells made, 177 new cells resized
route       incremental global route, wires destroyed on the 163       8 s
            touched nets that had them, 812 nets routed, 0 violations;
            the router mended 3 antenna nets with jumpers, so no diode
            round ran; fill put back
final       release 1.0's own final stage on the result                24 s
=========== ========================================================== ======

The first full pass moved two start cells by one site (``rebuffer3308`` and
``u_seq._2272_``, 0.48 um each), and sign-off's frozen check failed on them.
The repairs shift the neighbours of the buffers that they insert, and only
legalisation had the start cells locked. The repair stage now locks them
around the repairs too, and the frozen check passed on the next pass.

Timing before and after, on the flow's own extraction and on sign-off's:

============================ ============= =============
figure                       release 1.0   release 1.1
============================ ============= =============
setup WNS, slow (flow)       +0.334 ns     +0.335 ns
hold WNS, fast (flow)        +0.082 ns     +0.082 ns
setup WNS, slow (sign-off)   +0.333 ns     +0.335 ns
hold WNS, fast (sign-off)    +0.107 ns     +0.108 ns
power, typical workload      58.706 mW     58.804 mW
static drop                  0.081%        0.081%
cells placed                 62,896        63,419
============================ ============= =============

Before repair the worst new path, on placement estimates, missed by 6.09 ns:
the copied cone of ``window_active`` had size-1 gates driving 0.14 to 0.19
pF of estimated wire across the deringing unit. Sizing and buffering of the
new cells alone took the worst path through a new net to +5.4 ns, and the
block's worst slack stayed where release 1.0 had it.

Sign-off on the ECO
-------------------

The first whole run on ``signoff/oconee_dbf_eco1.toml``, after that fix, passed
every check but two. The frozen check against the routed DEF of release 1.0
passed on ports, pins, pin order, outline, placement and clock tree, with
the 34 removed cells and the 10 added flops listed. Its figures:
``cells_added`` 557 (the 515 of the comparison, less 94 copied cells
that the repairs took out, plus the 136 cells that they made),
``cells_removed`` 34, ``cells_resized`` 0 (no start cell changed size),
``cells_moved`` 0 and ``nets_rerouted`` 1,072, which counts every net whose
wiring the router changed, neighbours included. The two checks that failed:

- faults: the two faults of the new logic were first given as failing
  sign-off's coverage check, which runs the extra bench; a failing run there
  is an error of the check, which a fault may not count on. They now name
  ``make eco-bench``, which runs the extra bench's six runs alone.
- record: ``runs/signoff.csv`` had no row for the ECO, and was renewed with
  ``--record``.

The equivalence tool proved the patched RTL equal to the patched copy's
synthesis, and that netlist equal to the ECO's routed netlist register by
register (``make eco-equivalence``, 2 minutes). The abstract written from the
ECO's database equals release 1.0's byte for byte (``make eco-lef``)::

    4220975cf6c93646...  build/handoff/oconee_dbf.lef
    4220975cf6c93646...  build/handoff_eco1/oconee_dbf.lef

Tests of the new bits
---------------------

The bench keeps its twelve runs and their words: with both bits at 0, the
twelve runs gave the same 86,786 words in the same order and cycles on the
patched design as on release 1.0, and the patched model regenerates every
case of release 1.0 byte for byte (``make eco-model``). Six new runs form an
extra bench of the ECO's configuration, since sign-off's own bench takes
twelve runs at most:

=================== ==================================================== =========
run                 pictures                                             words
                                                                         changed
=================== ==================================================== =========
chroma_dbk_off      C_DBK_OFF alone, three sizes                         323
chroma_dr_off       C_DR_OFF alone, three sizes                          154
chroma_off          both, after a dropped picture                        299
chroma_backtoback   one content under CTRL 3, F, 7 and B, COMMIT between 257
chroma_race         sets that differ in the bits, COMMIT racing a start   178
chroma_resets       core and APB resets, also in each handshake cycle    128
=================== ==================================================== =========

"Words changed" counts the words that differ from the same pictures with both
bits at 0. Each run fails on release 1.0's RTL, and, with the bench's ID and
mask changed back, still fails on the first chroma word. Sign-off's mutant
check drew no mutant in the new logic: it found the same survivors as in
release 1.0 (11, 16 and 97; 106 is caught by the late-metadata bench), at 28
of 30 and 19 of 20. Two faults stand in for the new logic instead: the
metadata unit and the deringing unit each ignoring its bit, both caught by
the new runs.

Left open
---------

- The frozen check runs against the routed DEF of release 1.0 that ``make``
  rebuilds in the same folder, so release 1.1 cannot be checked without
  release 1.0's layout beside it.
- The ECO copies whole register-bounded cones (505 cells for logic that
  changes about twenty gates), because no tool here computes a minimal
  patch. The duplicated logic beside the old is correct, and the ECO as a
  whole adds 4,910 um2 of cells (0.5%) and 0.1 mW.
- The ECO's configuration carries none of release 1.0's three faults, whose
  patches change the frozen RTL and their own checks run on it.
