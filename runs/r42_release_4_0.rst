R42: release 4.0 from a clean clone
=====================================

``make signoff`` ran on a clean clone of commit 94d732c, beside the lock
folder, with an empty build folder, in a session and process group of its
own, and took 77 min 44 s. It built the layout, whose routed DEF is R41's
byte for byte (``f3e4130b...``), ran the whole sign-off run of
``signoff/oconee_dbf_area.toml`` with its eight planted faults inside it,
the hand-off views, power at the fast and slow corners and every own check,
with the checks of the RTL beside the layout. Every step passed but one own
self-test, below, so the target ended with ``make signoff: FAILED``::

    PASS  faults       8 of 8 items passed, 382 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 16 files, SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels, tree clean
    own check failed: pin-order-check-selftest
    make signoff: FAILED, see above

``pin-order-check-selftest`` swapped two pins in a copy of the routed DEF
with a perl expression that scanned the whole 100 MB file once for every
pin entry. It had run for over 7 minutes at full load when it was stopped
by hand. The self-test now swaps the pins in the check's own copy
(``pin_order.py --swap``, the commit after 94d732c), and on the clone's
routed DEF it fails as it must in 5 s: "FAIL west edge: place 68 holds
apb_penable, release table apb_psel". The self-test is the one step of the
release that did not run uninterrupted.

The release bars (``signoff run --release``) ran in the working tree on
the same routed DEF and GDS, beside this run: SIGNOFF PASS, 31 checks, lock
3 of 3, goals 4 of 4, faults 8 of 8 (495 s), record 21 of 21.

Figures
-------

========================================= ============== ==============
figure                                    release 3.0    release 4.0
========================================= ============== ==============
setup (slow) / hold (fast)                +0.365 /       +0.616 /
                                          +0.050 ns      +0.088 ns
power on the workload, typical            33.41 mW       32.889 mW
power, fast / slow                        41.31 /        40.675 /
                                          27.34 mW       26.927 mW
static drop, worst rail (fast / typ /     n/a / 0.050% / 0.274% / 0.27%
slow)                                     n/a            / 0.265%
current density, fast (own)               16.1%          26.3%, Metal1
clock buffers, clock wire (own)           3,114,         2,367,
                                          290,970 um     281,338 um
scan chains (own)                         8, 8,403 flops 8 of 1,148 to
                                                         1,149 and 363
outputs in every cycle (own)              release 2.0's  release 3.0's,
                                                         12 of 12 runs
survivor proofs, all tasks                4,596 s        1,063 s
========================================= ============== ==============

The current density at the fast corner is the project's check on the fast
run's currents, run by hand on the clone's results (``make check-em
EM_CURRENTS=build/signoff/power_fast/ir``); the hand-off's
``current_density.rpt`` is that of the typical run (24.0%).

The checks of the layout that passed: the clock at every corner and mode,
trunk, current density, outline (with the 52% start as the listed miss at
65.51%), TopMetal2, spares, the scan shift through all eight chains (SCAN
PASS), the four-state run of the routed netlist (XPROP PASS), the pins of
the layout and the abstract in release 3.0's order, the Liberty views'
supplies read back in both timers at three corners with their self-test,
the routed netlist equal to the RTL, the clock report, the correlation
table (120 rows, the same as R40's), and the revision trial (bit 0 from 0 to
1 on two cells, no router marker). The checks of the RTL all passed: the
hand-off and store-read proofs, the words and outputs against release 3.0
and their self-tests, the words against release 1.3, the listed miss, the
four-state runs, the survivor proofs (every task within its limit, 1,063 s)
with their self-test, and the two watches.

Not run: the kit's extra DRC rules and its density rules, which are not a
step of this commit's ``make signoff``.
