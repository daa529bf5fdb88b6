R28: a revision bit of release 2.0 flipped in metal alone
=========================================================

Release 1.3 found that sign-off's frozen figures count a tie cell whose
output has no net as absent, so a bit moved onto its unused tie cell reads
as one cell added and one removed. Release 2.0's revision cells avoid it:
each bit's tie-high and tie-low both drive the bit's logic, which gives 1
with the tie-high on its first input and the tie-low on its second, and 0
the other way round. A flip swaps the two cells' nets, and both cells keep
a load.

``make lp-trial`` (``lp/trial.mk``) ran the trial stage
(``flow/eco/trial.tcl``) on a scratch copy of release 2.0's final database
(commit 304bade's layout, routed DEF 85687419...). It swapped the nets of bit
0's cells (``u_apb._1180_`` and ``u_apb._1183_``), destroyed their wires and
routed them again::

    trial: revision bit 0 from 0 to 1 on u_apb._1180_ u_apb._1183_, 0 router violations, 0 antenna nets

It then merged the GDS and compared it with release 2.0's, layer by layer
(``make mask-xor``, KLayout)::

    mask_xor: PASS only metal and via layers changed: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0

and ran sign-off's frozen check against release 2.0's routed DEF
(``signoff/oconee_dbf_lp_trial.toml``, ``build/signoff/lp_trial``):

=================== ======
figure              trial
=================== ======
cells added         0
cells removed       0
cells moved         0
cells resized       0
nets rerouted       3
ports, pins, pin    kept
order, outline
base layers         kept
=================== ======

Five masks change (Metal1 to Metal3, Via1 and Via2), with XOR areas of
0.01 to 2.5 um2. The third rerouted net is a neighbour that the router
moved beside the two.

The trial is a record and never a release. That the swapped layout reads 1
in bit 0 rests on the bit's logic, which computes first and not second from
the two tie nets whatever cells synthesis chose: nothing simulated or
proved the trial's netlist. The mask comparison's self-test (``make
lp-trial-selftest``) ran on release 2.0's GDS and refused the broken copies
as in R22.
