R32: make signoff at the head, release 2.0 from plain files
===========================================================

``make signoff`` ran twice on clean clones beside the lock folder, each with
an empty build folder, in a session and process group of its own: first on
commit fe4e71b, then, after one fix, on commit d845c1f. Since R30 it signs off the head design alone, so each run
built one layout (with release 1.0's, rebuilt from its commit, for the
interface), ran the whole sign-off run of ``signoff/oconee_dbf_lp.toml``, the
hand-off views, power at the fast and slow corners and every own check, with
the checks of the RTL beside the layout.

The first run
-------------

Every step passed but one. The survivor watch refused the copy with the
mutant that holds pass 2's ``g_result[1]`` load gate open, although the
copy failed as it must::

    survivor watch: the copy with survivor_result_gate_open did not fail with 'LOAD GATE WATCH FAIL: .u_pass_h.g_horizontal.g_result[1].u_load_gate ticked at its edge'
    LOAD GATE WATCH FAIL: oconee_dbf_tb.dut.u_pass_h.g_horizontal.g_result[1].u_load_gate ticked at its edge 13 with its gate closed (slot & load 0, reset 0, test 0) (at 122.642 ns)

The expected messages are set with ``:=`` from the bench's top, which
``lp/watch.mk`` defines, and the new Makefile included ``lp/verify.mk``
first, so the top was still empty there. The include order is back as it
was in release 2.0's make (commit d845c1f), and the run ended after
77 min 56 s with exit 2.

The second run
--------------

The second run passed every step and exited 0 after 86 min 42 s. It
signed off the same layout with the same figures, and the survivor watch
now names each of its six mutants. The survivor proofs took 1,783 s here
against 4,288 s in the first run, on the same RTL and proof files. The
log's last lines::

    gate watch mutants: 190 of 190 caught, each with its own gate's message (95 of those held at 0 also missed a load)
    gate watch mutants: load_gate_slot_or_load fails: LOAD GATE WATCH FAIL: oconee_dbf_tb.dut.u_apb.u_pending_gate ticked at its edge 13 ...
    gate watch mutants: load_gate_no_reset fails: LOAD GATE WATCH FAIL: oconee_dbf_tb.dut.u_apb.u_pending_gate stopped at its edge 1 ...
    gate watch mutants: the totals fail with u_apb.u_commit_gate never closed
    make signoff: every step passed

    real	86m42.365s

The layout lane set the run's length in both runs. The second took
8 minutes longer than the first while ``.ci/run`` ran beside it on a clean
clone of d845c1f, which passed in 12 min 32 s.

Release bars
------------

``make signoff-release`` (``signoff run signoff/oconee_dbf_lp.toml
--release``) then ran in the same clone on its built layout: SIGNOFF PASS,
31 checks (lock 3 of 3, goals 4 of 4, faults 6 of 6, record 20 of 20), in
37 min 16 s::

    PASS  faults       6 of 6 items passed, 295 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oconee_dbf_lp: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

Both runs built the same layout, routed DEF ``85687419...``, release 2.0's.
The whole run and the own checks gave R27's and R29's figures:

===================================== ============================================
check                                 result (both runs)
===================================== ============================================
whole sign-off run                    SIGNOFF PASS, 31 checks, lock 3 of 3, goals
                                      4 of 4, faults 6 of 6, record 20 of 20
setup, hold                           +0.342 ns, +0.058 ns
power (typical, fast, slow)           30.717, 38.005, 25.109 mW
hand-off views                        16 files, the manifest on SIGNOFF PASS
clock (own, slow)                     insertion 2.613 ns, skew 0.240 ns, slew
                                      0.318 ns at ``clkbuf_3_4_0_pclk/A``
trunk, current density                93.6%; 13.3% of the derated limit (VSS
                                      Metal1)
outline, TopMetal2                    as release 1.0; no shape, no TM2.bR fault
scan shift, routed netlist            8 chains, 0 mismatches; the three broken
                                      copies fail
four-state run, routed netlist        XPROP PASS; the copy with ``fbw_valid``
                                      never reset fails
interface, abstract                   release 1.0's outline, 301 pins, 8 macros,
                                      port cells and wires; LEF byte for byte
routed netlist against the RTL        equivalent; a changed gate is refused
revision trial                        bit 0 flipped, metal and via layers only
hand-off proof                        4 and 8 lanes PASS, 6-cycle copy FAIL
RTL against release 1.3               words of 12 runs equal; three proofs in
                                      60 to 66 s
gate watch and mutants                95 load gates; 190 of 190 mutants caught
survivor proofs                       every task as it must, 4,288 s in the
                                      first run
===================================== ============================================

The planted faults, which R29 ran after its clean-clone run, now run inside
the whole sign-off run (the configuration's ``[[fault]]`` entries, 6 of 6),
and so do the four-state run of the routed netlist and the scan shift
through every chain.
