R50: COMMIT retries after a core reset, and the layout made again
=================================================================

The repair of R46 keeps ``BUSY`` high from a core reset until the core holds
the committed set again, so every COMMIT in that time is refused. The resend
of the set (``resend_start`` in ``dbf_apb``) still waited for every COMMIT
write on the bus, refused ones too, in its setup and its access phase. With
COMMIT written back to back the resend never started: in the case as found
(``clk`` 8.333 ns, ``pclk`` 20 ns, 200 writes from the release) every write
answered with ``apb_pslverr``, the picture did not start for the whole 8 us,
and the core got its set only about 220 ns after the last write.

The mend (3a275d2) holds the resend only for a COMMIT that will be taken,
``~(commit_transfer & ~busy)``, which becomes the request itself, so a taken
COMMIT still never changes the committed set under a request. The resend is
the only point at which the bus can hold back the handshake that returns the
set: the core's ask, the acknowledge, the settle count and ``set_wait`` read
no bus signal, and after a core reset the resend can only be due while
``BUSY`` is high, since ``need`` and ``CORE_SET`` cross in one synchroniser
and never read 1 together. The same term covers a reset with or without a
COMMIT in flight, a reset while the handshake is being released, a second
core reset during the resend and both resets together (where nothing is
committed and nothing is sent).

Tests and proof
---------------

The core reset test gained five groups (``retry-idle``, ``retry-commit``,
``retry-release``, ``retry-resend``, ``retry-both``, 128 trials a lane
count), written from the interface apart from the RTL. Each writes COMMIT back
to back, up to 200 times, from within the reset or from its release, and
checks that the first write taken after the release ends within 16 ``clk``
and 14 ``pclk`` cycles (413.3 ns), that the first pixel word is taken within
the bound plus 3 ``clk`` cycles (318.3 ns), and that each picture is written
whole with the set expected. ``check-core-reset-selftest`` puts back
1e4db2f's RTL with ``tests/faults/release_4_0_commit_retry.patch``, and the
bench must fail there in a retry group::

    core reset selftest: 1e4db2f's RTL fails at 4 lanes: CORE RESET FAIL: 86 of 465 trials at 4 lanes,
      first trial retry-idle 1: no COMMIT taken after rst_n rose in 200 writes, 200 refused;
      first pixel word taken at 8120.4 ns after rst_n rose, over 318.3 ns
    core reset selftest: retry-idle: 16 of 20, retry-commit: 16 of 32, retry-release: 30 of 36,
      retry-resend: 24 of 32, retry-both: 0 of 8

========================================== =========== =========== ===========
run (make check-core-reset)                mended,     1e4db2f,    94d732c,
                                           4 / 8 lanes 4 / 8 lanes 4 / 8 lanes
========================================== =========== =========== ===========
trials failed of 465                       0 / 0       86 / 85     362 / 359
longest until a COMMIT retry is taken      319.1 /     n/a         n/a
                                           323.3 ns
longest until the first pixel word, under  240.8 /     n/a         n/a
retries                                    241.5 ns
========================================== =========== =========== ===========

``make prove-apb-retry`` (``formal/apb_retry.sby``) proves the mended APB
unit equal to 1e4db2f's in every output, ``set_wait`` included, in every
step, in functional mode with both clocks free, every reset at least 9
``clk`` and 4 ``pclk`` edges long, and no core reset after the start
(``no_core_reset`` PASS, 233 s alone, 9 min 40 s beside the sign-off run).
With the core reset free the same harness finds the difference
(``core_reset_free`` FAIL, as it must, 7 min). A first form of the harness,
without the reset lengths and with ``test_mode`` free, found outputs that
differ with no core reset after the start: ``test_mode`` switched, an APB
reset of one edge aborted a handshake, the APB side took the stale
acknowledge for the next one, and the core then asked for the set while
COMMIT writes were on the bus. That lies outside functional use, and the
README lists it.

Layout
------

The layout was made again from synthesis with release 4.0's floorplan,
settings and flow, unchanged (``make layout``, 7 min). The route ECO closed
in one round, with no scene failing and no router violation. The whole
sign-off run of ``signoff/oconee_dbf_area.toml`` gave SIGNOFF PASS with
``--record`` (30 checks, faults 8 of 8), and a second whole run, which the
hand-off started, gave SIGNOFF PASS with 31 checks, the record's 21 items
passing. The mutant draw left survivors 9, 12, 17 and 19 of all mutants and
100 of the control mutants, each the same mutant as in R47 and answered
there. Mutant 106 is now caught (control 19 of 20).

========================================= ============== ==============
figure                                    R48 (1e4db2f)  R50
========================================= ============== ==============
routed DEF                                ``c1b9caa1``   ``ef33770e``
synthesis cells                           50,533         50,535
placed cells, utilization at the end      67,435, 70.5%  68,722, 71.0%
cell area                                 1,075,564 um2  1,092,906 um2
wire length                               4.198 m        4.259 m
setup (slow) / hold (fast)                +0.365 /       +0.500 /
                                          +0.111 ns      +0.110 ns
power typical                             32.958 mW      33.106 mW
static drop, worst rail (typical)         0.265%         0.2645%
insertion / skew / slew (own, slow)       2.494 / 0.285  2.696 / 0.261
                                          / 0.241 ns     / 0.366 ns
trunk on Metal4-5 at double width (own)   93.6%          93.2%
current density typical (own)             18.7%, Metal1  19.1%, Metal1
spares (own)                              2.02%, worst   1.99%, worst
                                          130.2 um       134.5 um
coverage, lines / branches                99.4% / 99.0%  99.4% / 99.0%
mutants, all / control                    26 / 18        26 / 19
========================================= ============== ==============

The worst setup path is now the input ``pix_valid`` into the window unit's
queue (+0.500 ns). The route ECO added 1,424 hold buffers and resized 195
cells. The clock insertion at the slow corner rose by
0.2 ns to 2.696 ns, 4 ps inside the 2.7 ns target on sign-off's parasitics,
which take the trunk's double-width wires at single width. The clock check's
former own extraction gives 2.565 ns (below), and the flow's final report
2.502 ns. Every branch is later by about the same amount
(earliest sink 2.435 ns), and pass 2's gated branch (``u_cg_pass_h``) passes
four balance buffers after the gate, which stands at the spine tap 600 um
east of its subtree's first buffer.

Own checks that passed on this layout: the clock at every corner and mode,
trunk (1,201 nets), current density, outline with the listed miss at
65.45%, TopMetal2, spares (112 clusters), the scan shift, the four-state run
of the routed netlist, the pins in release 3.0's order, the Liberty views
read back at three corners, the routed netlist against the RTL, the clock
report, the correlation table (120 rows, 58 over 20 ps, none with the flow
more optimistic), the revision trial, and every self-test.

Sign-off's extraction script was read again: it is still
``extract_parasitics`` on the database with the LEF's cut resistances and
nothing for non-default widths, so the 'tool:' item on double-width wires
stands.

Two figures of the integration notes were measured by hand on this layout,
outside any make target: the latest ``clk`` arrival on the clock check's own
extraction as it stood before 323b484 (2.565 ns at the slow corner, against
2.696 ns on sign-off's parasitics), and the tie cells of the test pins, read
from the DEF (1,510 pins, each with a tie cell that drives nothing else, 53
to 259 um from its pin, median 69 um).

Not run in the working tree: the power corners, the release bars and the
checks of the RTL, which ``make signoff`` runs on the clean clone (R51).
Noticed and left: a fanout chain of eight ``sg13g2_buf_1`` in series, each
driving eight loads, on a path of pass 2 (``rebuffer7082`` to
``rebuffer7089``, +2.16 ns of setup there).
