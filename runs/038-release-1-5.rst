=====================================================
038: release 1.5, and the top's global-route stage
=====================================================

1 Trial 038a: the top's global-route stage
==========================================

The top's global-route stage was tried on run 034's tree databases (the
tree stages are unchanged since ``e30891a``), in a copy of run 034's
build folder, at eight threads (1.05 GHz) and seven (1.10 GHz). The stage
of commit ``4377e05`` routes the top once in each of three sessions: two
repair rounds, each of which routes, writes the routes' parasitics as
SPEF, reads them back and repairs without the router, and a last session
that routes the repaired design afresh. The first try kept the
partition's layer adjustments, 0.50 on M2, 0.30 on M3 and 0.15 on M4 to
M7.

.. table:: Trial 038a with the partition's adjustments (setup, hold)

   ==============================  ==============================  ==============================
   Session                         1.05 GHz                        1.10 GHz
   ==============================  ==============================  ==============================
   Round 1, route                  18 extra iterations;            14 extra iterations;
                                   -34.2 ps, +6.1 ps               -41.5 ps, -23.5 ps
   Round 1, after repair           +4.2 ps, +10.0 ps; 233 cells    +1.8 ps, +10.0 ps; 218 cells
                                   added, 199 of them for hold     added, 177 of them for hold
   Round 2, route                  30 extra iterations;            29 extra iterations;
                                   -740.0 ps, -249.9 ps            -718.0 ps, -275.4 ps
   ==============================  ==============================  ==============================

A fresh route of the repaired design in a session of its own read
-740.0 ps at 1.05 GHz, so the routes that broke in runs 035 to 037 did not
come from the incremental router alone. On the worst path a BUFx16f
drives 74.6 fF, and the stage from it to the next buffer's output takes
675.7 ps. The clock reached the path's launch register at 706.8 ps, where
the top's registers arrived at 479.1 to 540.4 ps in run 036: after that
many extra iterations the spine's nets, the clock's among them, are
detoured. At
1.05 GHz the second round then stopped on the repair's buffer limit
(RSZ-0060); the 1.10 GHz session was stopped.

Three fresh routes of the 1.05 GHz round-1 database with other settings
were compared, each at four threads:

.. table:: Routes of the 1.05 GHz round-1 database

   ================================  =================  ==========================
   Adjustment (M2, M3, M4 to M7)     Extra iterations   Setup, hold
   ================================  =================  ==========================
   0.40, 0.30, 0.15                  6 or more [1]_     not reached
   0.35, 0.25, 0.10                  2                  +14.0 ps, +5.9 ps
   0.50, 0.30, 0.15, CUGR router     none reported      -842.9 ps, -3.2 ps
   ================================  =================  ==========================

.. [1] Stopped once the second setting had routed.

The stage of ``4377e05`` gives the top 0.35, 0.25 and 0.10 and keeps the
partition's adjustments as they were. From the tree databases:

.. table:: Trial 038a with the top's adjustments (setup, hold)

   ==============================  ==============================  ==============================
   Session                         1.05 GHz                        1.10 GHz
   ==============================  ==============================  ==============================
   Round 1, route                  2 extra iterations;             2 extra iterations;
                                   -29.7 ps, +6.3 ps               -26.3 ps, -29.4 ps
   Round 1, after repair           +4.2 ps, +10.0 ps; 65 cells     +1.4 ps, +10.0 ps; 180 cells
   Round 2, route                  2; +9.7 ps, +7.1 ps             3; -2.0 ps, -0.7 ps
   Round 2, after repair           +12.9 ps, +10.0 ps; 26 cells    +10.3 ps, +10.0 ps; 14 cells
   Final route                     2; +26.0 ps, +9.3 ps            2; +15.4 ps, +1.6 ps
   ==============================  ==============================  ==============================

Each route took 24 to 60 seconds, against four minutes and more with the
partition's adjustments. The figures are the stage's own reports on
global-route parasitics; the rounds' "after repair" rows read the scaled
SPEF on unedited nets and placement estimates on edited ones.

Detailed routing of the 1.10 GHz trial database at four threads ended
with no marker. The trial's later stages were stopped once the release
run's tops had started, and its figures after global route are not used.


2 Release run 038
=================

Run 038 built commit ``8a5e8f5`` from one clean clone with an empty build
folder and the lock beside it: ``make signoff`` at eight threads and ``make
signoff GRADE=1100`` at seven, side by side, without a stop. Each built the
partition and the top, signed both off with ``--record``, ran the own
checks and built the hand-off views. A first start of the same run on
commit ``4377e05`` was stopped after three minutes, in the partition's
placement, once ``8a5e8f5`` had made the own checks run on after a failed
one. The trial's detailed routing ran beside the release run until 18:02.

.. table:: Release run steps, run 038 (UTC)

   ==================================  ====================  ====================
   Step                                1.05 GHz              1.10 GHz
   ==================================  ====================  ====================
   Partition flow                      16:49 to 17:52        16:49 to 17:52
   Partition sign-off                  17:52 to 19:50 [2]_   17:52 to 20:28 [2]_
   Top flow                            17:55 to 19:50        17:56 to 20:28
   Top sign-off                        19:50 to 20:44        20:28 to 21:20
   Own checks, hand-off, images        20:44 to 21:00        21:20 to 21:35
   Whole run                           251 minutes           285 minutes
   ==================================  ====================  ====================

.. [2] The partition's sign-off runs beside the top flow, and its result is
   read when the top flow ends. The run took longer than run 033's two
   hours: the trial's detailed routing ran beside it until 18:02, and the
   top's sign-off ran beside the other grade's ECO stage.

The top's tree databases are identical, byte for byte, to run 034's, and
the global-route stage gave the figures of trial 038a at both grades.
Detailed routing left no marker at either grade.

.. table:: Top stage figures, run 038 (the flow's own reports; setup, hold)

   ==========================  =====================  =====================
   Stage                       1.05 GHz               1.10 GHz
   ==========================  =====================  =====================
   Global route                +26.0 ps, +9.3 ps      +15.4 ps, +1.6 ps
   Detailed route, ECO view    -1.1 ps, -17.0 ps      -12.0 ps, -28.7 ps
   First ECO round             +15.5 ps, +8.5 ps      +3.6 ps, -1.7 ps
   Second ECO round            +20.3 ps, +8.5 ps      +4.5 ps, -3.2 ps
   Final                       +20.3 ps, +10.0 ps     +25.7 ps, +10.0 ps
   ==========================  =====================  =====================

The ECO rows are read with the ECO stage's constraints, whose input
margins (30 ps more input delay for setup, down to -55 ps for hold) make
both checks stricter than sign-off's. The first round added 208 cells at
1.05 GHz and 191 at 1.10 GHz, the second 17 and 55.


3 Results
=========

.. table:: Sign-off, run 038

   ==============  ==========================================================  ==========================================================
   Level           1.05 GHz                                                    1.10 GHz
   ==============  ==========================================================  ==========================================================
   rse_partition   SIGNOFF PASS, 28 checks; +13.4 ps, +15.9 ps                 SIGNOFF PASS, 28 checks; +14.3 ps, +11.2 ps
   kohuhu_rse      SIGNOFF OPEN, 27 checks; open: ir, goals; +20.3 ps,         SIGNOFF OPEN, 27 checks; open: ir, goals; +25.7 ps, +10.0 ps
                   +10.0 ps
   ==============  ==========================================================  ==========================================================

The partitions' figures equal runs 033 and 034. The tops' open items are
sign-off's ``ir`` check on its ``tool:`` row (2.7827% on VDD and 2.5747%
on VSS at 1.05 GHz, 2.8569% and 2.6433% at 1.10 GHz) and the die-area goal (91,491
um2 against 87,500). Every other check passes, ``drc``, ``lvs``,
``electrical`` and ``crossings`` included. The top's mutants leave the
survivors 98 and 104 at 1.05 GHz (the same at 1.10 GHz), as in runs 031
and 033.

.. code-block:: text

   SIGNOFF PASS rse_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rse_partition_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohuhu_rse (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN kohuhu_rse_1100 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record


4 Flat timing
=============

.. table:: Flat timing, run 038 (``make flat-timing``)

   ======================================  ===========================  ===========================
   Figure                                  1.05 GHz                     1.10 GHz
   ======================================  ===========================  ===========================
   Setup at SS                             +20.3 ps                     **+1.9 ps**
   Hold at SS                              +23.6 ps                     +9.0 ps
   Hold at FF                              +8.9 ps                      +10.0 ps
   Smallest boundary group, setup at SS    +20.7 ps (u_partition_5      +30.4 ps (u_partition_5
                                           reset)                       match)
   Smallest boundary group, hold at SS     +40.9 ps (u_partition_3      +9.0 ps (u_partition_3
                                           fp)                          fp)
   Smallest boundary group, hold at FF     +8.9 ps (u_partition_2       +20.0 ps (u_partition_4
                                           match)                       match)
   Latest register at SS                   568.2 ps                     570.4 ps
   Skew across the hierarchy, SS and FF    69.6 ps, 65.0 ps             77.3 ps, 64.6 ps
   Top registers at SS                     498.7 to 551.7 ps            493.1 to 546.8 ps
   Partition ``clk`` pins at SS            313.5 to 328.2 ps            312.8 to 331.6 ps
   ======================================  ===========================  ===========================

At 1.05 GHz every bar is met. At 1.10 GHz every bar but one is met: setup
at SS reads +1.9 ps against +5 ps on the input ``in_id[23]`` to
``u_input_buffer.gen_entry[0].id[23]``. The path carries four hold buffers,
two BUFx2 and two HB4xp67 (292.9 ps), which the top's ECO stage added for
its input margin of -55 ps against a capture clock of 447.6 ps. Flat timing
counts the input delay from the register nearest the mean arrival of every
``clk`` register in its session, partition registers included, whose clock
arrives at 541.9 ps; the top's own timing counts it from a top register at
509.3 ps (the ECO stage's report, where the same path read +4.5 ps with 30
ps more input delay). Hold at SS, new in this release, meets every bar at
both grades, and so does every boundary group at both corners.

.. code-block:: text

   design kohuhu_rse setup_ps 20.3         (1.05 GHz, SS)
   design kohuhu_rse hold_ps 23.6          (1.05 GHz, SS)
   design kohuhu_rse hold_ps 8.9           (1.05 GHz, FF)
   design kohuhu_rse setup_ps 1.9          (1.10 GHz, SS)
   FLAT FAIL design kohuhu_rse setup_ps 1.9, at least 5
   design kohuhu_rse hold_ps 9.0           (1.10 GHz, SS)
   design kohuhu_rse hold_ps 10.0          (1.10 GHz, FF)


5 Own checks and not run
========================

The project's own checks ran on the release run's routed netlists and
databases of each grade (``make -k -j 2 own-checks``). At 1.05 GHz every one
passed: scan shift through every chain of both levels, flat timing with
every bar met, hold at SS included, ``make targets`` (with the pins' miss
recorded), the four-state runs on the RTL and the routed netlists, and the
stand-in drop (1.1360% on VDD and 1.1451% on VSS). At 1.10 GHz flat timing failed on setup at SS (+1.9 ps, section 4), and with ``make -k`` every other own check ran and passed: scan shift, ``make targets`` (with the pins' miss recorded), the four-state runs and the stand-in drop (1.1957% on VDD and 1.1981% on VSS). ``make
handoff-grade`` built 20 views at 1.05 GHz and 22         at 1.10 GHz.

Not run: the partition's ECO stage, which stays outside its chain, and any
deck other than sign-off's. No ECO was made after the release run.
``img/top_route.png`` and ``img/top_clock.png`` show the routed 1.05 GHz
top of the run, and their ``_1100`` versions the 1.10 GHz top.
