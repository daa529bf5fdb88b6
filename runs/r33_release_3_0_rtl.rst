R33: release 3.0's RTL and its first layout at 8.333 ns
=========================================================

Release 3.0 changes the RTL for the one class of R31 that no layout can
close, the reads of the 1024x64 top-neighbour stores, and then lets
synthesis and the layout at 8.333 ns show what else is needed. Nothing else
was needed.

The RTL
-------

``dbf_sram_1024x64`` registers its read flag once more (``read_late_q``), and
its capture load gate and its read-data register load on that, two edges
after the read. ``constraints/memories.sdc`` gives the paths from the three
macros a setup multiplier of 2 and a hold multiplier of 1. The macros drive
nothing but those registers.

The plan (the specification's Release 3.0 at 120 MHz, as reviewed) gave the
window unit a third flight stage as well. Its first run moved ``pix_ready``:
the held store words met the pixel words at the input buffer's port in other
cycles, the bench's random stream shifted, and the race run took other sets
from its first race on (race 0 at offset -27 against -16), so the write-port
words of that run differed from release 2.0's. The window unit as built has
no third stage. It writes each held word straight from the wrapper's
register, which holds it until the next read of that store, and the unit
issues that read only after the word is written. Its three 64-bit held-data
registers go (commit 75fdf84), and its read schedule and port cycles stay
release 2.0's.

Two facts carry the multicycle path, and both are proved
(``make prove-store-reads``, ``formal/store_reads.sby``, under 10 s):

- the window unit with the top's store enables never reads a store at two
  edges in a row, at 4 and 8 lanes, and a copy whose reads do not wait for
  the first flight stage fails;
- the wrapper, with a macro whose output may change in any cycle and under
  the first fact, never loads its register at the first edge after a read,
  and a wrapper that loads on ``read_q`` fails.

The wrapper also asserts the first fact in every run of the testbench. A
window copy with back-to-back reads fails all twelve runs with
"dbf_sram_1024x64: read in the cycle after a read", and the wrapper loading
at the first edge passes every run, since the macro's model answers at once,
and is caught by the capture proof. Both are planted faults of
``signoff/oconee_dbf_speed.toml``. ``ID`` reads 0x0DBF_0300.

The RTL was frozen at c615224, whose last change was the four-state guard of
the wrapper's assertions (slang's reader has no ``$isunknown``, so the guard
is an XOR compared with ``1'bx``).

Function
--------

================================ ==========================================
check                            outcome at 8.333 ns
================================ ==========================================
``make bench``                   12 of 12, ``mb_cycles`` 152.26
``make bench-extra``             6 of 6
``make check-late-metadata``     pass
``make words``                   12 of 12 runs equal to release 2.0's
``make ports``                   every output in every cycle equal to
                                 release 2.0's in 12 of 12 runs
``make ports-selftest``          one ``fbw_valid`` inverted fails 12 of 12
``make lp-words``                12 of 12 equal to release 1.3's
``make xprop-rtl``               pass, 0 unknown outputs
``make lp-gate-watch``           pass, and 190 of 190 gate mutants caught
``make lp-survivor-watch``       pass
``make lp-prove-survivors``      every task as it must, 988 s
``make prove-store-reads``       5 of 5 tasks as they must
``make bench-misses``            the three-round race line still fails
================================ ==========================================

At 8.333 ns the race run of design.json failed on release 2.0's RTL as on
the head's: its nine races took the earlier set ("the races took only the
earlier set"). None of the seed's nine offsets (-16 to +29 cycles) starts
the picture late enough for the new set at the shorter period. The run
now races six rounds, whose first nine races are the same, and takes the
later set twice in eighteen. The three-round line is a listed miss.

The first layout
----------------

The head with the store change alone, synthesized and laid out at 8.333 ns
with release 2.0's flow, in the working tree (``make layout``, then ``make
signoff-run``):

=================================== ============ ================
figure                              release 2.0  release 3.0, R33
=================================== ============ ================
synthesized cells                   51,040       50,456
flops                               8,592        8,403
placement, before repair (ideal)    n/a          -0.599 ns, 2 ends
clock tree stage, setup             n/a          +0.503 ns
global route, setup / hold fast     n/a          +0.663 / +0.099 ns
flow's final, setup / hold fast     +0.326 /     +0.577 /
                                    +0.050 ns    +0.067 ns
sign-off setup (slow)               +0.342 ns    +0.372 ns
sign-off hold (fast)                +0.058 ns    +0.050 ns
power on the workload               30.72 mW     33.40 mW
insertion (slow, sign-off)          2.613 ns     2.336 ns
skew (sign-off)                     0.240 ns     0.238 ns
router markers, DRC, LVS            0, clean     0, clean
=================================== ============ ================

The worst paths at sign-off::

    0.37172 ns (at least 0), u_pass_v.g_vertical.result_row_q[0]$_DFF_PP0_/Q to u_pass_v.g_vertical.g_save[5].u_load_gate.u_gate.u_cell/GATE
    0.049919 ns (at least 0), u_window.pixel_word_q[0]$_DFFE_PP0P_/Q to u_dering.row_md[0]$_DFFE_PP_/SCD

So R31's logic classes were an artefact of release 2.0's repairs, which
stopped once its paths met 9.433 ns: synthesis and repair at 8.333 ns met
them with the same cell counts. None of the plan's unit changes was made.
A trial of the plan's pass-2 column selects and lane stage 2 in a separate
copy (233 more flops) passed the bench, the word comparison and the hand-off
proof, and was not taken.

The sign-off run failed in two checks only: the fault of the wrapper loading
at the first edge, whose clean copy errored at the ``$isunknown`` guard
since fixed, and the record, which has no row for ``oconee_dbf_speed`` yet.
Its other 29 checks passed, mutants (86.7% and 90.0%, the default draw) and
coverage (99.44% of lines, 99.19% of branches) included.

Hold at the fast corner is the lowest of any release: its ten worst paths
are scan data pins (``SCD``) one flop apart in the chains, and inputs of the
APB registers, between +0.050 and +0.109 ns. The repair before routing keeps
0.1 ns on the global route's estimate, and the routed extraction takes up
to 0.05 ns of it from these short nets. R34 repairs hold again on the
extraction.

Not run here: the hand-off views, power at the fast and slow corners, the
own layout checks and the release bars.
