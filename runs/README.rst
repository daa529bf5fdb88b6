Runs
====

Each run that decided something has a record here. The table holds every run
of the flow and of sign-off that was kept, with the commit it ran on. Timing
is at the slow corner (1.08 V, 125 C) with the aged derates and 0.28 ns
setup uncertainty, and hold at the fast corner once the tree is built.
Before the clock tree, clocks are ideal and hold is not repaired, so the hold
column only shows what the tree stage must mend.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk WNS (ns)
     - clk TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - core (um)
   * - R01 (8 lanes)
     - 3b9dfd2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,803
     - n/a
   * - R01 (4 lanes)
     - 3b9dfd2
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 50,922
     - n/a
   * - R02 (8 lanes)
     - 3b9dfd2
     - detailed placement
     - +0.61
     - 0
     - -0.52 (ideal)
     - 0 edges (probe)
     - not run
     - 63,549
     - 3828.96 x 1092.42
   * - R04
     - 574d1b1
     - detailed placement
     - +0.425
     - 0
     - -0.440 (ideal)
     - 0 edges (probe)
     - not run
     - 58,282
     - 3772.80 x 1077.30
   * - R05
     - c1e2b16
     - clock tree
     - +0.254
     - 0
     - +0.100 (fast)
     - n/a
     - n/a
     - 61,138
     - 3772.80 x 1077.30
   * - R06 (global route)
     - c1e2b16
     - global route
     - +0.294
     - 0
     - +0.100 (fast)
     - 0 edges
     - n/a
     - 62,706
     - 3772.80 x 1077.30
   * - R06 (final, extracted)
     - c1e2b16
     - detailed route, fill, GDS
     - +0.336 (sign-off +0.340)
     - 0
     - +0.062 (sign-off +0.055)
     - 0 edges
     - 0 router markers; kit decks in R07
     - 62,706 and 133,699 fill
     - 3772.80 x 1077.30
   * - R11, R12 (final, extracted)
     - da8f589
     - detailed route, fill, GDS
     - +0.334 (sign-off +0.333)
     - 0
     - +0.082 (sign-off +0.107)
     - 0 edges
     - 0 router markers; kit decks pass in R12
     - 62,896 and 133,476 fill
     - 3772.80 x 1077.30
   * - R15 (ECO 1, repair)
     - e4ea275
     - ECO repair, placement estimates
     - +0.254
     - 0
     - +0.103 (fast)
     - n/a
     - n/a
     - 63,419 (557 new)
     - 3772.80 x 1077.30
   * - R15 (ECO 1, final, extracted)
     - e4ea275
     - ECO route, fill, GDS
     - +0.335 (sign-off +0.335)
     - 0
     - +0.082 (sign-off +0.108)
     - 0 edges
     - 0 router markers; kit decks pass
     - 63,419 and 133,310 fill
     - 3772.80 x 1077.30
   * - R17 (ECO 2, repair)
     - 74ccc4d
     - ECO repair, placement estimates
     - +0.254
     - 0
     - +0.103 (fast)
     - n/a
     - n/a
     - 65,383 (2,022 new)
     - 3772.80 x 1077.30
   * - R17 (ECO 2, final, extracted)
     - 74ccc4d
     - ECO route, fill, GDS
     - +0.335 (sign-off +0.335)
     - 0
     - +0.082 (sign-off +0.108)
     - 0 edges
     - 0 router markers; kit decks pass
     - 65,383 and 131,623 fill
     - 3772.80 x 1077.30
   * - R22 (ECO 3, metal route, final, extracted)
     - ddb8542
     - connection changes, route of 31 nets, GDS
     - +0.335 (sign-off +0.335)
     - 0
     - +0.082 (sign-off +0.108)
     - 0 edges
     - 0 router markers; kit decks pass
     - 65,383 (0 new, 11 spares used) and 131,656 fill
     - 3772.80 x 1077.30
   * - R26 (release 2.0, placed)
     - d057056
     - detailed placement, 100 clock gates
     - +0.435
     - 0
     - n/a (ideal)
     - 0 edges (probe)
     - n/a
     - 58,724
     - 3772.80 x 1077.30
   * - R26 (release 2.0, global route)
     - d057056
     - spares, clock tree, global route and repair
     - +0.407
     - 0
     - +0.100 (fast)
     - 0 edges, 0 after repair
     - n/a
     - 66,753
     - 3772.80 x 1077.30
   * - R26 (release 2.0, final, extracted)
     - d057056
     - detailed route, GDS, abstract equal to 1.0's
     - +0.400 (sign-off +0.416)
     - 0
     - +0.053 (sign-off +0.064)
     - 0 edges
     - 0 router markers; kit decks not run
     - 66,753 and 132,828 fill
     - 3772.80 x 1077.30
   * - R27 (release 2.0, final, extracted)
     - 304bade
     - fence and fill fixes, repair after the route, GDS
     - +0.326 (sign-off +0.342)
     - 0
     - +0.050 (sign-off +0.058)
     - 0 edges
     - 0 router markers; kit decks pass
     - 67,263 and 133,771 fill
     - 3772.80 x 1077.30
   * - R33 (release 3.0, global route, 8.333 ns)
     - 75fdf84
     - first layout at 8.333 ns, two-cycle store reads
     - +0.663
     - 0
     - +0.099
     - 1 edge after repair
     - n/a
     - 66,221
     - 3772.80 x 1077.30
   * - R33 (release 3.0, final, extracted)
     - 75fdf84
     - GDS
     - +0.577 (sign-off +0.372)
     - 0
     - +0.067 (sign-off +0.050)
     - 0 edges
     - 0 router markers; kit decks pass
     - 66,225 and 134,267 fill
     - 3772.80 x 1077.30
   * - R34 (release 3.0, final, extracted)
     - 4c9f684
     - hold repair on the routed extraction, GDS
     - +0.576 (sign-off +0.365)
     - 0
     - +0.075 (sign-off +0.050)
     - 0 edges
     - 0 router markers; kit decks pass
     - 66,856 and 134,248 fill
     - 3772.80 x 1077.30
   * - R38 (release 4.0, candidate A, global route)
     - 548f0f3
     - release 3.0's netlist, stores spread over the north row
     - +0.789
     - 0
     - +0.100
     - 75 edges (62 after repair)
     - n/a
     - 66,246
     - 3388.32 x 956.34
   * - R38 (release 4.0, candidate C, global route)
     - 548f0f3
     - release 3.0's netlist, stores at the east end
     - +0.808
     - 0
     - +0.100
     - 1 edge (1 after repair)
     - n/a
     - n/a
     - 3388.32 x 956.34
   * - R39 (release 4.0, round 3, final)
     - c93ced2
     - GDS, extraction as sign-off reads it
     - +0.478 (sign-off +0.687)
     - 0
     - +0.109 (sign-off +0.124)
     - 2 edges
     - 0 router markers
     - 68,905 and 76,642 fill
     - 3388.32 x 956.34
   * - R39 (release 4.0, round 6, final)
     - 3375383
     - GDS, Metal4 straps, final layout
     - +0.498 (sign-off +0.616)
     - 0
     - +0.064 (sign-off +0.088)
     - 0 edges
     - 0 router markers; kit decks pass (R41)
     - 67,111 placed
     - 3365.76 x 956.34
   * - R48 (release 4.0, core reset repair)
     - eab02f9
     - GDS, release 4.0's flow on the repaired RTL
     - +0.024 (sign-off +0.365)
     - 0
     - +0.097 (sign-off +0.111)
     - 0 edges
     - 0 router markers; kit decks pass
     - 67,435 placed
     - 3365.76 x 956.34
   * - R50 (release 4.0, COMMIT retry mend)
     - 3a275d2
     - GDS, release 4.0's flow on the mended RTL
     - +0.252 (sign-off +0.500)
     - 0
     - +0.099 (sign-off +0.110)
     - 1 edge
     - 0 router markers; kit decks pass
     - 68,722 placed
     - 3365.76 x 956.34

Sign-off runs on the RTL:

========================= ======== ============================================
run                       commit   result
========================= ======== ============================================
bench                     3b9dfd2  12 of 12 runs pass, ``mb_cycles`` 125.03 at
                                   8 lanes
R03                       673797c  fails before drawing: the unmutated bench
                                   fails on the RTL as Yosys reads it
R03                       f46000b  passes, 4 survivors (listed in the record)
coverage                  f46000b  lines 99.4%, branches 98.7%
early, placed DEF         574d1b1  lock, sdc, constrained, exceptions pass
whole run (R07)           8f1a26f  SIGNOFF PASS, 29 checks passed
make signoff (R08)        11e09c4  SIGNOFF PASS, 30 checks passed, from a
                                   clean clone; own checks pass
logic, placed DEF         268e1be  size, structure, crossings, equiv, rtl
                                   and gatesim pass; rtl rests on random
                                   cycles for 1,750 of 27,945 points
release bars (R09)        384cbf1  SIGNOFF PASS, 30 checks passed, on the
                                   layout of R07; die area 4,138,261.7 um2
timing (R11)              da8f589  slack, electrical and clocks pass; hold
                                   +0.107 ns, setup +0.333 ns
make signoff (R12)        da8f589  SIGNOFF PASS, 31 checks passed with the
                                   faults check; own checks pass
power at slow, fast (R12) da8f589  47.41 and 72.17 mW; drop 0.080% and
                                   0.083%
make signoff (R14)        aeed8c2  SIGNOFF PASS, 31 checks passed, own
                                   checks pass, 15 views
release bars (R14)        aeed8c2  SIGNOFF PASS, 31 checks passed
extra DRC rules (R14)     aeed8c2  862 rules, 0 markers, same layout
function checks (R13)     a2a4499  with the late bench: mutants 28 of 30
                                   and 19 of 20, branches 98.9%
proof of mutant 16 (R13)  cbb9bb7  ``make prove-survivors`` passes, 19 min
make signoff (R14)        cbb9bb7  release 1.0: SIGNOFF PASS, 31 checks
                                   passed with 3 faults, own checks pass,
                                   15 views, same layout as aeed8c2
release bars (R14)        cbb9bb7  release 1.0: SIGNOFF PASS, 31 checks
                                   passed
ECO logic (R15)           559f991  equiv, rtl, structure, crossings pass;
                                   frozen fails on two start cells moved by
                                   the repairs
ECO function (R15)        e4ea275  lock, design, bench, coverage, mutants
                                   pass; mutants 28 of 30 and 19 of 20
ECO whole run (R15)       e4ea275  30 checks pass; faults (named the
                                   coverage check) and record (no row) fail
ECO record (R15)          da3e873  18 figures of the ECO written to
                                   runs/signoff.csv
make signoff (R16)        9ff8d99  release 1.0: SIGNOFF PASS, 31 checks;
                                   release 1.1: SIGNOFF PASS, 32 checks;
                                   own checks of both pass, 15 views each
release bars (R16)        9ff8d99  release 1.0: SIGNOFF PASS, 31 checks;
                                   release 1.1: SIGNOFF PASS, 32 checks,
                                   faults 2 of 2, record 20 of 20
ECO 2 logic (R17)         026b757  structure, crossings, constrained, clocks,
                                   placement pass; frozen fails on the 120
                                   spare flops counted as added to the tree
ECO 2 whole run (R17)     943aafa+ every check passes but record (no row);
                                   the abstract then differed on two pins
ECO 2 whole run (R17)     74ccc4d  SIGNOFF PASS, 31 checks, 18 figures
                                   recorded to runs/signoff.csv
ECO 2 power, fast (R17)   74ccc4d  72.29 mW, drop 0.082%
metal trial (R20)         8417584+ frozen (base_layers) passes, one net
                                   changed on Metal1-5 and Via1-4
mutant draws (R19)        fa5fb63  default 28/30 and 19/20; seeds 2 to 5
                                   27, 27, 25 (fail), 27 of 30
make signoff (R21)        3f555a9  release 1.0: SIGNOFF PASS, 30 checks (lock
                                   not applicable there), views, own checks;
                                   stopped during 1.1's run, whose part then
                                   ran by its targets: SIGNOFF PASS, 31
                                   checks, views
release bars (R21)        3f555a9  release 1.2: SIGNOFF PASS, 31 checks,
                                   record 20 of 20; then 1.2's part of make
                                   signoff: SIGNOFF PASS, 16 views, own checks
                                   but the word check (fixed in f4a1638)
CI (R21)                  3f555a9  .ci/run passes in 14 min 19 s
ECO 3 layout (R22)        313aad3+ two clusters used: frozen passes, goals
                                   pass; the spare check leaves 214 APB cells
                                   without cover
ECO 3 route (R22)         bd34826  guides on Metal1-3 alone: nine masks
                                   change; obstructions on free tiles of
                                   Metal4-5 and Via3-4: seven
ECO 3 whole run (R22)     ddb8542  SIGNOFF PASS, 31 checks, 18 figures
                                   recorded to runs/signoff.csv
mutant draws (R23)        8b6e013  default 28/30 and 19/20; seeds 2 to 5
                                   27, 27, 26, 27 of 30
make signoff (R24)        8b6e013  stopped at 1.3's map stage: its copy was
                                   not made first (fixed in f84d88c)
make signoff (R24)        f84d88c  releases 1.0 to 1.2: SIGNOFF PASS, 31, 32
                                   and 32 checks, views, own checks; 1.3:
                                   files.synth missing (fixed in 9776b7b)
make signoff (R24)        9776b7b  releases 1.0 to 1.3: SIGNOFF PASS, 31, 32,
                                   32 and 32 checks, views, every own check;
                                   2 h 30 min
release bars (R24)        4081ce0  release 1.3: SIGNOFF PASS, 32 checks,
                                   faults 4 of 4, record 20 of 20
CI (R24)                  4081ce0  .ci/run passes in 14 min 53 s
CI (R24)                  4d1054e  .ci/run passes in 16 min 16 s, beside the
                                   clean-clone make signoff
power analysis (R25)      1754dac  release 1.3's whole run: 57.86 mW, 79% in
                                   clock pins and tree; plan of fine-grain
                                   gates
slack, electrical (R26)   d057056  release 2.0: both pass (39 and 19 items);
                                   setup +0.416 ns, hold +0.064 ns
power (R26)               d057056  release 2.0, power group alone: 30.26 mW
whole run (R27)           6971909  release 2.0: SIGNOFF FAIL on placement (five
                                   APB registers in two fences) and drc (132
                                   NW.b); record not yet written
whole run (R27)           916e17b  stopped by hand: electrical fails on one
                                   net at 1.036 ns of slew
whole run (R27)           304bade  SIGNOFF PASS, 29 checks, 30.72 mW, 18
                                   figures recorded
release bars (R27)        304bade  release 2.0: SIGNOFF PASS, 30 checks,
                                   record 20 of 20 (working tree)
revision trial (R28)      304bade  bit 0 flipped: 0 added, removed, moved,
                                   resized; 5 masks (Metal1-3, Via1-2)
CI (R27)                  2371afe  .ci/run passes in 25 min 3 s with release
                                   2.0's function group and word comparison
faults (R29)              1dc64ff  release 2.0: faults 6 of 6, 331 s (working
                                   tree)
make signoff (R29)        685699c  releases 1.0 to 1.3 and 2.0: SIGNOFF PASS,
                                   31, 32, 32, 32 and 30 checks, every layout
                                   byte for byte, views, every own check;
                                   4 h 19 min
release bars (R29)        5449774  release 2.0: SIGNOFF PASS, 31 checks,
                                   faults 6 of 6, record 20 of 20 (clean clone)
CI (R29)                  d712533  .ci/run passes in 23 min 58 s, beside the
                                   clean-clone make signoff
layout (R30)              047896d  the head's plain files give release 2.0's
                                   routed DEF byte for byte (85687419...)
rebuilds (R30)            047896d  releases 2.0 and 1.3 from their commits:
                                   routed DEF digests equal (9 and 11 min)
CI (R30)                  047896d  .ci/run passes in 12 min 31 s on a clean
                                   clone
120 MHz analysis (R31)    047896d  release 2.0's layout at 8.333 ns: 247 of
                                   18,316 endpoints fail, WNS -0.774 ns, TNS
                                   -124.7 ns; 192 of them top-store reads
make signoff (R32)        fe4e71b  release 2.0 at the head: every step but the
                                   survivor watch (make include order)
make signoff (R32)        d845c1f  release 2.0 at the head: SIGNOFF PASS, 31
                                   checks, faults 6 of 6 in the run, 16 views,
                                   every own check; 86 min 42 s
release bars (R32)        d845c1f  release 2.0 at the head: SIGNOFF PASS, 31
                                   checks, faults 6 of 6 (clean clone)
CI (R32)                  d845c1f  .ci/run passes in 12 min 32 s on a clean
                                   clone
whole run (R33)           671d88b+ release 3.0's first layout: 29 of 31, the
                                   record row and one fault's clean copy
                                   failing (working tree)
whole run (R34)           2bf80cd  SIGNOFF PASS, 30 checks, 33.41 mW, 19
                                   figures recorded (working tree)
CI (R33)                  2bf80cd  .ci/run passes in 16 min 52 s on a clean
                                   clone
make signoff (R35)        489ff92  release 3.0: SIGNOFF PASS, 31 checks,
                                   faults 8 of 8 in the run, 16 views, every
                                   own check; 86 min 35 s
release bars (R35)        489ff92  release 3.0: SIGNOFF PASS, 31 checks,
                                   faults 8 of 8, record 21 of 21 (clean
                                   clone)
CI (R35)                  230a1b5  .ci/run passes in 14 min 26 s on a clean
                                   clone
Liberty supplies (R36)    8d07cac  release 3.0's views at 3 corners: 301 of
                                   301 pins with both related pins,
                                   ``make liberty-check`` passes, self-test
                                   4 of 4 copies fail
survivor proofs (R37)     ba0c820  every task as it must, 1,229 s, each
                                   within its limit; the limits' self-test
                                   fails as it must (working tree)
floorplans (R38)          548f0f3  three candidates on release 4.0's outline;
                                   C (stores at the east end) taken, 1 edge
                                   of overflow against 75
quick runs (R39)          c93ced2  slack, electrical and clock checks of the
                                   layout rounds (working tree)
correlation (R40)         09181f3  sign-off's ten worst endpoints a corner
                                   against the flow: every difference over 20
                                   ps is the flow's more pessimistic timer
whole run (R41)           3375383  release 4.0: SIGNOFF PASS, 30 checks, 32.889
                                   mW, 19 figures recorded (working tree)
rebuild (R41)             3375383  release 3.0 from 489ff92: routed DEF
                                   5fd15cfa..., 33.41 mW, pin table equal
make signoff (R42)        94d732c  release 4.0: SIGNOFF PASS, 31 checks,
                                   faults 8 of 8 in the run, 16 views, every
                                   own check but the pin-order self-test
                                   (stopped, fixed after); 77 min 44 s
release bars (R42)        3c1b1cd  release 4.0: SIGNOFF PASS, 31 checks,
                                   faults 8 of 8, record 21 of 21 (working
                                   tree, same routed DEF)
CI (R42)                  640fab0  .ci/run passes in 16 min 24 s on a clean
                                   clone
CI (R42)                  91252c5  .ci/run passes in 15 min 44 s on a clean
                                   clone, with make decks merged
density rules (R43)       c887a20  release 4.0's GDS: 12 of 37 rules under
                                   their minimum without fill, as listed
extra DRC rules (R45)     0853914  release 3.0's GDS: 292 rules, 0 markers,
                                   3 h 4 min, LU.a and LU.d1 27 min each
                                   (working tree)
density rules (R45)       0853914  release 3.0's GDS: 13 of 37 rules under
                                   their minimum without fill, as listed
survivor checks (R13)     7a31998  pass 2's checks pass in the 12 runs of the
                                   release's bench, and both planted
                                   mutants fail; 31 to 41 s and 12 s
core reset test (R46)     53965e2  337 trials a lane count pass on the
                                   repaired RTL; 94d732c's RTL fails 242 and
                                   239 of them at 4 and 8 lanes
survivors (R47)           94a17d5  release 4.0's new draw: each of its six
                                   survivors fails an own check or passes a
                                   proof on a copy that holds it exactly;
                                   47 proof tasks as they must, 1,129 s
whole run (R48)           e16b6e0  release 4.0 repaired: SIGNOFF PASS, 30
                                   checks, 32.958 mW, 19 figures recorded
                                   (working tree)
make signoff (R49)        1e4db2f  release 4.0 repaired: SIGNOFF PASS, 31
                                   checks, faults 8 of 8 in the run, 16
                                   views, every own check; 77 min 14 s
release bars (R49)        1e4db2f  release 4.0 repaired: SIGNOFF PASS, 31
                                   checks, faults 8 of 8, record 21 of 21
                                   (clean clone)
CI (R49)                  1e4db2f  .ci/run passes in 19 min 27 s on a clean
                                   clone
CI (R49)                  82b3ac5  .ci/run passes in 19 min 13 s on a clean
                                   clone
CI (R49)                  a67b501  .ci/run passes in 16 min 31 s on a clean
                                   clone
core reset test (R50)     a32cabd  465 trials a lane count pass on the
                                   mended RTL; 1e4db2f's RTL fails 86 and 85
                                   of them, all in retry groups
APB proof (R50)           e61e420  the APB unit equals 1e4db2f's without a
                                   core reset (PASS) and differs with one
                                   (FAIL, as it must)
whole run (R50)           ada838b  release 4.0 mended: SIGNOFF PASS, 31
                                   checks, record 21 of 21, 33.106 mW
                                   (working tree)
make signoff (R51)        ada838b  release 4.0 mended: SIGNOFF PASS, 31
                                   checks, faults 8 of 8, 16 views, every
                                   own check; 66 min 48 s (clean clone)
release bars (R51)        ada838b  release 4.0 mended: SIGNOFF PASS, 31
                                   checks, 29 min 39 s (clean clone)
CI (R51)                  7b87426  .ci/run passes in 16 min 41 s on a clean
                                   clone with an empty HOME
========================= ======== ============================================
