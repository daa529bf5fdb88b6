R05: the clock tree
===================

The ``clk`` tree is built by script as the specification's clock-tree section
sets it, and the tree builder makes only the leaves. A buffer at the west pin
drives one double-width run to a buffer at mid-band (x = 1894 um). From there
the spine splits three times to eight rib buffers at 1/16, 3/16 and so on of
the width, and each rib buffer drives two taps 135.5 um below and above the
spine. All 32 trunk buffers are ``sg13g2_buf_16``, and every tap is six
buffers from the pin. Each register and SRAM clock pin hangs on the tap of its
sixteenth of the band. The tree builder then builds the leaves below the 16
taps, the five gate-buffer nets and ``pclk``, with clusters of at most 8.
Every non-leaf net of both clocks (479 nets, the gate-to-buffer nets and the
``clk`` port net included) takes the double-width rule on Metal4 and Metal5.

Three problems showed on the way:

============================================== ======================== ========================================== ===================
problem                                        before                   fix                                        after
============================================== ======================== ========================================== ===================
the tree builder left its root unbuffered      tap nets drove up to 58  a root buffer for each leaf tree           every clock net
                                               pins (limit 8)                                                      at most 8 pins
gated trees came 0.5 to 1 ns after the taps    skew 1.63 ns (estimate)  balance buffers at the early leaf roots,   0.12 ns
                                                                        measured at the slow corner                
the balance was measured before the trunk      leaf trees 2.28 to 2.49  trunk rule applied first, then balanced    1.98 to 2.06 ns
rule, which speeds the trunk                   ns after the pin
============================================== ======================== ========================================== ===================

After the tree the SDC is read again with the tree built, so the port
budgets follow the mean clock arrival, and timing and hold are repaired at
both corners in both modes with a hold margin of 0.1 ns (726 hold buffers).

========================== ============= =============
figure, after repair       slow          fast
========================== ============= =============
setup WNS (ns)             +0.254
hold WNS (ns)              +0.144        +0.100
clk insertion (ns)         2.067         1.030
clk skew (ns)              0.123         0.102
pclk insertion (ns)        0.748         0.328
========================== ============= =============

The balance uses a fixed step of 0.13 ns (one ``sg13g2_buf_4``), and a tree
that grows in later repairs is not balanced again. On the routed design the
skew reads 0.165 ns.
