R36: supply pins in the hand-off Liberty views
==============================================

The chip's power-aware tools need each Liberty view of the block to name its
supplies, so that they can connect the block. We wrote the three views from
release 3.0's routed database, its SDC and the whole run's extractions (R35),
with the layout and the sign-off report held (``make -o
build/flow/final/oconee_dbf.odb -o build/signoff/full/report.json``), first
with the rule as it stood and then with the new step.

What the writer gives
---------------------

The router's model writer already puts the voltage map and the two supply
pins into every view. The slow model reads::

    voltage_map("VDD", 1.08);
    voltage_map("VSS", 0.00);
    ...
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }

and the fast and typical models map ``VDD`` to 1.32 and 1.20 V. None of
the 301 signal pins names a related pin, so a tool cannot tell which
supply powers a port. OpenSTA lists ``VDD power`` and ``VSS ground`` in
``report_lib_cell``, but neither OpenSTA nor the router's timing session shows
related pins or voltages. We read edited copies in both. A
``related_power_pin`` that names no ``pg_pin`` passed both without a word.
A ``pg_pin`` whose ``voltage_name`` has no ``voltage_map`` entry passed
OpenSTA, and the router's session warned that the pin takes the nominal
voltage. OpenSTA stops on an unknown ``pg_type`` (error 1291), and so does
the router's session. The log excerpts (section Hand-off Liberty views)
quote the router's lines.

Fix
---

The router now writes its model to
``build/handoff/work/oconee_dbf_CORNER_model.lib``, and
``scripts/liberty_supplies.py`` writes the hand-off view from it. The step
adds ``related_power_pin : "VDD"`` and ``related_ground_pin : "VSS"`` to every
``pin`` group, buses' member pins included. It keeps the writer's voltage map
and ``pg_pin`` groups when they match the corner's VDD (a fourth field of
``HANDOFF_CORNERS``) and fails on any other value. It adds them where the
writer left them out. Every corner printed, for example::

    liberty_supplies: build/handoff/oconee_dbf_slow.lib: voltage_map VDD 1.08 V kept,
    voltage_map VSS 0 V kept, pg_pin VDD kept, pg_pin VSS kept, 602 related pins added on 301 pins

The step failed without writing a view on a file with no cell group, a cell
without pins, a truncated file (``5 groups are not closed``), an empty file
and a missing one. With a stand-in for the router that wrote a cell without
pins, the make rule stopped with ``cell oconee_dbf has no pin groups`` and
left no view. A model without its voltage map and ``pg_pin`` groups got both
added.

=============================== ============= =============
slow view                       before        after
=============================== ============= =============
``voltage_map`` VDD, VSS        1.08 V, 0 V   1.08 V, 0 V
``pg_pin`` VDD, VSS             both          both
pins with both related pins     0 of 301      301 of 301
arc sets (OpenSTA)              558           558
size                            748,251 B     768,418 B
=============================== ============= =============

The views differ from the models by the 602 added lines alone, and the views
of a second write were byte for byte equal to the first.

Read-back check
---------------

``make liberty-check`` reads each view in OpenSTA (``sta``) and in the
router's timing session, and reads the written model in each as well.
Each session lists the ports and arc sets and links the view in a
wrapper netlist that instantiates the block. The check then reads the
supplies from the file and compares the two sessions of each timer. It
also requires the view, less its supply lines, to equal the model less its
own. It printed at every corner, for example at slow::

    liberty_check slow: build/handoff/oconee_dbf_slow.lib, voltage_map VDD 1.08 V and VSS 0 V,
    pg_pins VDD, VSS, 301 pins
    liberty_check slow sta: power VDD, ground VSS, 301 signal pins, 301 pins linked,
    558 arc sets with 1114 arcs (558 sets in the written model); no message
    liberty_check slow router: power VDD, ground VSS, 301 signal pins, 301 pins linked,
    558 arc sets with 1114 arcs (558 sets in the written model); messages as on the
    written model: ...
    liberty_check slow: PASS

The router's line lists two warnings, which it gives on the model too, and
the log excerpts quote them. One says that ``fbw_addr[0]`` to
``fbw_addr[2]`` have no timing group, because they are tied low (as in R10).
The other says that the wrapper was linked without LEF. A message that the
model does not give, or one about supplies, fails the check. OpenSTA gives
no message on either file.

The self-test edits four copies of the slow view, and each failed with its
own fault:

=========================================== ============================================
copy                                        first fault
=========================================== ============================================
``fbw_valid`` without ``related_power_pin`` 1 related pins are not VDD and VSS:
                                            fbw_valid (line 3854) has related_power_pin
                                            missing
``pg_pin`` VSS of type ``primary_power``    pg_pin VSS has pg_type primary_power, not
                                            primary_ground (both timers also list two
                                            power ports)
VDD mapped to 1.20 V                        voltage_map VDD is 1.2 V, not 1.08 V
first timing group of ``apb_penable`` gone  sta: 557 arc sets, 558 in the written model,
                                            first pclk apb_penable hold 2 (and the text
                                            comparison)
=========================================== ============================================

========================================== ==========
step (3 corners, one session at a time)    wall time
========================================== ==========
views written, supply step included        15.2 s
supply step alone, per corner              0.24 to 0.32 s
``make liberty-check``                     3.2 s
``make liberty-check-selftest``            4.0 s
========================================== ==========

What was not checked
--------------------

- No power-aware tool read the views. The related pins and the voltages are
  checked in the file only, because neither timer shows them.
- The views still carry no internal or leakage power, as in every release.
- The layout and the sign-off run are release 3.0's and were not rebuilt on
  this commit. ``make handoff`` as a whole and its manifest did not run.
