R14: release 1.0
================

Release 1.0 is commit cbb9bb7. In a fresh clone of it, with an empty build
folder and an empty HOME, we ran ``make signoff`` and then ``make
signoff-release``. The first rebuilt the kit copies, synthesis and every
layout stage, the GDS and its picture, ran the whole sign-off run, wrote the
hand-off views from it and ran the own checks (27 minutes). The second ran
the release bars on the same layout (21 minutes). The first ended with::

    PASS  faults       3 of 3 items passed
    SIGNOFF PASS oconee_dbf: 31 passed; not applicable: frozen, rebuilt, levels
    handoff_manifest: 15 files, SIGNOFF PASS oconee_dbf: 31 passed; not
    applicable: frozen, rebuilt, levels, tree clean
    make signoff: every step passed

and the second with::

    PASS  goals        2 of 2 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS oconee_dbf: 31 passed; not applicable: frozen, rebuilt, levels
    make signoff-release exit 0

The same pair of runs had passed on commit aeed8c2 an hour before, with two
faults listed. The release moved to cbb9bb7 once the late-metadata bench of
R13 joined the configuration as an extra bench with a third fault. Both
clones built the same layout.

The routed DEF is byte for byte that of R12, and every sign-off figure equals
R12's:

=============================== ==========================================
figure                          R14
=============================== ==========================================
setup WNS (func, slow)          +0.333 ns
hold WNS (fast, both modes)     +0.107 ns
power on the workload, typical  58.706 mW
static drop                     0.081% (VDD), 0.068% (VSS)
die area (goal)                 4,138,261.7 um2 (at most 4,138,262)
``mb_lane_cycles`` (goal)       609.04 (at most 1,024)
cells after synthesis           50,641
mutants, whole run              28 of 30, 19 of 20 (late bench counted)
mutants, release bars           28 of 30, 18 of 20 (own bench alone)
faults                          3 of 3
DRC, release rules              590 rules, 0 markers
LVS                             12 of 12
=============================== ==========================================

The own checks passed on the same layout: clock slew 0.178 ns, ``clk``
insertion 2.215 ns and skew 0.175 ns at the slow corner, trunk 96.5% of
97,319 um, current density 19.4% of the limit at worst (VDD Metal1), outline
3.502:1 and the frozen core, starting utilization 52.0%, no TopMetal2, the
scan shift through all eight chains, no unknown control output after reset,
and each check's refusal of its broken input.

``make handoff`` wrote 15 views and ``MANIFEST.txt`` from that run, with
the commit and a clean tree: the GDS, the LEF abstract (303 pins,
obstructions on Metal1 to TopMetal1), both netlists, the SPEF at max, typical
and min RC, both SDC files, Liberty at the slow, typical and fast corners,
the trunk and current-density reports and the scan chain order.

``runs/signoff.csv`` was renewed from the clone of aeed8c2 with ``signoff
run signoff/oconee_dbf.toml --only placement,routing,power,slack --record``.
Five figures moved since R07 (setup and hold slack, cell area, wire length
and power), all within the record check's 2%.

The kit's extra DRC rules
-------------------------

Both runs above leave the kit's extra DRC rules out, as sign-off does at a
release of over 10,000 cells. We ran them once on the same layout (a clone
whose DEF has the same digest), with a scratch copy of the configuration
that sets ``[decks] extra_rules = true``, as ``signoff run ... --only drc
-j 4``. It ran 862 rules and found no marker, in 52 minutes. Density rules
were run in neither, since the block is delivered without metal fill.

Left open
---------

The figures above rest on these, each also in the README: the drop is fed at
every TopMetal1 strap; the extraction corners scale one nominal extraction
by 1.12 and 0.88; 1,745 of 27,945 compare points of the rtl check rest on
random cycles; the SRAMs are the kit's black boxes in DRC and LVS; and the
release bars count the design's own bench alone, so they list four mutant
survivors, which R13 answers.
