R12: whole run on the new layout, and the worst-current condition
=================================================================

``make signoff`` ran in a fresh clone of commit da8f589, with an empty build
folder and an empty HOME. It rebuilt the layout with the hold change of R11,
ran the whole sign-off run and the own checks, and ended with::

    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS oconee_dbf: 31 passed; not applicable: frozen, rebuilt, levels
    make signoff: every step passed

The faults check is new in this run. It planted the two patches of the
mutants that the own checks of pass 2 catch (R13), and ``make
check-survivors`` failed on each with the expected line. The layout is
identical to the one that R11 judged (same DEF digest).

=============================== ============ ============
figure                          R07          R12
=============================== ============ ============
setup WNS, slow (ns)            +0.340       +0.333
hold WNS, fast (ns)             +0.055       +0.107
power, typical (mW)             58.712       58.706
static drop, VDD                0.075%       0.081%
cell area (um2)                 1,030,378    1,033,529
wire length (um)                4,180,342    4,193,068
clk insertion, slow (own, ns)   2.218        2.215
clk skew, slow (own, ns)        0.180        0.175
trunk share (own)               96.5%        96.5%
worst current density (own)     15.7%        19.4%
=============================== ============ ============

The worst current density is VDD Metal1 in both. R07's record quoted VDD,
and its VSS figure was 18.2%; here VSS is 17.6%. Both are shares of the
specification's 80% of the technology LEF's DC limits.

Worst-current condition
-----------------------

The grid carries the most current where the workload's power divided by the
supply is largest. The same layout and the same workload activity were
powered at the slow and fast corners with their own configurations
(``signoff/oconee_dbf_power_fast.toml`` and ``_slow.toml``, which add only
``[power] corner``), each run as ``signoff run ... --only power,ir -j 4``
with its own ``--out``:

====================== ========= ========= ========= =========== =========
corner                 power     leakage   current   drop        worst
                       (mW)      (mW)      (mA)      (VDD)       density
====================== ========= ========= ========= =========== =========
slow, 1.08 V, 125 C    47.41     0.078     43.9      0.080%      17.1%
typical, 1.20 V, 25 C  58.71     0.016     48.9      0.081%      19.4%
fast, 1.32 V, -40 C    72.17     0.036     54.7      0.083%      21.9%
====================== ========= ========= ========= =========== =========

The fast corner draws the most current: internal and switching power rise
with the square of the supply, and leakage is below 0.1 mW at every corner,
so the hot slow corner cannot catch up. The kit has no fast corner at high
temperature, so the leakage at 1.32 V and 125 C was not measured. At the
slow corner's 125 C it is 0.078 mW, about 0.1% of the fast corner's power.
The workload is the testbench's sustained run at the signed-off period
(``case=workload``, 700.7 us), so this is full-load activity.

At the fast corner the drop is 0.083% (1.09 mV) on VDD and the worst current
density is VDD Metal1 at 21.9% of the derated limit (0.175 mA/um against
0.8), with no segment or via over it (``make check-em`` with
``EM_CURRENTS`` at that run's ``ir`` folder). Both are far inside the
specification's limits of 2% and 80%.

What these figures rest on: the drop is fed at every TopMetal1 strap as
ideal supplies, which is sign-off's block default, so it is optimistic until
the chip's feed points are known. The LEF's current limits are used as the
kit gives them. We did not read the kit's process specification on the
temperature and lifetime that those limits assume, so the margin for the
Grade 2 life is the specification's 20% and nothing more is claimed.
