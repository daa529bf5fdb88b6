R13: the four mutant survivors
==============================

Sign-off's mutant check left four survivors in R03, and the whole runs since
(R07, R09, R12) drew the same mutants and left the same four. Sign-off counts
only its own bench, which may not look inside the design and already has its
twelve runs, so each survivor got a check of the project's own instead, with
the design and the draw unchanged.

Store writes and clock gate of pass 2
-------------------------------------

Mutants 97 (``'p_slot.mx != 8'd0'`` stuck at 1 in pass 2's store enable) and
11 (``u_cg_pass_h.enable`` stuck at 1) change nothing at the ports. A monitor
bound into the design beside the unchanged testbench
(``tests/survivors/survivor_checks.sv``, run by ``make check-survivors``)
now checks both over the workload, widths and w48 runs:

- every write of pass 2 into stores 0 and 1 lands on its slot's own column
  word inside the picture (words 0 to ``8 * W_mb - 1``), never on words 1016
  to 1023 and never for column word -1, and each slot writes all 8 rows of
  its words;
- the gated clock of pass 2 ticks exactly from the edge that ends a start
  cycle to the edge that raises done, and at no other edge outside reset and
  test mode.

========= ============ ======= ============================= =============
run       store writes slots   clock of pass 2 gated off     ticks a slot
========= ============ ======= ============================= =============
workload  5,760        484     0.66% (2.24% after reset)     150
widths    4,032        390     47.99% (48.79%)               150
w48       192          20      92.74% (94.03%)               150
========= ============ ======= ============================= =============

The gated share counts edges from pass 2's first to its last tick, and the
figure in brackets every edge after the core reset. In the workload pass 2
is busy 150 of about 151 cycles of each slot, so the gate saves little at
full throughput. It saves most where the write port stalls.

Each mutant is reproduced by a patch in ``tests/faults`` (first line
"deliberate test bug"), and ``make check-survivors-selftest`` requires the
check to fail on a patched copy of the RTL::

    STORE FAIL: store 1 write at word 1020 in slot (0, 0) of a 120 x 3 MB
    picture: outside words 0 to 959, which hold column words 0 to 239; the
    slot's column word is -1
    GATE FAIL: the clock of pass 2 ticked at edge 13 with no slot in pass 2
    (done high, no start)

On both patched copies the testbench itself still prints ``BENCH PASS``. The
same two patches are sign-off's ``[[fault]]`` entries, and its faults check
passed 2 of 2 in R12: ``make check-survivors`` exited with 2 and printed the
line above on each planted copy. Both checks run in CI (``own-sim``) in
about 7 seconds.

Mutant 106: metadata behind the pixels
--------------------------------------

R03 read mutant 106 (the case match of ``EVALUATE`` inverted in the logic of
``u_meta.m_done``) as acting only in the ``DROP`` state. That was wrong. In
the netlist that sign-off mutates, the inverted select feeds the whole
next-state mux of ``m_done``, so ``m_done`` never falls after reset and the
sequencer ends each W stage on ``w_done`` alone. The bench never sees it,
because all twelve runs send each metadata word well ahead of its pixels.

The interface lets the two input streams run apart, so a bench of its own
(``tests/survivors/late_metadata_tb.sv``) sends the w48 case with its pixels
back to back and each metadata word after the first 2,000 cycles behind the
one before. It passes on the RTL (23,356 cycles, 576 of 576 words) and fails
on the patch ``tests/faults/meta_evaluate_match.patch``, which reproduces the
mutant as sign-off builds it::

    LATE FAIL: data at 10000008 is b4a99e97a0a8b2a7, expected b0a99f9ba0a9adaa

The same bench on sign-off's own mutated netlist fails identically with
mutant 106 switched on, and passes with no mutant or with mutant 16. It runs
in CI (``make check-late-metadata`` and its self-test on the patch), it is
sign-off's ``[[extra_bench]]``, and the patch is a third ``[[fault]]``.

Mutant 16: proved equivalent
----------------------------

``u_seq.d_pending_q`` without its reset starts at any value and keeps
loading during reset. No port-level difference was found, so the changed
sequencer was proved against the original (``make prove-survivors``,
``formal/survivors.sby``, abc pdr, unbounded). Both copies see the same
free inputs, and all 18 sequencer outputs are compared at every step from the
first reset. Shared inputs are sound here, since every input of the
sequencer in the top is a register output of another unit. ``d_done`` is
modelled as the deringing unit drives it, a flop that resets to 1 with a
free next value at every clock edge.

=============== =============================== ========= ======== ==========
task            copy, reset model               wanted    result   time
=============== =============================== ========= ======== ==========
pending         mutant 16, a step per cycle     pass      pass     92 s
pending_async   mutant 16, clock and reset free pass      pass     1,419 s
pending_unit    mutant 16, ``d_done`` free      fail      fail     2 s
last_set        ``last_valid_q`` never reset    fail      fail     4 s
last_set_async  the same, clock and reset free  fail      fail     3 s
=============== =============================== ========= ======== ==========

PDR found an inductive invariant at frame 8 in ``pending`` and at frame 97 in
``pending_async``, which also covers a reset that starts and ends between two
clock edges, as it can in test mode. ``pending_unit`` shows that the
sequencer alone can differ (at step 0, on ``set_take``), so the proof rests
on the deringing unit's reset value of ``d_done``, which is our reading of
``rtl/dbf_dering.sv``. The two ``last_set`` tasks show that both setups catch
a flop whose missing reset does matter. A task that times out, errs or ends
with the other verdict fails the target. The times above are from the first
run. ``make prove-survivors`` from a clean clone of commit cbb9bb7 passed
again in 19 minutes (``pending`` 125 s, ``pending_async`` 1,014 s), so PDR's
time moves with the machine's load. The target is not in CI, and the proof
is on the RTL only.

Counts
------

=============================== ========== ========== =========================
draw                            R07 to R14 with the   bar
                                           late bench
=============================== ========== ========== =========================
all modules (30)                28         28         26
control logic (20)              18         19         14
=============================== ========== ========== =========================

The second column is sign-off's mutant check with the late-metadata bench
as its ``[[extra_bench]]`` (``signoff run ... --only
lock,design,bench,coverage,mutants``, run R13). A release counts only the
design's own bench, so the release bars still read 28 and 18. Of the four
survivors, 97 and 11 are caught by the own checks of pass 2, 106 by the late
bench, and 16 is proved to change no output. Branch coverage rose from 98.7%
to 98.9% with the late bench.
