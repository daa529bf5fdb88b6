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
(``tests/survivors/survivor_checks.sv``) is bound into the design and checks
both:

- every write of pass 2 into stores 0 and 1 lands on its slot's own column
  word inside the picture (words 0 to ``8 * W_mb - 1``), never on words 1016
  to 1023 and never for column word -1, and each slot writes all 8 rows of
  its words;
- the gated clock of pass 2 ticks exactly from the edge that ends a start
  cycle to the edge that raises done, and at no other edge outside reset and
  test mode.

``make check-survivors`` runs the monitor in the bench that ``make bench``
builds, which is release 1.0's testbench with every release's test patch
and the cases of ``tests/cases`` and release 1.1. It is compiled with the
head's ID (``32'h0DBF_0400``) and that folder's cases, as sign-off's extra
bench is, and it runs each of the twelve runs that the bench's
``design.json`` lists at the bench's clock period (8.333 ns). A run passes
only with the pass lines of the bench and of both checks. The figures below
are from ``make check-survivors`` at commit 7a31998:

=== ================== ============ ===== ================ ==========
run case               store writes slots pass 2 gated off ticks a
                                                           slot
=== ================== ============ ===== ================ ==========
1   workload           5,760        484   0.66% (4.43%)    150
2   stalls, seed 1     2,864        225   2.26% (10.46%)   150
3   pad8               736          72    0.65% (18.75%)   150
4   widths             4,032        390   49.18% (50.48%)  150
5   backtoback         512          61    91.33% (92.11%)  150
6   race               3,584        504   16.11% (18.63%)  150
7   resets, part 1     632          87    22.39% (33.46%)  6 to 150
8   resets, part 2     1,664        234   29.50% (35.10%)  150
9   w48                192          20    93.08% (94.47%)  150
10  tall, tall_cut     8,544        813   0.77% (2.71%)    150
11  mixed, flat        2,896        274   4.38% (10.99%)   150
12  stalls, seed 12    2,864        225   68.11% (69.12%)  150
=== ================== ============ ===== ================ ==========

The gated share counts edges from pass 2's first to its last tick, and the
figure in brackets every edge after the core reset. In the workload pass 2
is busy 150 of about 151 cycles of each slot, so the gate saves little at
full throughput. It saves most where the write port stalls (runs 5, 9 and
12). In run 7 a core reset cuts slots short, so the shortest slot ticks 6
times.

Each mutant is reproduced by a patch in ``tests/faults`` (first line
"deliberate test bug"). ``make check-survivors-selftest`` applies each patch
with no fuzz to a copy of ``rtl/`` and runs the bench's workload run on it,
which must fail with the check's own line. A patch that no longer applies
fails the target with its name. At 7a31998 both copies fail, while the
bench itself still prints ``BENCH PASS`` on each::

    STORE FAIL: store 1 write at word 1020 in slot (0, 0) of a 120 x 3 MB
    picture: outside words 0 to 959, which hold column words 0 to 239; the
    slot's column word is -1 (at 5787.963 ns)
    GATE FAIL: the clock of pass 2 ticked at edge 15 with no slot in pass 2
    (done high, no start) (at 125.010 ns)

Both targets run in CI (``own-sim``) and in ``make signoff`` (the checks of
the RTL). On four CPUs beside other jobs, ``make check-survivors`` took 31
to 41 s for the twelve runs and ``make check-survivors-selftest`` 11 to 12
s. The two patches are not faults of sign-off's configuration, so only the
self-test plants them.

Mutant 106: metadata behind the pixels
--------------------------------------

R03 read mutant 106 (the case match of ``EVALUATE`` inverted in the logic of
``u_meta.m_done``) as acting only in the ``DROP`` state. That was wrong. In
the netlist that sign-off mutates, the inverted select feeds the whole
next-state mux of ``m_done``, so ``m_done`` never falls after reset and the
sequencer ends each W stage on ``w_done`` alone. Release 1.0's bench never
saw it, because its twelve runs send each metadata word well ahead of its
pixels.

The interface lets the two input streams run apart, so a bench of its own
(``tests/survivors/late_metadata_tb.sv``) sends the w48 case with its pixels
back to back and each metadata word after the first 2,000 cycles behind the
one before. It passes on the RTL (23,356 cycles, 576 of 576 words) and fails
on the patch ``tests/faults/meta_evaluate_match.patch``, which reproduces the
mutant as sign-off builds it::

    LATE FAIL: data at 10000008 is b4a99e97a0a8b2a7, expected b0a99f9ba0a9adaa

In R13 the same bench on sign-off's own mutated netlist failed identically
with mutant 106 switched on, and passed with no mutant or with mutant 16.
``make check-late-metadata`` and its self-test on the patch run in CI and in
``make signoff``, each in about 2 s, and they still pass at 7a31998 with the
figures and the line above. The bench is an ``[[extra_bench]]`` of sign-off's
configuration. The patch is not one of its faults.

Release 1.2's test patch gave the bench's w48 run the same lag
(``+meta_lag=2000``). At 7a31998 that run of the head's bench also fails on
the patched copy, with ``BENCH FAIL: data at 10000008`` and the same words,
and the workload run passes on it.

Mutant 16: proved equivalent
----------------------------

``u_seq.d_pending_q`` without its reset starts at any value and keeps
loading during reset. No port-level difference was found, so the changed
sequencer was proved against the original (``formal/survivors.sby``, abc
pdr, unbounded). Both copies see the same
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
with the other verdict fails the target. The times above are from R13's
first run, and a clean clone of commit cbb9bb7 passed again in 19 minutes
(``pending`` 125 s, ``pending_async`` 1,014 s), so PDR's time moves with the
machine's load. The proof is on the RTL only.

Of these tasks, ``pending`` and ``last_set`` still run, on a copy of the
head's RTL, in ``make lp-prove-survivors`` with limits of 1,170 s and 80 s.
That target is one of the checks of the RTL in ``make signoff`` and is not
in CI. The three other tasks no longer run.

The sequencer's input ``set_wait``, added with the core reset repair, is
one free input of both copies in ``formal/survivor_seq.sv``, as the other
inputs are. ``pending`` passes and ``last_set`` fails as it must in the
clean-clone run of R49 (all 47 tasks of the target as they must, 1,314 s).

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
