R06: routing and the first sign-off runs on the routed design
=============================================================

Global routing had no overflow. Hold repair there added 860 buffers, and the
incremental route stayed clean. Detailed routing on Metal1 to Metal5, with
fill cells placed before it (no decap cells), reached 0 violations in its
second iteration (24,999 after the first), with no antenna violation.

The first sign-off timing run on that layout passed slack, clocks, sdc,
constrained and exceptions, and failed electrical only::

    fail slew/func/slow_1p08V_125C: 21 pins over; worst u_cg_dering.u_cell/SCE
    3.407 ns (at most 1), u_cg_pass_h.u_cell/SCE 3.399 ns (at most 1)

The clock gates' test enable (``scan_en | test_mode``, one ``or2`` gate) runs
about 3 mm to the five gates unbuffered. Both of its inputs are held by case
analysis, so the flow's timer saw a constant net and repair passed over it.
The other pins over were reset-tree nets at 1.03 to 1.08 ns, which met the
limit at nominal RC but not at sign-off's maximum RC. A second run then showed
the buffers behind tie cells and behind ``scan_en`` at 1.085 to 1.16 ns, since
a constant net gets no slew in the flow's timer.

The fixes are in the flow. Repair of slew and capacitance runs with the case
analysis lifted, with 15% margins on both, and the buffers on constant nets
are sized by their load. Sign-off's electrical check then passed 19 of 19.

=============================== ============ ============
figure                          first run    after
=============================== ============ ============
worst slew, slow (ns)           3.407        under 1.0
pins over the slew limit        21           0
setup WNS, slow (ns)            +0.356       +0.340
hold WNS, fast (ns)             +0.048       +0.055
router violations               0            0
=============================== ============ ============

The fast-corner hold slack is thin (+0.055 ns into the metadata store's
address pins). Power and drop were run once on this layout: 58.7 mW on the
workload, 0.075% of static drop, with the grid fed at its TopMetal1 straps
as sign-off does for a block. That drop is optimistic, because the chip's
feed points are not known here.
