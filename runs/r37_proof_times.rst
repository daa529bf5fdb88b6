R37: the survivor proofs' time, found and bounded
=================================================

``make lp-prove-survivors`` runs the survivor proofs of releases 1.2 to 2.0
on the head's RTL, 43 SymbiYosys tasks in three sets. In R35 (a clean clone
of commit 489ff92, beside the rest of ``make signoff``) they took 4,596 s,
and the metadata task ``read_up_left`` alone took 3,591 s. In R33 (the
working tree, on the same model) every task together took 988 s and
``read_up_left`` 78 s. Earlier runs of the same task took 742 s (R24) and
3,157 s (R29). Each task had three hours, so none of this failed, but the
time of the target could not be foreseen.

The cause
---------

``read_up_left`` runs ``abc pdr``, which sby starts as ``pdr -v -l``. The
``-l`` switch is pdr's anytime schedule. Each output first gets 200 ms, and
an output that runs out is dropped and tried again in a later pass with twice
the time, reusing the clauses found so far. The installed ABC measures this
budget in wall time. A run of the task on a CPU shared with a busy loop
reported 164.1 s of its own time for 83.8 s of CPU time::

    engine_0: Property proved.  Time =   164.13 sec
    User time (seconds): 83.78
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:48.20

The model has four outputs. Three fall in the first pass, and output 0 is
dropped again and again. Where its first 200 ms ran out decided the search
that followed:

===================================== ============ ======= ==================
run of ``read_up_left``               first drop   passes  time
===================================== ============ ======= ==================
R33, the working tree                 frame 2      9       78 s, proved
here, alone                           frame 3      13      2,021 s, proved
here, two runs started together       frame 5      12, 13  stopped at 814 s
                                                           and 2,157 s,
                                                           undecided
===================================== ============ ======= ==================

The model, the RTL and the engine were the same in all of them, and the
machine carried a load of 4 to 10 on its 15 CPUs. The SAT solver's seed is
fixed, and the largest run used 195 MB. Neither the solver nor the seed nor
memory explains the spread. The schedule's clock does, and load only moves
the points where outputs are dropped. Of the task's time, sby's model steps
(read, prep, AIGER) take about 3 s and the engine the rest.

The fix
-------

Every ``abc pdr`` engine of the three sets but one now runs with ``-H
3600000``, an hour for each output, which is more than any task's limit. No output is
dropped, and the search is the same on every run. The engine, the
assertions, the assumptions and the unbounded proof stay as they were. The
search statistics of every such task were the same in every run, on a free
CPU and on one shared with a busy loop, for example ``read_up_left``::

    Block = 1128  Oblig = 30492  Clause = 17582  Call =305067 (sat=73.3%)  Cex =   0  Start =1006

Pdr with the anytime schedule turned off (``-l`` given twice) was tried on
``read_up_left`` and stopped at frame 8 after 720 s.

One task keeps the schedule. The broken copy of pass 1
(``pass_v landing_broken``) fails at output 1 in frame 107, behind output 0,
which pdr does not settle in that time. With an hour for each output, pdr spent every frame on output
0 and had reached frame 42 after 562 s when it was stopped. ``abc bmc3`` to
depth 120 reached frame 65 after 223 s and was stopped too. With the
schedule, the counterexample comes in 58 to 75 s on a free CPU (five
passes) and 182 to 189 s on a shared one (seven passes). The verdict does
not depend on the schedule, only the time does.

``slot stage`` is slower without the schedule, 335 to 418 s against 93 s in
R33 and 232 s in a run here with it, but now gives the same search every
time.

The limits
----------

Every task now has its own limit in wall time, three times the slowest time
measured for it after the fix, rounded up to 10 s, at least 60 s and at most
1,800 s. The make rule kills a task at its limit and fails the target with
the task's name, as it does when a task ends UNKNOWN or ERROR or leaves no
status. The copy of the sequencer's proof file loses its own limits (900 s
and 3,600 s), so that the entry's limit is the only one.
``LP_PROOF_LIMIT`` sets one limit for every task.

``make lp-prove-survivors-selftest`` gives ``read_up_left`` 5 s, and runs
pass 1's ``landing`` with its state assertions left out, so that its
induction cannot close. Both must fail the run::

    lp-prove-survivors selftest: a task out of time and an undecided task each fail the run:
    survivor proofs: FAIL, meta read_up_left reached its limit of 5 s (TIMEOUT), it must end PASS
    survivor proofs: FAIL, pass_v landing ended UNKNOWN (exit 4) after 5 s, it must end PASS

``make lp-prove-survivors LP_PROOF_LIMIT=2`` ended in 71 s::

    survivor proofs: FAIL, meta read_up_left reached its limit of 2 s (TIMEOUT), it must end PASS
    survivor proofs: FAIL, 28 of 43 tasks did not end as they must

Times before and after
----------------------

All runs here are in the working tree. "Before" is R33 with the old
engines. "Free" and "shared" ran the full target at commit 7bdee3a, the
first on its own CPU and the second pinned to one CPU with a busy loop,
while the machine carried a load of about 5 to 10. The limits take in two
earlier runs of the same engines as well (at commit df2db21, 90 s and 156 s
for ``read_up_left``). The tasks whose limit is the floor of 60 s are
grouped.

======================================== ======== ======== ======== ========
task                                     before   free     shared   limit
======================================== ======== ======== ======== ========
``apb request_loose``                    197      369      676      1,800
``slot stage``                           93       410      957      1,800
``survivors pending``                    132      145      387      1,170
``meta read_up_left``                    78       115      231      700
``pass_v landing_broken`` (schedule)     60       75       182      570
``apb status_loose``                     18       40       110      420
``pass_v landing``                       35       49       130      390
``apb status_inverted``                  61       69       117      360
``apb request_loose_test``               46       34       110      330
``meta no_up_read``                      23       42       72       220
``schedule dering_length``               92       21       49       150
``schedule window_reads``                22       12       36       110
``units dering``                         17       14       27       90
``slot dering``                          36       12       26       80
``survivors last_set``                   5        9        25       80
the 28 other tasks, each                 0 to 5   0 to 6   1 to 15  60
every task together                      988      1,477    3,271
======================================== ======== ======== ======== ========

With the final limits (commit ba0c820) the target passed on a free CPU,
every task as it must, in 1,229 s. ``read_up_left`` took 79 s, ``slot
stage`` 418 s and ``survivors pending`` 115 s, with the same search as
before its file lost its own limit::

    survivor proofs: meta read_up_left ended PASS as it must, 79 s of its 700 s
    survivor proofs: every task together took 1229 s

What is not checked
-------------------

The target has not yet run inside ``make signoff`` with these limits. Two
tasks stand at the cap of 1,800 s, which is 2.7 times (``apb
request_loose``) and 1.9 times (``slot stage``) their time on a shared CPU.
A heavier load than that can fail them on time alone, and the message then
names the task. ``pass_v landing_broken`` keeps a time that depends on load.
The proofs of ``make prove-handoff`` and ``make prove-store-reads`` run the
same anytime schedule and were not changed.
