R03: mutants and the RTL as Yosys reads it
==========================================

The first mutant run stopped before it drew a mutant. Sign-off simulates the
RTL as Yosys reads it, and there the workload failed at its first word::

    error run: with no mutant on, run case=workload of oconee_dbf_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL: data at 10000000 is
    000000000000007d, expected 817e817d7d7e807f

We read the design with Yosys keeping the hierarchy and put each unit's
Yosys version, one at a time, into the Verilator build of the bench. Only
``u_transpose`` and ``u_pass_h`` failed at 8 lanes, and ``u_dering`` at 4
lanes. All three wrote an array word or a register through a variable
part-select (``array_q[side][row][8 * column +: 8] <= ...``), and Yosys kept
only one part of the word. Those writes now loop over constant part-selects
under decoded enables. The function is unchanged, and the bench passes on
the RTL at both lane counts.

With that, the run passes both bars:

========================= ========== ============
draw                      caught     bar
========================= ========== ============
all modules (30)          28         26
control logic (20)        18         14
========================= ========== ============

Four mutants survive. We found no port-level test that can see them, and each
is listed here as a weakness:

- ``u_cg_pass_h.enable`` stuck at 1. The clock of pass 2 never stops, and
  only power changes.
- ``u_seq.d_pending_q`` never reset. After a reset ``d_done`` is high and the
  slot in D is empty, so the flag is cleared before it is read.
- ``'p_slot.mx != 8'd0'`` stuck at 1 in pass 2's store enable. At ``mx = 0``
  pass 2 also writes column word -1, which lands in words 1016 to 1023 of
  ``u_top_store1``. Those words are never read.
- The case match of ``EVALUATE`` inverted in the metadata unit. The changed
  branch runs in the ``DROP`` state, where it ends the slot at once. The
  sequencer starts a dropped slot only when the metadata word is already
  there, so the word is taken in the same cycle either way.

No proof was run for these four, and the reasons above are our reading of the
RTL.

Run R13 answers all four. The own checks of pass 2 catch 97 and 11, a bench
with metadata behind the pixels catches 106, whose reading above was wrong,
and a proof shows that 16 changes no output.
