R35: release 3.0 signed off from a clean clone
================================================

``make signoff`` ran on a clean clone of commit 489ff92,
beside the lock folder, with an empty build folder, in a session and
process group of its own. It built release 3.0's layout (with release
1.0's, rebuilt from its commit, for the interface), ran the whole sign-off
run of ``signoff/oconee_dbf_speed.toml`` with its eight planted faults
inside it, the hand-off views, power at the fast and slow corners and every
own check, the routed netlist's four-state run and the scan shift through
all eight chains included, with the checks of the RTL beside the layout.

The layout
----------

The routed DEF is the one of R34 in the working tree, byte for byte
(``5fd15cfa...``), and the synthesized netlist too. The sign-off run gave
SIGNOFF PASS on ``oconee_dbf_speed``, 31 checks (lock 3 of 3, goals 4 of 4,
faults 8 of 8, record 21 of 21)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 272 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oconee_dbf_speed: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 16 files, SIGNOFF PASS oconee_dbf_speed: 31 passed; not applicable: frozen, rebuilt, levels, tree clean

========================================= ============== ==============
figure                                    release 2.0    release 3.0
========================================= ============== ==============
``clk`` period                            9.433 ns       8.333 ns
setup (slow)                              +0.342 ns      +0.365 ns
hold (fast)                               +0.058 ns      +0.050 ns
power on the workload, typical            30.72 mW       33.41 mW
power, fast / slow                        38.00 /        41.31 /
                                          25.11 mW       27.34 mW
clock network power, typical              9.12 mW        9.41 mW
static drop, VDD / VSS (typical)          0.052%         0.050%
current density, fast (own)               14.0%          16.1%
insertion / skew / slew (own, slow)       2.613 / 0.240  2.424 / 0.216
                                          / 0.318 ns     / 0.247 ns
trunk on Metal4-5 at double width (own)   93.6%          94.0%
synthesized cells / flops                 51,040 / 8,592 50,456 / 8,403
placed cells                              67,263         66,856
clock buffers (own)                       3,326          3,114
spares, of the standard-cell area (own)   2.01%          2.02%
mutants, all / control (default draw)     26 / 18        26 / 18
coverage, lines / branches                99.4% / 99.2%  99.4% / 99.2%
``bench_mb_cycles``                       152.26         152.26
========================================= ============== ==============

The planted faults are release 2.0's six (the chroma disables, the ``ID``
write error, ``STATUS.ERR``, and two that break every load gate) and
release 3.0's two: the window unit reading a store in the cycle after a
read, caught by the store wrapper's assertion in the design's runs, and the
wrapper loading its read data at the first edge, caught by the capture
proof of ``make prove-store-reads``.

The default draw's six survivors are release 2.0's, line for line, and the
survivor watch and the survivor proofs answer each of them as in release
2.0.

The worst paths at sign-off::

    0.36517 ns (at least 0), u_pass_v.g_vertical.result_row_q[0]$_DFF_PP0_/Q to u_pass_v.g_vertical.g_save[5].u_load_gate.u_gate.u_cell/GATE
    0.049916 ns (at least 0), u_window.pixel_word_q[0]$_DFFE_PP0P_/Q to u_dering.row_md[0]$_DFFE_PP_/SCD

The current density at the fast corner is the project's check on the fast
run's currents, run by hand on the clone's results
(``make check-em EM_CURRENTS=build/signoff/power_fast/ir``); the hand-off's
``current_density.rpt`` is that of the typical run (14.5%).

The checks of the RTL
---------------------

They ran beside the layout, on CPUs of their own, and every one passed: the
hand-off proof at 4 and 8 lanes (and its delayed copy failing), the five
store-read proof tasks, the word and port comparisons with release 2.0 and
their self-tests, the listed miss, the word comparison with release 1.3,
the four-state runs, the survivor proofs (4,596 s, of which the metadata
task ``read_up_left`` took 3,591 s, against 988 s for every task together
in R33), the
survivor watch and the gate watch with its 190 mutants::

    ports: the outputs in every cycle of all 12 runs are the same on both releases
    listed miss: +case=race +seed=6 +gap_pct=5 +fbw=random +fbw_pct=80 +race_idle +race_rounds=3 +race_both: BENCH FAIL: the races took only the earlier set (case race, at 366059000 ps)
    survivor proofs: every task together took 4596 s
    gate watch mutants: 190 of 190 caught, each with its own gate's message (95 of those held at 0 also missed a load)
    make signoff: every step passed

    real	86m35.472s

The RTL checks set the run's length: the layout lane ended after about 70
minutes, and the proofs ran on for the rest.

Release bars
------------

``make signoff-release`` (``signoff run signoff/oconee_dbf_speed.toml
--release``) then ran in the same clone on its built layout: SIGNOFF PASS,
31 checks (lock 3 of 3, goals 4 of 4, faults 8 of 8, record 21 of 21), in
35 min 20 s::

    PASS  faults       8 of 8 items passed, 290 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS oconee_dbf_speed: 31 passed; not applicable: frozen, rebuilt, levels

CI
--

``.ci/run`` passed on a clean clone of commit 2bf80cd in 16 min 52 s,
beside the sign-off run of R34, and on one of commit 230a1b5, the head
after the release, in 14 min 26 s, within its 20-minute aim, with the word
and port comparisons and the store-read proofs added to the landing check.

Not run: the kit's extra DRC rules and the density rules, as in every
release since 1.0, and a repair of hold on sign-off's own parasitics.
