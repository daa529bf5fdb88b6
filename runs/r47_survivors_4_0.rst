R47: the survivors of release 4.0's new draw
============================================

The core-reset repair (eab02f9) moved lines in ``rtl/dbf_apb.sv`` and
``rtl/dbf_seq.sv``, and sign-off's default mutant draw, which takes its
mutants from the RTL's lines, came out differently. The whole sign-off run on
the head passed both mutant bars (26 of 30 over all modules, 18 of 20 in the
control logic) and left six survivors. Each changes the same expression as
a survivor of an earlier draw. Four already had an own check or proof with a
patch that reproduces the mutant exactly. Mutants 9 and 17 had been answered on
release 2.0 by proofs that did not hold the mutant where this draw put it, so
each got a copy that does. Sign-off counts only its own bench, which may not
look inside the design, so all six still count as survivors there. The
design and the draw were not changed.

=========== ================================ ================================= ==================================
mutant      what it changes                  answered by                       result with the mutant
=========== ================================ ================================= ==================================
9           the gate of transpose side 0,    slot proof: ``stage`` proves      ``stage_mutant`` PASS, 3 s;
            column 1 opens on its load       every load of the P stage in a    ``stage_load_stuck`` FAIL at step
            alone (slot term stuck at 1)     slot, ``stage_mutant`` proves     2, 3 s; ``stage`` PASS, 355 s
                                             that every gate cell then gets
                                             the RTL's enable
12          pass 2's clock gate never        GATE check of pass 2 and the      "GATE FAIL: the clock of pass 2
            closes                           survivor watch                    ticked at edge 15 with no slot in
                                                                               pass 2"
17          the first input of revision bit  revision proof: the APB unit with ``apb_first_bit4`` PASS, 47 s;
            4's AND gate inverted, which     the mutant against the RTL        ``apb_first_bit4_one`` FAIL at
            still gives 0 with the bit at 0                                    step 1, 4 s
19          ``u_seq.d_pending_q`` never      sequencer proof of R13            ``survivors pending`` PASS,
            reset                                                              125 s; ``last_set`` FAIL, 7 s
100         pass 2 also writes store 1 at    STORE check of pass 2             "STORE FAIL: store 1 write at word
            ``mx`` = 0                                                         1020 in slot (0, 0)"
106         the gate of pass 2's result      survivor watch                    "LOAD GATE WATCH FAIL: ...
            group 1 never closes                                               g_result[1].u_load_gate ticked at
                                                                               its edge 13 with its gate closed"
=========== ================================ ================================= ==================================

The patches
-----------

Each survivor has a patch that reproduces it in a copy of ``rtl/`` and
applies to the head's RTL with no fuzz:

======= ========================================================== ==========================
mutant  patch                                                      run by
======= ========================================================== ==========================
9       ``lp/formal/faults/survivor_transpose_slot_stuck.patch``   ``make lp-prove-survivors``
        (new)
12      ``tests/faults/mutant_11_pass_h_gate.patch`` and           ``make
        ``eco/eco3/faults/survivor_pass_h_gate_enable.patch``      check-survivors-selftest``,
                                                                   ``make lp-survivor-watch``
17      ``lp/formal/faults/survivor_revision_bit4_first.patch``    ``make lp-prove-revision``
        (new)                                                      and ``lp-prove-survivors``
19      ``tests/faults/seq_pending_reset.patch``                   ``make lp-prove-survivors``
100     ``tests/faults/mutant_97_store_enable.patch``              ``make
                                                                   check-survivors-selftest``
106     ``lp/survivors/survivor_result_gate_open.patch``           ``make lp-survivor-watch``
======= ========================================================== ==========================

The reused patches change the same expression at the same place as the new
draw's mutant and name the draw that first left it (mutants 11, 97 and 16 of
R03, mutant 11 of release 1.2's draw and mutant 105 of release 2.0's). Four
of them now apply at an offset, the store patch at 146 lines, the
sequencer's at 6 and both gate patches at 1. The two new patches add
a parameter to the cell or gate module that is set for the one instance the
draw mutated, so every other instance keeps its RTL. In sign-off's mutated
netlist, mutant 9 is an OR of the slot with the mutant's select ahead of the
AND with column 1's load, and mutant 17 an XOR of bit 4's tie-low output
ahead of its AND, which is what the patches write.

Mutant 9
--------

The transpose buffer's registers load only with their ``load``, so the slot
term of a gate matters only if a column is loaded while the buffer holds no
slot. The gate watch counts such loads. We ran all twelve runs of the bench
by hand on a patched copy, built as the survivor watch builds its copies,
and every run passed with both watches and counted none, so no run can show
the mutant. The slot proof's ``stage`` task already proves on the RTL that
every gate of the passes and the transpose buffer sees a load only inside a
slot, which is the condition for the mutant to change nothing. The proofs' gate
cell passes its clock through, so a copy with the mutant has the RTL's
registers and loads, and a two-copy comparison of outputs could never differ.
The new task ``stage_mutant`` therefore reads the mutant's copy, takes the
slot property as an assumption (``ENABLE_CHECK`` in
``lp/formal/load_gate_props.sv``), and proves that the enable at every gate
cell equals the RTL's ``(slot & load) | ~rst_n`` from the first reset on.
``stage_load_stuck`` holds the load term of the same gate at 1 instead and
fails at step 2, a start cycle right after the reset, where the gate opens
with no load.

The first form asserted the enable inside ``stage`` itself, on the mutant's
copy. It passed, but in 648 s against 418 s, because the 74 enable checks
that are true by construction stayed in the model as outputs of their own
(148 against 74). Flattening and optimizing ahead of the proof tool's own
steps removed them, and ``stage`` then passed in 5 s, but ``stage_broken``
and ``stage_load_stuck`` passed too, so that form was dropped as vacuous. With
the enable check behind the define, ``stage`` reads the same model as before,
byte for byte.

Mutant 17
---------

Every revision bit of release 4.0 reads 0, so bit 4's AND gate takes the
tie-low's 0 as its first input and the tie-high's 1 as its second, and gives
0 with the first inverted. Release 2.0's revision task showed this for a
single cell, from a patch that inverts the first input of every cell.
``apb_first_bit4`` compares the whole APB
unit holding the mutant in bit 4 alone with the RTL's, with both clocks and
both resets free, in release 1.2's environment of the APB proof. That
environment leaves ``set_wait``, the output that the core-reset change added,
open, so the task binds its own comparison of it
(``lp/formal/apb_set_wait_props.sv``), which failed as it must on a copy
with ``set_wait`` changed, tried by hand. ``apb_first_bit4_one`` sets bit 4
to 1 in both copies, as a metal edit would, and fails at step 1 on a read of
``ID``::

    step 1: apb_prdata 0x0DBF0410 (RTL), 0x0DBF0400 (mutant 17)

The task took 50 s on a free CPU and 113 s on one shared with a busy loop,
with the same search, so its limit is 340 s. The revision tasks alone run as
``make lp-prove-revision`` (51 s) in the landing check's ``own-sim``.

Runs
----

At 94a17d5, the last merge of main, in the working tree on CPUs 10 to 13
beside other sessions' jobs:

=============================== ======================================= =========
target                          result                                  time
=============================== ======================================= =========
check-survivors                 12 runs pass                            27 s
check-survivors-selftest        both copies fail with their check's     8 s
                                line, the bench passing on each
lp-survivor-watch               the race run passes on the unchanged    60 s
                                copy, and all six copies fail with
                                their gate's line
lp-prove-survivors              47 tasks, every one as it must          1,129 s
lp-prove-survivors-selftest     the task out of time and the undecided  14 s
                                task each fail the run
lp-prove-revision               8 tasks, every one as it must           51 s
lp-prove-revision,              fails: both APB tasks reach their limit 12 s
``LP_PROOF_LIMIT=2``            of 2 s
=============================== ======================================= =========

Before the change ``lp-prove-survivors`` ran 43 tasks in 1,242 s at
16353b3, with ``slot stage`` at 419 s. The four new proof tasks add about a
minute to ``make signoff``'s checks of the RTL, and ``lp-prove-revision``
about a minute to the landing check.

Not run
-------

Sign-off's mutant check was not run again. Its bench is unchanged, so its
counts stay at 26 of 30 and 18 of 20 with these six surviving. ``.ci/run``
and ``make signoff`` did not run on a clean clone with these changes. The
APB tasks of release 1.2's set (``apb status_inverted``, ``request_loose``
and the others) still compare every output but ``set_wait``.
