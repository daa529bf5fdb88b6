R25: where release 1.3's power goes, and the plan for release 2.0
=================================================================

Release 1.3 draws 57.86 mW at the typical corner on the bench's workload
run (sign-off's ``power_mw``, whole run R22). We read that run's own power
table and activity, with nothing simulated again: the power of every
instance (``build/signoff/eco3_full/power/instances.tsv``), the toggle rate
of every pin from the workload run (``activity/activity.tcl``) and the
routed netlist that the run judged. ``make power-breakdown``
(``scripts/power_breakdown.py``, 5 s) traces both clock trees from their
ports through buffers and gates, and sorts every instance by unit and by
class. The analysis ran on commit 1754dac's tree, with release 1.3's
results unchanged since R24.

A register's internal power is split into its clock pins and its data by a
least-squares fit, per cell, of internal power against the toggle rates of
CLK, D and Q. For ``sg13g2_sdfrbpq_1`` (8,318 flops) the fit gives 19.0 fJ
a clock toggle, so a flop whose clock runs every cycle draws 4.0 uW
whatever its data do (R2 0.82). The data part is small because the bits
hardly change: the mean bit of the four big units changes in 0.4% to 5% of
cycles.

By class and unit
-----------------

=============== ========== ===== ============ ========== ===== ====== =======
unit            clock tree gates reg. clock   reg. data  logic SRAM   total
=============== ========== ===== ============ ========== ===== ====== =======
pass 2          3.743      0.004 8.299        0.269      0.394        12.710
pass 1          3.242      0.004 6.603        0.299      0.363        10.510
deringing       1.846      0.004 3.715        0.351      0.515        6.431
transpose       1.539      0.004 3.504        0.056      0.111        5.214
sequencer       0.682            1.939        0.192      0.001        2.814
APB             0.492            1.384        0.176                   2.052
memory wrappers 2.001            1.875        0.090      0.057  5.987 10.009
window          0.387      0.003 0.678        0.062      0.019        1.149
write port      0.354            0.749        0.072      0.076        1.251
metadata        0.074            0.484        0.004      0.002        0.563
trunk           2.118                                                 2.118
top buffers                                              3.028        3.028
all             16.476     0.020 29.242       1.574      4.566  5.986 57.864
=============== ========== ===== ============ ========== ===== ====== =======

Figures are in mW. A tree buffer counts to the unit whose sinks it drives,
and a buffer above sinks of several units counts as trunk. Top buffers are
the timing repair's buffers outside the units (``rebuffer*``, ``fanout*``,
``hold*``), 1.6 mW of them in about 9,200 rebuffer cells of drive 1. The
reset synchronisers and the used spare flop (0.015 mW) are left out of the
rows. Clock pins and
tree together are 45.7 mW, 79% of the block.

Clock network by root and gate
------------------------------

Open is the share of ``clk`` cycles in which the gate passes an edge, read
from the gated net's toggle rate.

================== ===== =========== ====== ===== ===================
root and gate      open  tree (mW)   cells  sinks reg. clock (mW)
================== ===== =========== ====== ===== ===================
``clk``, no gate   1.000 5.406       551    1,469 5.753
``u_cg_pass_h``    0.958 3.743       377    2,179 8.299
``u_cg_pass_v``    0.792 3.242       427    2,135 6.603
``u_cg_dering``    0.882 1.846       209    1,053 3.715
``u_cg_transpose`` 0.882 1.539       188    1,030 3.504
``u_cg_window``    0.454 0.387       85     371   0.678
``pclk``, no gate  1.000 0.314       69     363   0.690
================== ===== =========== ====== ===== ===================

The unit gates do little on this run. A unit holds its slot for most of
each macroblock step, so pass 2's clock runs 96% of the time, and only the
window unit, which waits for pixels, stops for half of it.

Register banks
--------------

A bank is a register of the RTL with its last index taken off (one word of
an array). For each, the clock share is how often its clock pins tick and
the change share how often its most active bit takes a new value, from the
same activity. The banks that hold rows or blocks tick in 79% to 96% of
cycles and change in about 1%:

=================================== ===== ========= ====== ======
bank                                flops reg. clock clock  change
                                          (mW)
=================================== ===== ========= ====== ======
``u_transpose.array_q`` (128 bytes) 1,024 3.484     0.882  0.0101
``u_pass_v...save_q`` (16 words)    1,024 3.133     0.792  0.0101
``u_pass_h...block_q`` (8 words)    512   1.947     0.959  0.0129
``u_pass_h...result_q`` (8 words)   512   1.946     0.959  0.0125
``u_pass_v...edge_q`` (2 x 8 x 32)  512   1.562     0.792  0.0098
``u_pass_h...upper_q`` (5 words)    320   1.229     0.959  0.0023
``u_pass_h...context_q`` (5 words)  320   1.200     0.959  0.0075
``u_seq.entry_q`` (2 entries)       318   1.281     1.000  0.0000
``u_dering.queue`` (8 words)        512   1.811     0.882  0.1939
``u_apb.pending_q``                 157   0.635     1.000  0.0001
=================================== ===== ========= ====== ======

The whole table of 608 banks is in ``build/analysis/eco3_full/banks.tsv``.

The memories and the logic
--------------------------

The SRAM enables are already limited to accesses. In the input buffers
``A_MEN`` is high in 60.5% of cycles, which is exactly ``A_REN`` (33.2%) plus
``A_WEN`` (27.3%), and the same holds in every wrapper. A macro's power
follows its accesses (2.07 mW at 60% in the input buffers, 0.076 mW at 7.6%
in a row store), so the clock into an idle macro costs nothing worth a
gate. The logic draws 4.6 mW in all, 3.0 mW of it in the repair buffers
between units. We did not search it for nets that toggle while their value
is unused: the whole logic is less than half the saving needed, so it comes
after the gates, and the memories stay as they are.

The plan
--------

Every measure is a fine-grain clock gate, ``dbf_clock_gate`` around
``sg13g2_slgcp_1``, on each word or register that a bank loads as a unit,
with the register's own load enable as the gate's enable. The enable is
``(slot & load) | core_in_reset`` and the test enable ``scan_en | test_mode``,
where slot is the unit's present gate condition (1 for units without one).
The gate then passes an edge in exactly the cycles in which release 1.3
loads the register, plus reset and test. The registers keep their load
enable, so they load the same values in the same cycles, and a gate that
opens too often changes nothing. The gates take ``clk`` (or ``pclk``)
directly and not the unit's gated clock, so that a gated flop sits as many
stages from the pin as a free one.

The saving is estimated per bank from its clock-pin power and its share
of the tree (the tree power of its subtree per sink), scaled by the drop
in its open share. The new share is taken as twice the change share of the
bank's most active bit (a load of new data flips about half the bits), and
each gate with its buffer is charged 8 uW. ``lp/measures.txt`` lists the
measures, and ``make power-breakdown`` prints the estimate:

==================================== ===== ====== ===== ====== =====
measure                              gates flops  open  gated  mW
==================================== ===== ====== ===== ====== =====
pass 2 block and result words        24    1,024  0.958 0.024  5.32
transpose columns (side, half, col.) 32    1,024  0.882 0.012  4.69
pass 1 saved rows                    16    1,024  0.792 0.014  4.48
pass 2 context and upper words       10    640    0.958 0.010  3.41
deringing queue and row registers    12    784    0.882 0.166  3.27
memory read-data captures            7     448    1.000 0.076  3.14
sequencer entries                    2     318    1.000 0.000  2.44
pass 1 edge words                    16    512    0.792 0.014  2.17
APB pending and committed sets       2     314    1.000 0.000  1.63
write-port skid and data             3     186    1.000 0.096  1.27
filter pipeline registers            10    256    0.875 0.138  1.03
window held and queued words         5     320    0.454 0.038  0.80
==================================== ===== ====== ===== ====== =====

The estimates add up to 33.6 mW, against the 11.6 mW (20%) that release
2.0 must save. They are upper bounds in two ways. A read capture loads in
every cycle after a read, which is 33% of cycles in the input buffers and
not the 8% that its change share suggests, and the tree below a gate still
draws where the gate's own buffer and feed toggle. The first seven
measures alone estimate 26.7 mW, so we take them first, and the rest
where the implementation runs show a need.

Costs
-----

Each gate brings three cells: the gate, its enable's AND-OR and a buffer
of at least drive 4 (the specification's rule for a gate's output). About
120 gates add some 360 cells and 6,000 um2, 0.6% of the standard-cell area,
in a core that keeps its outline. The clock tree gains the gates' subtrees
in place of part of the tap trees, with the gates fed from the trunk so
that the number of stages to a gated flop stays that of a free one. The
insertion limit of 2.7 ns leaves 0.48 ns above release 1.3's 2.218 ns. Each
enable must settle before the gate's clock rises, a full cycle from its
launching flop less the skew between them. The enables are a register's
existing load term, about as deep as the mux that it drives today, so we
expect the setup margin of release 1.3 (+0.335 ns) to stand.

What was not done
-----------------

The change shares are per bit. A bank's load share lies between its most
active bit's share and the sum over its bits, so the gated share above is
an estimate, which the implementation runs replace with each gate's
measured open share. Power at the fast and slow corners was not analysed
here.
