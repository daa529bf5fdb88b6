R20: a metal-only change of the revision, on a scratch copy
============================================================

Release 1.2 reads the low byte of ``ID`` from eight revision cells, each a
tie-high and a tie-low cell with the bit's wire on one of them. To show that
a bit can change in metal and via layers alone, ``make eco2-trial`` takes a
copy of release 1.2's final database, which is never a release, and moves
bit 0 from its tie-low to its tie-high cell (``flow/eco/trial.tcl``): it
disconnects the bit's net from ``u_apb.g_revision[0].u_revision.u_low``,
connects it to ``u_apb.g_revision[0].u_revision.u_high``, destroys the net's
wires and routes it again by incremental global routing and the detailed
router. Cells and fill stay where they are. The revision cells are
dont_touch, so the script lifts that for the two pin changes and sets it
again. ``ID`` of this copy would read 0x0DBF_0103.

The trial routed the one net with no router violation and no antenna
violation, in 13 seconds. ``eco/trial_layers.py`` compares the wiring of
every net in the two DEF files, element by element, and lists the layers
that changed::

    layer removed added
    Metal1 1 1
    Metal2 4 4
    Metal3 1 4
    Metal4 0 4
    Metal5 0 1
    Via1 1 1
    Via2 2 2
    Via3 0 2
    Via4 0 2
    nets_changed 1
    net eco2_net_1

Only the bit's own net changed, and the router took it up to Metal5 on its
way from the tie-high cell to the read logic. The edit thus touched Metal1
to Metal5 and Via1 to Via4, and no other layer. A hand edit could stay
lower, which was not tried here: the two tie cells of each bit stand within
25 um of each other (the integration notes give their places), so a cut and
a jumper on Metal1 and Metal2 with Via1 may be enough.

Sign-off's frozen check, with ``base_layers`` kept against release 1.2's
routed DEF (``signoff/oconee_dbf_eco2_trial.toml``; also ports, pins, pin
order and outline), passed::

    PASS  frozen       5 of 5 items passed, 112 s

so every cell and every fill cell of the copy is the same and in the same
place as in release 1.2. ``make eco2-trial-selftest`` shows that the layer
listing refuses two layouts that route every net alike. The trial ran only
the frozen check: the copy's changed ``ID`` is not compared with any RTL,
timed or checked against the decks.
