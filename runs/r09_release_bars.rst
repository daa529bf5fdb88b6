R09: the release bars on the routed design of R07
=================================================

The specification's limits now bound the die area at 4,138,262 um2, the
frozen outline. With the new lock copied in, we ran the release bars on the
routed design of R06 and R07 (flow of commit c1e2b16, configuration of commit
384cbf1)::

    signoff run signoff/oconee_dbf.toml --release -j 8 --out build/signoff/release

It took 18 minutes and ended in::

    PASS  lock         2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS oconee_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals check read ``die_area_um2`` = 4,138,261.7 um2 against its bound of
4,138,262, and ``mb_lane_cycles`` = 609.04 against 1,024. Every figure equals
R07's, so the record check passed without a new ``runs/signoff.csv``.

The release bars found nothing to close. These notes of the run say what it
left out or estimated, and each is also in the README:

- ``the kit's extra rules were not run: this is a release of over 10,000
  cells``, and ``density was not checked``.
- ``IHP_rcx_patterns.rules is nominal only: max and min RC are its
  capacitance times 1.12 and 0.88``.
- ``static, with ideal supplies: VDD over its 50 pin shapes on TopMetal1``,
  so the drop figure assumes feed points at every TopMetal1 strap.
- ``not a full proof: 1746 of 27945 compare points rest on 20000 random
  cycles`` in the rtl check.
- The mutant check set one mutant aside by rule, without proof, and listed
  the four survivors of R03 (11, 16, 97 and 106) again. Run R13 answers
  them.
- faults was not applicable, since no ``[[fault]]`` was listed yet.
