R48: release 4.0's layout made again with the core reset repair
=================================================================

The repaired RTL (R46) changes the APB unit and the sequencer alone, so the
layout was made again from synthesis with release 4.0's floorplan, settings
and flow, unchanged, rather than as an ECO on the routed database. ``make
layout`` in the working tree gave the routed DEF ``c1b9caa1...``. The route
ECO closed in two rounds (round 1 repaired 22 setup ends at -0.343 ns on the
flow's timer, round 2 left no scene failing), with no router violation.

The whole sign-off run of ``signoff/oconee_dbf_area.toml`` first failed
only its record, since setup and the count of excepted endpoints moved::

    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 4536, recorded as 4534 (within 0.02)
            fail setup_slack_ns: 0.36458, recorded as 0.61608 (within 0.167)

It was run again with ``--record`` (committed in ``runs/signoff.csv``), and
gave SIGNOFF PASS, 30 checks, faults 8 of 8. The hand-off views, the power
corners and every own layout check then ran on the same DEF. One own check
failed first: the outline checks held the listed miss of the starting
utilization at release 4.0's first figure, 65.51%, and the repaired
synthesis starts at 65.45%, so both were pinned again (a70704b).

========================================= ============== ==============
figure                                    first layout   repaired
                                          (R41, R42)     layout
========================================= ============== ==============
routed DEF                                ``f3e4130b``   ``c1b9caa1``
synthesis cells                           50,432         50,533
starting utilization (own)                65.51%         65.45% (listed
                                                         miss)
placed cells, utilization at the end      67,111, 70.6%  67,435, 70.5%
cell area                                 1,079,504 um2  1,075,564 um2
wire length                               4.118 m        4.198 m
setup (slow) / hold (fast)                +0.616 /       +0.365 /
                                          +0.088 ns      +0.111 ns
power typical / fast / slow               32.889 /       32.958 /
                                          40.675 /       40.763 /
                                          26.927 mW      26.966 mW
static drop, worst rail (typical)         0.27%          0.265%
insertion / skew / slew (own, slow)       2.482 / 0.386  2.494 / 0.285
                                          / 0.188 ns     / 0.241 ns
trunk on Metal4-5 at double width (own)   93.9%          93.6%
current density typical / fast (own)      24.0% /        18.7% /
                                          26.3%, Metal1  20.5%, Metal1
spares (own)                              2.03%, worst   2.02%, worst
                                          127.5 um       130.2 um
coverage, lines / branches                99.4% / 99.2%  99.4% / 99.0%
mutants, all / control                    26 / 18        26 / 18
========================================= ============== ==============

The clock figures of the first layout came from the clock check's own
extraction, and those of the repaired layout from sign-off's parasitics
(R46). Setup is lower because another path of pass 2's filter became the
worst one (``u_pass_h`` ``flat_q``, +0.365 ns, the same margin as release
3.0's), with nothing of the repair on it. The mutant draw changed with the
RTL's lines, and its six survivors are answered in R47.

Own checks that passed: the clock at every corner and mode, trunk (1,034
nets), current density, outline with the listed miss, TopMetal2, spares (112
clusters), the scan shift through all eight chains (7 of 1,149 flops and 1
of 364), the four-state run of the routed netlist, the pins of the layout and
abstract in release 3.0's order, the Liberty views read back at three
corners, the routed netlist against the RTL, the clock report, the
correlation table (120 rows, 59 over 20 ps, none with the flow more
optimistic; on setup the flow's timer reads up to 0.31 ns and its extraction
up to 0.13 ns worse than sign-off, against 39 ps for extraction in R40), the
revision trial, and every self-test.

The kit's density rules ran on the repaired GDS (``make decks-density``,
1,349 s): 62 markers on 12 rules, every one a minimum without fill, and the
summary against ``flow/decks_known.tsv`` passed. The integration notes give
the table. The kit's extra DRC rules did not run on it.

Not run in the working tree: the release bars and the checks of the RTL in
one run, which ``make signoff`` runs on the clean clone (R49).
