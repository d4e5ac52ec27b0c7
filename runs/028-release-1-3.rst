=====================================================
028: release run of release 1.3, two grades, with ECO
=====================================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) ran side by side, without a stop, from one clean clone of commit
``de82d80`` with an empty build folder and the lock folder beside the clone.
Each built the partition, the frozen top and the ECO'd top to GDS, signed
off the three with ``--record``, ran the own checks of the frozen design
and of the ECO'd top, and built the grade's hand-off views. The ECO stage
ran at four threads at both grades. A CI run of the same commit from a
fresh clone with an empty HOME ran beside it from its seventh to its 43rd
minute at the lowest priority and ended with ``ci: 36 passed, 0 failed``.

The steps and their times (UTC) are listed below.

.. table:: Release run steps, run 028

   ==================================  ==============  ==============
   Step                                1.05 GHz        1.10 GHz
   ==================================  ==============  ==============
   Partition flow                      10:13 to 10:39  10:13 to 10:38
   Partition sign-off                  10:39 to 10:51  10:38 to 10:51
   Frozen top flow                     10:41 to 11:26  10:39 to 11:26
   ECO stage                           11:26 to 11:53  11:26 to 11:50
   Frozen top sign-off                 11:26 to 12:02  11:26 to 12:01
   ECO'd top sign-off                  12:02 to 12:30  12:01 to 12:31
   Own checks, hand-off, images        12:30 to 12:45  12:31 to 12:47
   Whole run                           151 minutes     153 minutes
   ==================================  ==============  ==============

The ECO stage ran beside the frozen top's sign-off, so its 24 to 27 minutes
are those of a loaded machine. Alone, at four threads, it took 14 minutes in
a trial on run 027's databases, 9 of them in detailed routing.


2 Results
=========

The figures of both grades are listed below. Sign-off's figures are on
extracted parasitics, and the own checks' come from the same databases.

.. list-table:: Release run figures, run 028
   :header-rows: 1

   * - Figure
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - Partition sign-off
     - SIGNOFF PASS, 28 checks pass
     - SIGNOFF PASS, 28 checks pass
   * - Partition setup at SS, hold at FF
     - +7.6 ps, +13.4 ps
     - +22.4 ps, +12.0 ps
   * - Partition drop (0.4%)
     - 0.312% on VDD, 0.270% on VSS
     - 0.383% on VDD, 0.313% on VSS
   * - Frozen top sign-off
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals
   * - Frozen top setup at SS, hold at FF
     - +17.4 ps, +9.6 ps
     - +6.5 ps, +10.0 ps
   * - ECO'd top sign-off
     - SIGNOFF OPEN, 28 checks pass; open: ir, goals
     - SIGNOFF OPEN, 28 checks pass; open: ir, goals
   * - ECO'd top setup at SS, hold at FF
     - +13.8 ps, +8.7 ps
     - +6.5 ps, +9.8 ps
   * - ECO'd top, sign-off's ``frozen`` figures
     - 67 cells added, 5 removed, 0 resized, 0 moved, 150 nets rerouted
     - 67 cells added, 5 removed, 0 resized, 0 moved, 157 nets rerouted
   * - Top drop, sign-off (``tool:`` row)
     - 2.78% on VDD, 2.58% on VSS, both tops
     - 2.86% on VDD, 2.64% on VSS, both tops
   * - Flat timing, ECO'd top (frozen top)
     - setup +18.0 ps at SS, hold +8.7 ps at FF (+18.0, +9.6)
     - setup +6.5 ps at SS, hold +9.8 ps at FF (+6.5, +10.0)
   * - Clock insertion, top pin to every register (595 ps)
     - 592.5 ps, both tops
     - 575.2 ps, both tops
   * - Skew across the hierarchy (100 ps)
     - 92.7 ps at SS, 68.2 ps at FF, both tops
     - 72.3 ps at SS, 66.6 ps at FF, both tops
   * - SLVT share (25%)
     - partition 0.6%, frozen top 5.3%, ECO'd top 5.2%
     - partition 0.5%, frozen top 5.6%, ECO'd top 5.6%
   * - Top drop, stand-in (1.6%)
     - 1.138% on VDD, 1.278% on VSS, both tops
     - 1.180% on VDD, 1.327% on VSS, both tops
   * - Scan shift
     - every chain of both levels, frozen and ECO'd tops
     - the same
   * - Four-state runs
     - RTL and routed netlists of both levels and of the ECO'd top
     - the same
   * - Throughput, latency
     - 2 bytes per cycle, 21 cycles (all three configurations)
     - the same
   * - Top power at TT
     - frozen 272.0 mW, ECO'd 272.0 mW
     - frozen 279.4 mW, ECO'd 279.4 mW

Every figure of the partitions and of the frozen tops equals run 027's, as
the same design files and thread counts rebuild the same databases. The
checks that pass are one more than in run 027 at each level, because the
clone had the lock beside it and sign-off's ``lock`` check applied. The
ECO'd top passes one check more than the frozen top, its ``frozen`` check.

Sign-off's ``ir`` check reads the same figures on the ECO'd top as on the
frozen one, and stays on its ``tool:`` rows. The goals that are open are the
die area of the frozen outline at both levels of top. The ECO's own goals,
written from its plan before its first run (*Kohuhu-RSE Specification*,
section 9.5), are met: 67 cells added against 90, none moved, and 150 and
157 nets rerouted against 250.


3 The ECO
=========

The logical patch (``flow/eco_patch.py``, report
``build/kohuhu_rse_eco/reports/eco_patch.txt``) is the same at both grades:
61 cells and the three MIN_VOTES flops added, 30 nets driven anew, 32 pins
moved, 5 gates swept, and 5,297 endpoints of the patched netlist equal to the
synthesis on 8,192 patterns of the check's own. The register
``u_register_port.read_data[1]``, which the synthesis of the patched RTL
names ``$_DFF_P_`` where the frozen one named it ``$_SDFF_PP0_``, keeps its
routed flop, and sign-off's ``equiv`` matched the two. The stage added three
buffers on the filter's 30-load enable in its repair, resized no cell and
moved none.

.. table:: ECO stage, run 028 (``reports/eco_function.txt``)

   ======================================  =========================  =========================
   Item                                    1.05 GHz                   1.10 GHz
   ======================================  =========================  =========================
   Cells added, removed, resized           67, 5, 0                   67, 5, 0
   Fill cells cleared and refilled         1,383                      1,380
   Nets whose wires the stage removed      135                        135
   Chain 3 length                          2,657 to 2,659             2,657 to 2,659
   Chain 7 length                          2,658 to 2,659             2,658 to 2,659
   Fanout of the new flops' clock leaf     19 to 22                   19 to 22
   New flops' clock arrival at SS          535.1 to 535.3 ps          530.8 to 530.9 ps
   Latest top register at SS               555.2 ps, unchanged        558.2 ps, unchanged
   Latest partition clk pin at SS          344.6 ps, unchanged        336.9 ps, unchanged
   Extracted slew and load misses          none                       none
   ======================================  =========================  =========================

The new flops joined the leaf ``clknet_3_5_0_clk_tree_3_7_net_regs`` at both
grades, the leaf of the result queue's head, whose sinks arrive early. The
new cells lie at the east end of the spine, beside the result queue and the
command logic (``runs/img/top_eco.png``). Sign-off counts 15 and 22 more
rerouted nets than the stage removed wires from, which are neighbours that
the detailed router moved to clear its markers.

.. image:: img/top_eco.png
   :alt: ECO'd top, 1.05 GHz grade, with the added cells ringed in red


4 Worst paths
=============

4.1 ECO'd top, 1.05 GHz
-----------------------

The worst setup path is the frozen top's, ``out_valid`` from the core reset
synchronizer (*Kohuhu-RSE Integration Notes*, section 3.2), with 3.6 ps less
slack. No ECO cell lies on it. The net from ``wire363`` to the AND gate
``_22830_`` gained 1.25 fF and the gate's stage 3.6 ps, because the router
moved its wire beside the new cells at the east end.

.. code-block:: text

   Startpoint: u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_
   Endpoint: out_valid (output port clocked by clk)
     0.5212 ^ u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_/CLK
     0.8951 v wire363/Y (BUFx16f_ASAP7_75t_SL)      28.38 fF (run 027: 27.13 fF)
     1.0002 v _22830_/Y (AND2x2_ASAP7_75t_L)        0.1052 ns (run 027: 0.1016 ns)
     1.0545 v out_valid (out)
     1.0683   data required time (380 ps output budget)
     0.0138   slack (MET)

The worst hold path at FF is a scan shift step between two head flops of the
result queue. Its capture flop hangs on the leaf that the three MIN_VOTES
flops joined, whose arrival they delay by about 1 ps: the slack falls from
9.6 ps (run 027, another path) to 8.7 ps. No ECO cell lies on the data path.

.. code-block:: text

   Startpoint: u_result_queue.head[36]$_DFFE_PP_
   Endpoint: u_result_queue.head[24]$_DFFE_PP_ (SI)
     0.3303 ^ u_result_queue.head[36]$_DFFE_PP_/CLK
     0.3653 v u_result_queue.head[24]$_DFFE_PP_/SI
     0.3765 ^ u_result_queue.head[24]$_DFFE_PP_/CLK (leaf clknet_3_5_0_clk_tree_3_7_net_regs, fanout 22)
     0.3566   data required time
     0.0087   slack (MET)

4.2 ECO'd top, 1.10 GHz
-----------------------

The worst setup path is the frozen top's, ``fp_last`` to the fingerprint's
clock-gate enable (+6.5 ps, *Kohuhu-RSE Integration Notes*, section 3.6), and
the worst hold path a shift step from an entry of the result queue into the
command logic (+9.8 ps, 10.0 ps in run 027 on another path). No ECO cell lies
on either.

.. code-block:: text

   Startpoint: u_fingerprint.fp_last$_SDFF_PN0_
   Endpoint: u_fingerprint.u_control_gate.u_icg (clock gating check)
     0.5147 ^ u_fingerprint.fp_last$_SDFF_PN0_/CLK
     0.8692 ^ _15428_/Y (INVx4_ASAP7_75t_SL)
     1.2268 ^ _29103_/Y (OR3x1_ASAP7_75t_L)
     1.2281 ^ u_fingerprint.u_control_gate.u_icg/ENA
     1.2346   data required time
     0.0065   slack (MET)

   Startpoint: u_result_queue.gen_entry[5].result[50]$_DFF_P_
   Endpoint: u_control.cfg_addr[2]$_DFF_P_ (SI)
     0.3563 v u_control.cfg_addr[2]$_DFF_P_/SI
     0.3465   data required time
     0.0098   slack (MET)

4.3 Flat timing of the ECO'd top
--------------------------------

Flat timing across the ECO'd top and all six instances on each grade's
budgets meets at both corners. At 1.05 GHz its worst setup path runs inside
the voter, from ``u_voter.valid_15`` to a borrow flop of column 2 (+17.98 ps
at SS, as in the frozen top), and its worst hold path is the head shift step
of section 4.1 (+8.74 ps at FF). At 1.10 GHz the worst setup path is the
``fp_last`` path of section 4.2 (+6.47 ps) and the worst hold path the shift
step of section 4.2 (+9.81 ps). No ECO cell lies on any of them. Every
boundary group of every instance meets at both grades.

.. code-block:: text

   Startpoint: u_voter.valid_15$_SDFF_PN0_
   Endpoint: u_voter.gen_column[2].gen_partition[1].borrow[0]$_DFF_P_
    535.33  clock network delay (propagated)
    648.22 v u_voter.valid_15$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_L)
   1080.34 ^ _15687_/Y (BUFx2_ASAP7_75t_L)
   1391.11 v u_voter.gen_column[2].gen_partition[1].borrow[0]$_DFF_P_/D
   1409.09   data required time
     17.98   slack (MET)


5 Frozen design against run 027
===============================

The partitions and the frozen tops of both grades give the verdicts and
figures of run 027 listed in section 2. Of the 86 figures of each
partition's sign-off report and the 94 of each frozen top's, every one but
the RTL simulation's run time equals run 027's, compared in the reports'
``report.json``. The own checks
of the frozen design (``make own-checks``) ran in the same run and give run
027's figures: flat timing +18.0 ps and +9.6 ps at 1.05 GHz and +6.5 ps and
+10.0 ps at 1.10 GHz, the clock figures of section 2, and the stand-in drop
of 1.138% and 1.278%, 1.180% and 1.327%. No difference from run 027 was
found.


6 Own checks and not run
========================

Every own check passed at both grades: ``make own-checks`` on the frozen
design and ``make own-checks-eco`` on the ECO'd top (scan shift through
every chain with the two longer chains, flat timing, targets, the four-state
runs and the stand-in drop), and ``make handoff-grade`` built 20 and 22
views. The plan targets that sign-off does not judge and that stay missed
are those of run 027 at both tops: partition ``clk`` pins 12.1 and 14.1 ps
apart (10 ps), the 1.10 GHz pins from 322.9 ps (325 ps), and the earliest
1.05 GHz top register at 499.7 ps (500 ps).

Not run: the partition's ECO stage, which stays outside its chain; any DRC
or LVS deck other than sign-off's, and any antenna check, since the kit has
no antenna rules; the equivalence proofs of release 1.2's changed units,
which run in CI; silicon and any simulation of the chip around the engine.
