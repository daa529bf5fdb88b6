R43: the kit's density rules on release 4.0's GDS
====================================================

``make decks-density`` ran the kit's density deck on release 4.0's final
GDS (routed DEF ``f3e4130b...``) in the working tree, on 4 threads, in 1,204
s. Of its 37 rules, 12 have markers (67 in all), each a density minimum that
the unfilled block misses, and none a maximum::

    density: 37 rules, 12 with markers, 67 markers, exit 1, 1207 s (decks: density 1204 s)
    density  M5.j                            1  12.92% (min 35.00%)        known
    density  M5Fil.h                        16  9.99% (min 25.00%)         known
    density  TM2.c                           1  0.00% (min 25.00%)         known

Against ``flow/decks_known.tsv`` as written for release 3.0's GDS the
summary failed on every figure that moved (Activ 30.91% to 32.19%, Metal1
26.35% to 30.32%, and so on, the smaller die holding the same cells and
wire) and on ``M1Fil.h``, which no longer has a marker. The list now holds
release 4.0's figures, and the summary passes. The integration notes (Fill
and density) give the table for the chip's fill.

The kit's extra rules did not run on release 4.0's GDS. On release 3.0's
they took 11,069 s (3 h 5 min) and found no marker. Neither run is yet a
step of ``make signoff``.
