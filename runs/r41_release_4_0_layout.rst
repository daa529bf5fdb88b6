R41: release 4.0's final layout signed off in the working tree
==================================================================

The sixth round of R39 (routed DEF ``f3e4130b...``) ran the whole sign-off
run of ``signoff/oconee_dbf_area.toml`` with ``--record`` in the working
tree, and its figures are the rows of ``oconee_dbf_area`` in
``runs/signoff.csv``. The run gave SIGNOFF PASS, 30 checks (record not
applicable, since the run wrote it)::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oconee_dbf_area: 30 passed; not applicable: frozen, rebuilt, levels, record

The hand-off views were made from it (``make handoff``: 16 files, the
manifest naming that run), and the own layout checks ran on the same DEF.

========================================= ============== ==============
figure                                    release 3.0    release 4.0
========================================= ============== ==============
die                                       3788.16 x      3381.12 x
                                          1092.42 um     971.46 um
die area                                  4,138,262 um2  3,284,623 um2
core area                                 4,064,440 um2  3,218,811 um2
starting utilization (own)                52.0%          65.51% (listed
                                                         miss)
utilization at the end                    not recorded   70.6%
cell area                                 1,078,640 um2  1,079,504 um2
placed cells                              66,856         67,111
wire length                               4.407 m        4.118 m
setup (slow)                              +0.365 ns      +0.616 ns
hold (fast)                               +0.050 ns      +0.088 ns
power on the workload, typical            33.41 mW       32.889 mW
static drop, worst rail (typical)         0.050%         0.27%
insertion / skew / slew (own, slow)       2.424 / 0.216  2.482 / 0.386
                                          / 0.247 ns     / 0.188 ns
trunk on Metal4-5 at double width (own)   94.0%          93.9%
current density, typical (own)            14.5%          24.0% (Metal1)
spares, of the standard-cell area (own)   2.02%          2.03%, worst
                                                         127.5 um
coverage, lines / branches                99.4% / 99.2%  99.4% / 99.2%
mutants, all / control (default draw)     26 / 18        26 / 18
========================================= ============== ==============

Release 3.0's figures are those of R35, but for its power, which its
rebuild from commit 489ff92 (``make pin-table-check``, which runs
``make release-rebuild RELEASE=3.0``: routed DEF ``5fd15cfa...`` as in the
release table) gave again in a power-only sign-off run: 33.41 mW. The same
rebuild's abstract gives back ``flow/pins_release_3_0.tsv`` exactly.

The own checks: outline (both ratios within 1%, the 52% start a listed
miss at 65.51%), TopMetal2 (no shape), clock at every corner and mode (no
tree pin over 0.5 ns, worst 0.188 ns at the slow corner), trunk 93.9% of
156,756 um over 1,022 nets, current density on the typical currents (no
segment or cut over 80% of the LEF limits, worst Metal1 at 24.0% of that),
spares (113 whole clusters, 2.03%, no logic cell over 150 um from one).
The fast corner's currents come from R42.

Not run in the working tree: the release bars (R42), the power corners and
the checks of the RTL, which ``make signoff`` runs on the clean clone.
