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
