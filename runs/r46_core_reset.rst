R46: the set after a core reset, and two own checks
=====================================================

Release 4.0's first RTL (94d732c) lost the set after a core reset. A core
reset cleared the core's acknowledge and its sets at once. The APB side took
the falling acknowledge as the end of a finished handshake, so ``BUSY`` read
0 from about 2 ``pclk`` cycles after ``rst_n`` fell until the core's request
for the set had crossed, and a picture that started before the set came back
found no set and was dropped.

The repair (eab02f9) keeps ``BUSY`` high while a set is committed and
``CORE_SET`` reads 0, and holds a picture start at the head of the metadata
after a core reset until the core holds the set again, or until a new
synchroniser (``u_apb.u_sync_committed``, which keeps sampling through a core
reset) shows that nothing is committed since the last APB reset. In that
case nothing waits and the picture is dropped at the same edge as before, so
the bench's drop trials across a core reset keep their outcomes. In test mode
the start does not wait, because the locked bench's test-mode run of release
1.2 (``+test_mode_drop``) needs a picture dropped right after a core reset to
see ``DROPPED`` armed in test mode. The first form of the repair, which held
the start in test mode too, failed that run ("picture dropped after a core
reset in test mode, trial 0: STATUS bit 1 stayed 0").

Core reset test
---------------

``make check-core-reset`` (``tests/core_reset``) was written from the
documents, apart from the RTL. Every trial starts with both resets, commits
set A and writes a 16x16 picture with it. Sets A, B and C have different
base addresses, so each written word's address tells the set, and its data
is checked. Each trial checks that every word is written once with the set
expected (none where nothing is committed since the APB reset), that
``BUSY`` never reads 1 again once it has read 0 after the reset, and that
``CORE_SET`` never reads 1 after both resets.

============ ======================================== ====== ========= =========
group        core reset                               trials fails on  fails on
                                                             94d732c,  94d732c,
                                                             4 lanes   8 lanes
============ ======================================== ====== ========= =========
commit       0 to 13 ``clk`` cycles after the COMMIT  27     20        19
             ends, in half cycles
settle       13.5 to 20 cycles after it               14     14        14
commit-      a second reset 0.5 to 48 cycles after    96     80        78
resend       the first rises, through the resend
idle         no COMMIT in flight, ``sop`` offered     16     16        16
             from the reset on
idle-resend  the same with a second reset             96     96        96
pending      set B pending and unused                 16     16        16
waiting      B pending and C waiting: C is used       41     0         0
both-commit  both resets during a COMMIT              27     0         0
both-idle    both resets on an idle core              4      0         0
all                                                   337    242       239
============ ======================================== ====== ========= =========

On the repaired RTL every trial passes at both lane counts (26 s). The
self-test (``make check-core-reset-selftest``, 33 s) puts 94d732c's RTL back
with ``tests/faults/release_4_0_core_reset.patch`` and fails with the counts
above. The longest times seen from ``rst_n`` rising, with reads every 2
``pclk`` cycles, are 299.8 ns until a read showed ``CORE_SET`` high, 324.4
ns until ``BUSY`` read 0 for good and 241.5 ns until the first pixel word
was taken. The interface's bound is 16 ``clk`` and 8 ``pclk`` cycles (293.3
ns) until the core holds the set and 353.3 ns until ``BUSY`` falls.

The bench's twelve runs and the six runs of the extra bench pass on the
repaired RTL, and so do the survivor proofs (43 tasks as they must, 1,292 s,
after the sequencer proof's harness gave both copies one free ``set_wait``).
Without a core reset no output changes: ``make ports`` gives release 3.0's
outputs in every cycle of the twelve runs once the ``BUSY`` bit of reads is
left out from a core reset until ``CORE_SET`` reads high again (151 reads).
Every run ends with a core reset in the error sequence of release 1.3, so
without that the digests of all twelve runs differed, at one ``STATUS`` read
in the workload run.

Clock check on sign-off's parasitics
------------------------------------

``scripts/check_clock.tcl`` extracted its own parasitics with the platform's
rules, which take every via at a tenth of the kit LEF's cut resistance and
scale no capacitance by corner. It now reads the SPEF that the whole sign-off
run wrote for each corner. On the repaired layout, functional mode:

========= ======================= ======================= =======================
corner    latest ``clk`` (ns)     skew (ns)               worst tree slew (ns)
          own / sign-off's RC     own / sign-off's RC     own / sign-off's RC
========= ======================= ======================= =======================
slow      2.353 / 2.494           0.274 / 0.285           0.193 / 0.241
fast      n/a / 1.137             n/a / 0.134             n/a / 0.165
typical   n/a / 1.628             n/a / 0.194             n/a / 0.191
========= ======================= ======================= =======================

The own extraction ran at the slow corner alone, for the comparison. Shift
mode gives the same figures. Every limit holds.

Not changed
-----------

Sign-off 1.6d's extraction script is the one that R40 read
(``extract_parasitics`` on the database with the LEF's cut resistances, and
nothing for non-default widths), so the 'tool:' item on double-width wires
stands.
