==================================================
033: release run of release 1.4, two grades
==================================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) ran side by side, without a stop, from one clean clone of commit
``d02ea98`` with an empty build folder and the lock folder beside the clone.
Each built the partition and the top to GDS, signed both off with
``--record``, ran the own checks and built the grade's hand-off views. The
commit differs from run 031's in the top's ECO stage (run 032) and in one
comment of ``flow/setup.tcl``.

The steps and their times (UTC) are listed below.

.. table:: Release run steps, run 033

   ==================================  ====================  ====================
   Step                                1.05 GHz              1.10 GHz
   ==================================  ====================  ====================
   Partition flow                      01:13 to 01:37        01:13 to 01:38
   Partition sign-off                  01:37 to 02:31 [1]_   01:38 to 02:41 [1]_
   Top flow                            01:38 to 02:32        01:39 to 02:41
   Top sign-off                        02:32 to 03:00        02:41 to 03:11
   Own checks, hand-off, images        03:00 to 03:10        03:11 to 03:17
   Whole run                           116 minutes           123 minutes
   ==================================  ====================  ====================

.. [1] The partition's sign-off runs beside the top flow, and its result is
   read when the top flow ends.

The partitions' routed netlists are identical to run 031's, and their
sign-off figures equal run 031's. At 1.10 GHz the global route stage again
routed the design in full after the first repair round (run 030).

.. code-block:: text

   == 7_3_eco (1.05 GHz, ECO constraints)     == 7_3_eco (1.10 GHz)
   eco: 51 nets over 270.0 ps                 eco: 47 nets over 270.0 ps
   worst slack max -1.0                       worst slack max 10.6
   == 7_4_eco                                 == 7_4_eco
   eco: 4 nets over 270.0 ps                  eco: 6 nets over 270.0 ps
   worst slack max 0.8                        worst slack max 6.8
   == 8_final                                 == 8_final
   worst slack max 23.1                       worst slack max 25.7
   worst slack min 10.0                       worst slack min 10.0


2 Results
=========

.. table:: Sign-off, run 033

   ==============  ==========================================================  ==========================================================
   Level           1.05 GHz                                                    1.10 GHz
   ==============  ==========================================================  ==========================================================
   rse_partition   SIGNOFF PASS, 28 pass; +13.4 ps, +15.9 ps                   SIGNOFF PASS, 28 pass; +14.3 ps, +11.2 ps
   kohuhu_rse      SIGNOFF OPEN, 27 pass; open ir, goals; +23.1 ps, +10.0 ps   SIGNOFF OPEN, 27 pass; open ir, goals; +25.7 ps, +10.0 ps
   ==============  ==========================================================  ==========================================================

Both tops pass the electrical check, which the 1.05 GHz top failed in run
031, and every other check, among them ``equiv``, ``rtl``, ``bench``,
``coverage`` and ``mutants`` with the MIN_VOTES testbench (13 runs),
``drc`` and ``lvs``. The open items are sign-off's ``ir`` check (2.7831%
and 2.5747% at 1.05 GHz, 2.8573% and 2.6433% at 1.10 GHz, a ``tool:``
row, the same figures as run 031) and the die-area goal (91,491 um2). The
goals of +5 ps setup and hold pass at both levels and grades. The mutant
figures equal run 031's.

The worst setup paths of both tops are voter paths in column 0
(``count_18[4]`` to ``best_recency[20]`` at 1.05 GHz, +23.1 ps, and
``best_recency[21]`` to ``winner_recency[22]`` at 1.10 GHz, +25.7 ps). The
worst hold paths are at FF, the same in both modes:

.. table:: Worst hold paths of the tops at sign-off, run 033

   ===============  ========  ==========================================================================================
   Grade, corner    Slack     Path
   ===============  ========  ==========================================================================================
   1.05 GHz, SS     +27.8 ps  ``u_register_port.read_data[26]`` to ``u_result_queue.head[25]``
   1.05 GHz, TT     +16.9 ps  ``u_voter.gen_column[0].gen_partition[1].id_low[31]`` to ``id_low[7]``
   1.05 GHz, FF     +10.0 ps  ``u_register_port.read_data[4]`` to ``u_result_queue.gen_entry[2].result[30]``
   1.10 GHz, SS     +20.3 ps  ``u_fingerprint.fp_mask[1]`` to ``u_partition_0``
   1.10 GHz, TT     +16.3 ps  ``u_result_queue.gen_entry[5].result[1]`` to ``next_read_pointer[2]``
   1.10 GHz, FF     +10.0 ps  ``u_control.collect[1]`` to ``u_result_queue.gen_entry[5].result[24]``
   ===============  ========  ==========================================================================================


3 Flat timing and clock
=======================

.. table:: Flat timing and clock figures, run 033

   ======================================  ====================  ====================
   Figure                                  1.05 GHz              1.10 GHz
   ======================================  ====================  ====================
   Setup at SS, hold at FF                 +14.0 ps, +8.9 ps     +14.3 ps, +6.3 ps
   Latest register                         571.6 ps              572.3 ps
   Skew across the hierarchy, SS and FF    69.9 ps, 74.5 ps      71.5 ps, 91.2 ps
   Partition ``clk`` pins                  318.1 to 331.8 ps     310.9 to 318.5 ps
   Top registers                           501.7 to 556.0 ps     500.8 to 572.3 ps
   Partition registers                     524.7 to 571.6 ps     514.4 to 557.4 ps
   Smallest boundary group, setup at SS    +47.1 ps              +23.0 ps
   Smallest boundary group, hold at FF     +8.9 ps               +6.8 ps
   ======================================  ====================  ====================

At 1.05 GHz flat timing meets every bar of ``make flat-timing``. At
1.10 GHz it meets every bar but one, the skew at FF:

.. code-block:: text

   design kohuhu_rse hold_ps 6.3
   design kohuhu_rse clk_register_skew_ps 91.2
   FLAT FAIL design kohuhu_rse clk_register_skew_ps 91.2, at most 85

The earliest registers at FF are those of ``u_partition_0`` and
``u_partition_3`` (271.9 ps), and the latest are top registers on the east
half of the spine (363.2 ps). Run 032 traces the cause to the spine's root
net, which the global router ran on M2 to M4. Every boundary group of every
instance meets at both grades and corners. The flat hold miss of run 031 on
``in_data[15]`` is gone (+6.3 ps is the worst hold of the flat design at
1.10 GHz).


4 Own checks
============

``make -j 2 own-checks`` passed at 1.05 GHz: scan shift through every
chain of both routed netlists, flat timing (every bar met), ``make
targets``, the four-state runs and ``make ir-spread`` (1.1140% on VDD and
1.1606% on VSS). At 1.10 GHz scan shift passed and flat timing failed at FF
(section 3), and ``make`` stopped before the other checks. ``make -k
targets fourstate fourstate-netlist ir-spread GRADE=1100`` was then run on
the run's databases after the release run ended, and passed (stand-in drop
1.1661% on VDD and 1.2139% on VSS). The hand-off views were built at both
grades (20 and 22 files and a manifest each).

.. code-block:: text

   kohuhu_rse 8_final (1.05 GHz)
   partition_clk_pin_min_ps                  316.5   325 to 345             missed
   partition_clk_pin_spread_ps                13.8   8 at most              missed
   top_register_arrival_max_ps               556.0   490 to 575             met
   kohuhu_rse 8_final (1.10 GHz)
   partition_clk_pin_min_ps                  308.8   325 to 345             missed
   partition_clk_pin_spread_ps                 7.8   8 at most              met
   top_register_arrival_max_ps               572.3   490 to 575             met
   rse_partition 8_final (1.05 GHz, 1.10 GHz)
   clock_insertion_max_ps                    253.7 and 253.9   255 at most   met

``img/top_route.png``, ``img/top_clock.png`` and their ``_1100`` versions
are the pictures of this run.


5 Not run
=========

No ECO was made on the routed tops after the run, and the FF skew of the
1.10 GHz grade stands. The partition's ECO stage stays outside its chain.
The equivalence proofs of release 1.2's changed units run in CI.
