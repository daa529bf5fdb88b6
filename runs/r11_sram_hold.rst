R11: fast-corner hold at the SRAM inputs
========================================

The thinnest hold slack of R07 was +0.055 ns at the fast corner (1.32 V,
-40 C, min RC), and the five worst endpoints were all data inputs of the
metadata store, ``u_meta_store.u_macro/A_DIN[5]`` to ``[10]``, not its
address. The worst of them, from sign-off's ``timing/func/fast_1p32V_m40C/hold.rpt``::

    0.9415 ^ u_meta.head_q[7]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    1.0774 ^ u_meta.head_q[7]$_DFFE_PP0P_/Q
    1.1679 v rebuffer3461/Y (sg13g2_inv_1)
    1.2082 ^ rebuffer3462/Y (sg13g2_inv_4)
    1.2542 ^ hold18759/X (sg13g2_buf_1)
    1.3087 ^ u_meta_store.u_macro/A_DIN[7] (RM_IHPSG13_1P_256x16_c2_bm_bist)
    1.0541 ^ u_meta_store.u_macro/A_CLK
   -0.1114   clock reconvergence pessimism
    0.2608   library hold time
    0.0552   slack (MET)

Three things make this endpoint the thinnest. The SRAM asks for 0.25 to
0.27 ns of hold on its inputs at the fast corner, where a flop asks for about
zero, so its paths need real delay where flop paths need little. The tree
builds the SRAM clock pin on a leaf of its own, which arrives 0.11 ns after
the launching flops of ``u_meta`` (before pessimism removal), and that adds
to the requirement. The launch flops sit 40 um below the macro's bottom edge,
on the border of its 40 um halo (``u_meta.head_q[7]`` at y = 926.1 um, the
macro at 966.08 um), so the path is two inverters and two small hold buffers
long. Hold is
repaired for the last time at global route, to a margin of 0.1 ns on the
estimated wires. Those paths came out of global route at exactly +0.100 ns,
and extraction took 0.045 ns of it, since the estimate overstates their short
nets.

The SRAM inputs have nanoseconds of setup to spare, so a larger hold margin
there costs no setup. ``flow/global_route.tcl`` now gives the eight SRAM
clock pins 0.15 ns of hold uncertainty (0.05 ns elsewhere) while hold is
repaired, and takes it off again before the reports. The flow's other
settings are unchanged, and the clock tree is the same. We judged it on a
layout rebuilt from a clean clone of commit da8f589, first with
``signoff run ... --only slack,electrical,clocks`` and then in the whole run
of R12.

======================================= ============ ============
figure                                  R07          R11
======================================= ============ ============
hold WNS, fast, sign-off (ns)           +0.055       +0.107
worst hold endpoint                     meta store   ``u_pass_h.p_st_we``
                                        ``A_DIN[7]`` (flop)
worst SRAM input, fast (ns, own timer)  +0.045       +0.118
setup WNS, slow, sign-off (ns)          +0.340       +0.333
cells after global route                62,706       62,896
clock skew (sign-off, ns)               n/a          0.125
======================================= ============ ============

The SRAM input figure is from a short timer session on each routed database
with sign-off's fast SPEF (the scratch script reads only the functional
constraints, so it sits 0.01 ns below sign-off's own figure). Every SRAM's
worst input gained between 0.07 and 0.13 ns. The 190 added cells are hold
buffers. Setup moved by 0.007 ns on the SRAM read path of ``u_top_store1``,
which gained no cell, so that is the effect of the changed routing around it.
Hold is now bound by flop-to-flop paths repaired to 0.1 ns at global route.
