==================================================
031: release run of release 1.4, two grades
==================================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) ran side by side, without a stop, from one clean clone of commit
``9bb5c5a`` with an empty build folder and the lock folder beside the clone.
Each built the partition and the top to GDS, signed both off with
``--record``, ran the own checks and built the grade's hand-off views.

The steps and their times (UTC) are listed below.

.. table:: Release run steps, run 031

   ==================================  ====================  ====================
   Step                                1.05 GHz              1.10 GHz
   ==================================  ====================  ====================
   Partition flow                      20:54 to 21:18        20:54 to 21:20
   Partition sign-off                  21:18 to 21:29        21:20 to 21:32
   Top flow                            21:19 to 22:06        21:21 to 22:11
   Top sign-off                        22:06 to 22:36        22:11 to 22:44
   Own checks, hand-off, images        22:36 to 22:44        22:44 to 22:49
   Whole run                           110 minutes           115 minutes
   ==================================  ====================  ====================

At 1.10 GHz the global route stage took its new path: the first repair
round's incremental route ended with overflow, and the second round routed
the design again in full first (run 030).

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
   route_global: no routes after the first round (EST-0005), routing again in full
   == 7_1_global_route
   worst slack max 20.6
   worst slack min 9.7


2 Results
=========

.. table:: Sign-off, run 031

   ==============  ==========================================================  ==========================================================
   Level           1.05 GHz                                                    1.10 GHz
   ==============  ==========================================================  ==========================================================
   rse_partition   SIGNOFF PASS, 28 pass; +13.4 ps, +15.9 ps                   SIGNOFF PASS, 28 pass; +14.3 ps, +11.2 ps
   kohuhu_rse      SIGNOFF FAIL, 26 pass; failed electrical; open ir, goals;   SIGNOFF OPEN, 27 pass; open ir, goals; +16.7 ps, +10.1 ps
                   +15.8 ps, +10.0 ps
   ==============  ==========================================================  ==========================================================

The 1.05 GHz top fails sign-off's electrical check on three pins, at every
corner and in both modes:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _22891_/C 0.3335 ns (at most 0.32),
        u_voter.gen_column[2].gen_partition[1].slice_id[19]$_DFF_P_/D 0.327 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _19350_/Y 25.53 fF (at most 23.04)

The three pins lie on two nets, read in the routed netlist. ``_22891_/C``
is an input of an OR4x1 of the read-back multiplexer, on the partition
output ``cfg_rdata[4]``, whose driver inside the partition the top cannot
size. ``_19350_`` is an AOI21x1 that drives
``u_voter.gen_column[2].gen_partition[1].slice_id_next[19]`` to its flop,
whose D pin is the second slew miss. In run 030, whose timing ECO repaired
setup to 5 ps, only ``_22891_/C`` was over (329.5 ps). The other two came
with the repair to 15 ps. The ECO stage's own slew pass buffers only nets
over 300 ps of extracted slew. Why its repair left the other two was not
traced. No ECO was made after the release run.

Every other check of both tops passes, among them ``equiv``, ``rtl``,
``bench``, ``coverage`` and ``mutants`` with the MIN_VOTES testbench (13
runs), ``drc`` and ``lvs``. The open items are sign-off's ``ir`` check
(2.7831% and 2.5747% at 1.05 GHz, 2.8573% and 2.6433% at 1.10 GHz, a
``tool:`` row) and the die-area goal. The goals of +5 ps setup and hold pass
at both levels and grades. The mutant survivors are top 98 and 104 and
partition 32 at both grades, as in release 1.3.

The worst setup paths of both tops are voter paths in column 0 or 2
(``best_recency`` to ``winner_recency`` at 1.05 GHz, ``count_18[10]`` to
``best_recency[14]`` at 1.10 GHz). The worst hold paths are at FF: from
``u_input_buffer.gen_entry[1].data[3]`` to ``gen_entry[0].data[10]``
(+10.0 ps) at 1.05 GHz and from ``u_control.collect[1]`` to
``u_result_queue.gen_entry[5].result[24]`` (+10.1 ps) at 1.10 GHz, the same
in both modes.


3 Flat timing and clock
=======================

.. table:: Flat timing and clock figures, run 031

   ======================================  ====================  ====================
   Figure                                  1.05 GHz              1.10 GHz
   ======================================  ====================  ====================
   Setup at SS, hold at FF                 +15.8 ps, +6.7 ps     +14.3 ps, -2.3 ps
   Latest register                         569.1 ps              573.7 ps
   Skew across the hierarchy, SS and FF    67.5 ps, 76.4 ps      72.0 ps, 91.6 ps
   Partition ``clk`` pins                  313.9 to 329.3 ps     310.1 to 319.2 ps
   Top registers                           501.6 to 558.2 ps     501.8 to 573.7 ps
   Partition registers                     520.4 to 569.1 ps     513.6 to 558.1 ps
   ======================================  ====================  ====================

At 1.05 GHz flat timing meets every bar of ``make flat-timing``, and every
boundary group of every instance meets at both corners. At 1.10 GHz it fails
two: hold at FF on a chunk input, and the skew at FF.

.. code-block:: text

   Startpoint: in_data[15] (input port clocked by clk)
   Endpoint: u_input_buffer.gen_entry[0].data[15]$_DFF_P_
    305.78  305.78   clock network delay (propagated)
    378.88   data arrival time
    370.13  370.13   clock network delay (propagated)
    381.15   data required time
     -2.27   slack (VIOLATED)

The port counts from the mean clock arrival over every register of the flat
design (305.8 ps at FF), while the input buffer's registers are clocked at
370.1 ps. The top's own sign-off, which counts from the top's registers,
meets the same path. The latest top registers at 1.10 GHz are the voter's
column 1 (``local_valid_16`` and ``local_valid_17`` at 573.7 ps at SS,
``recency_18`` at 364.0 ps at FF), whose leaf groups the top's balancing
padded with whole BUFx2 cells. Every boundary group of every instance meets
at both grades and corners.

The partition pins of the column at x = 419 um arrive 14 ps before the
other columns at 1.05 GHz. The tree stage had put that column 1 ps before
the first one on placement parasitics, which overstate its 165 um trunk wire.


4 Own checks
============

``make -j 2 own-checks`` passed at 1.05 GHz: scan shift through every
chain of both routed netlists, flat timing (every bar met), ``make
targets``, the four-state runs and ``make ir-spread`` (1.1143% on VDD and
1.1593% on VSS). At 1.10 GHz scan shift passed and flat timing failed at FF
(section 3), and ``make`` stopped before the other checks. ``make -k
targets fourstate fourstate-netlist ir-spread GRADE=1100`` was then run on
the run's databases after the release run ended, and passed (stand-in drop 1.1654% on VDD and 1.2134% on VSS). The
hand-off views were built at both grades (20 and 22 files).

.. code-block:: text

   kohuhu_rse 8_final (1.05 GHz)
   partition_clk_pin_min_ps                  312.3   325 to 345             missed
   partition_clk_pin_spread_ps                15.6   8 at most              missed
   top_register_arrival_min_ps               501.6   490 to 575             met
   kohuhu_rse 8_final (1.10 GHz)
   partition_clk_pin_min_ps                  308.0   325 to 345             missed
   partition_clk_pin_spread_ps                 9.3   8 at most              missed
   rse_partition 8_final (1.05 GHz, 1.10 GHz)
   clock_insertion_max_ps                    253.7 and 253.9   255 at most   met


5 Not run
=========

No ECO was made on the routed tops after the run, and the misses above
stand. The partition's ECO stage stays outside its chain. The equivalence
proofs of release 1.2's changed units run in CI.
