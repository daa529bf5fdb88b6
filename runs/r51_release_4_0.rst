R51: release 4.0 signed off from a clean clone of ada838b
=========================================================

``make signoff`` ran on a clean clone of ada838b, the commit that holds the
COMMIT retry mend, its test and proof, and the sign-off record of R50. It
ended with "make signoff: every step passed" in 66 min 48 s. The layout gave
R50's routed DEF byte for byte (``ef33770e298ba828...``). The GDS differs
from R50's only in the bytes that carry dates, and the SPEF files only in
their ``*DATE`` lines.

::

    SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 16 files, SIGNOFF PASS oconee_dbf_area: 31 passed; not applicable: frozen, rebuilt, levels, tree clean
    prove-apb-retry: no_core_reset ended PASS as it must
    prove-apb-retry: core_reset_free ended FAIL as it must
    CORE RESET PASS: 465 trials at 4 lanes
    CORE RESET PASS: 465 trials at 8 lanes
    ports: the outputs in every cycle of all 12 runs are the same on both releases
    make signoff: every step passed

=============================================== ==========================
step                                            result
=============================================== ==========================
whole sign-off run                              SIGNOFF PASS, 31 checks,
                                                faults 8 of 8, record 21
                                                of 21
hand-off views                                  16 files, tree clean
power, fast / typical / slow                    40.95 / 33.11 / 27.09 mW
static drop ``VDD``, fast / typical / slow      0.269% / 0.265% / 0.261%
own checks of the layout                        every one passed, with
                                                their self-tests
``make prove-apb-retry``                        PASS in 234 s, FAIL as it
                                                must in 241 s
core reset test and self-test                   465 trials pass at 4 and 8
                                                lanes; 94d732c fails 362
                                                and 359, 1e4db2f 86 and 85
``make words``, ``make ports``                  12 of 12 runs equal to
                                                release 3.0's (ports with
                                                the ``BUSY`` bit of reads
                                                after a core reset left
                                                out)
survivor proofs                                 every task as it must,
                                                1,231 s
=============================================== ==========================

The current density at the fast corner, 20.8% of the derated limit on
``VDD`` Metal1, was read with ``scripts/check_em.py`` on the fast run's
currents, outside ``make signoff``, which checks the typical currents
(19.1%).

The release bars (``make signoff-release``) then ran on the same clone and
gave SIGNOFF PASS, 31 checks, in 29 min 39 s. ``.ci/run`` passed on a clean
clone of 7b87426 with an empty ``HOME`` in 16 min 41 s.

Not run: the kit's extra DRC rules and the density rules on this GDS.
