.. ===========================================================================
.. release.rst: release 1.4 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.4
========================

Release 1.4 of Kohuhu-RSE takes the MIN_VOTES register into the RTL
(*Kohuhu-RSE Specification*, section 9) and implements both speed grades
again, 1.05 GHz (952 ps) and 1.10 GHz (909 ps), with margin planned in the
clock (section 3.2). Release 1.3 made MIN_VOTES as a functional ECO of
release 1.2's routed top, and its note is kept as *Kohuhu-RSE Release 1.3*.

Its files are those of commit ``9bb5c5a``, from which the release run (run
031) built and judged both grades side by side, without a stop, from one
clean clone with an empty build folder and the lock beside it: ``make
signoff`` at eight threads and ``make signoff GRADE=1100`` at seven. The
commits that follow it up to the one that adds this note change only
documents, run records, pictures, ``runs/signoff.csv`` and the pending list.
The first release run (run 030) was stopped, and the two fixes that it
showed are in ``9bb5c5a``.

Release 1.4 is not signed off at 1.05 GHz: the top fails sign-off's
electrical check on three pins. At 1.10 GHz flat timing misses hold at FF by
2.3 ps on a chunk input. Both are listed in section 3.


1 Sign-off
==========

The verdicts of the release run are listed below. Each configuration was
judged in both modes (``func`` and ``shift``), at SS, TT and FF, with
parasitics extracted from its routed layout.

.. list-table:: Sign-off, run 031
   :header-rows: 1

   * - Level
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - rse_partition
     - SIGNOFF PASS, 28 checks pass, setup +13.4 ps, hold +15.9 ps
     - SIGNOFF PASS, 28 checks pass, setup +14.3 ps, hold +11.2 ps
   * - kohuhu_rse
     - SIGNOFF FAIL, 26 checks pass; failed: electrical (3 pins); open: ir, goals; setup +15.8 ps, hold +10.0 ps
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +16.7 ps, hold +10.1 ps

The tops pass ``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage``
with the MIN_VOTES testbench. The open items are sign-off's ``ir`` check on
its ``tool:`` row, with the stand-in meeting the limit, and the die-area goal
of the 20 um spine. The goals of +5 ps setup and hold pass at every level.


2 Against release 1.3
=====================

The figures of both releases are listed below, each from its release run
(run 028, the ECO'd top, and run 031), at SS unless FF is named. The clock
figures are those of flat timing and ``make targets``.

.. list-table:: Release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Limit or plan
     - 1.05 GHz, 1.3
     - 1.05 GHz, 1.4
     - 1.10 GHz, 1.3
     - 1.10 GHz, 1.4
   * - Latest register, from the top ``clk`` pin
     - 595 ps (580 ps target)
     - 592.5 ps
     - 569.1 ps
     - 575.2 ps
     - 573.7 ps
   * - Skew across the hierarchy, SS
     - 100 ps (85 ps target)
     - 92.7 ps
     - 67.5 ps
     - 72.3 ps
     - 72.0 ps
   * - Skew across the hierarchy, FF
     - 100 ps (85 ps target)
     - 68.2 ps
     - 76.4 ps
     - 66.6 ps
     - 91.6 ps
   * - Partition's tree, partition alone
     - 260 ps (255 ps plan)
     - 259.9 ps
     - 253.7 ps
     - 251.1 ps
     - 253.9 ps
   * - Partition skew
     - 60 ps plan
     - 43.4 ps
     - 33.5 ps
     - 32.9 ps
     - 35.3 ps
   * - Partition ``clk`` pins
     - 325 to 345 ps within 8 ps (plan; 10 ps in 1.3)
     - 332.4 to 344.6 ps, 12.1 ps apart
     - 313.9 to 329.3 ps, 15.4 ps apart
     - 322.9 to 336.9 ps, 14.1 ps apart
     - 310.1 to 319.2 ps, 9.1 ps apart
   * - Earliest top register
     - 490 ps plan (500 ps in 1.3)
     - 499.7 ps
     - 501.6 ps
     - 502.9 ps
     - 501.8 ps
   * - Partition setup, hold (sign-off)
     - +5 ps
     - +7.6, +13.4 ps
     - +13.4, +15.9 ps
     - +22.4, +12.0 ps
     - +14.3, +11.2 ps
   * - Top setup, hold (sign-off)
     - +5 ps
     - +13.8, +8.7 ps
     - +15.8, +10.0 ps
     - +6.5, +9.8 ps
     - +16.7, +10.1 ps
   * - Flat timing setup (SS), hold (FF)
     - +5 ps
     - +18.0, +8.7 ps
     - +15.8, +6.7 ps
     - +6.5, +9.8 ps
     - +14.3, -2.3 ps
   * - Top electrical misses
     - none
     - none
     - 3 pins
     - none
     - none
   * - SLVT share, partition and top
     - 25%
     - 0.6%, 5.2%
     - partition 0.4%, top 5.4%
     - 0.5%, 5.6%
     - partition 0.4%, top 5.6%
   * - Top drop stand-in, VDD and VSS
     - 1.6%
     - 1.138%, 1.278%
     - 1.1143% on VDD, 1.1593% on VSS
     - 1.180%, 1.327%
     - 1.1654% on VDD, 1.2134% on VSS
   * - Latency, throughput
     - 22 cycles, 2 bytes a cycle
     - 21, 2
     - 21, 2
     - 21, 2
     - 21, 2

The clock targets are met at 1.05 GHz, with the latest register 10.9 ps and
the skew 8.6 ps inside them. At 1.10 GHz the latest register and the SS skew
meet them, and the FF skew does not, because the voter's column 1 registers
arrive up to 15 ps after the other top registers (*Kohuhu-RSE Integration
Notes*, section 3.1). The pins miss the plan at both grades.

The worst hold paths at sign-off are listed below for each grade, corner and
mode (review finding G2). The MIN_VOTES registers are on none of them.

.. list-table:: Worst hold paths at sign-off, run 031
   :header-rows: 1

   * - Grade, corner
     - ``func`` and ``shift``
     - Path
   * - 1.05 GHz, SS
     - +27.7 ps
     - ``u_register_port.read_data[26]`` to ``u_result_queue.head[25]``
   * - 1.05 GHz, TT
     - +16.9 ps
     - ``u_voter.gen_column[0].gen_partition[1].id_low[31]`` to ``id_low[7]``
   * - 1.05 GHz, FF
     - +10.0 ps
     - ``u_input_buffer.gen_entry[1].data[3]`` to ``gen_entry[0].data[10]``
   * - 1.10 GHz, SS
     - +20.8 ps
     - ``u_fingerprint.fp_mask[1]`` to ``u_partition_0``
   * - 1.10 GHz, TT
     - +16.5 ps
     - ``u_voter.gen_column[2].gen_partition[0].recency_18[2]`` to ``gen_partition[1].recency_high[24]``
   * - 1.10 GHz, FF
     - +10.1 ps
     - ``u_control.collect[1]`` to ``u_result_queue.gen_entry[5].result[24]``


3 Listed misses
===============

Every item that is not met is listed below with its figure, the run that
gave it and its cause, for both grades unless a grade is named.

.. list-table:: Listed misses
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Cause
   * - Top electrical, 1.05 GHz (sign-off FAIL)
     - slew 333.5 ps at ``_22891_/C`` and 327.0 ps at ``u_voter.gen_column[2].gen_partition[1].slice_id[19]`` D (320 ps); 25.5 fF on ``_19350_/Y`` (23.0 fF)
     - 031
     - ``_22891_/C`` was over in run 030 as well (329.5 ps). The other two came with the timing ECO's setup margin of 15 ps. Not traced further.
   * - Flat hold at FF, 1.10 GHz
     - -2.3 ps, ``in_data[15]`` to ``u_input_buffer.gen_entry[0].data[15]``
     - 031
     - The capture register's clock arrives late at FF, and the port counts from the mean arrival over every register of the flat design.
   * - Skew across the hierarchy at FF, 1.10 GHz
     - 91.6 ps (target 85 ps, limit 100 ps)
     - 031
     - The voter's column 1 leaves, padded with whole BUFx2 cells on placement parasitics.
   * - Partition ``clk`` pins
     - 313.9 to 329.3 ps, 15.4 ps apart (1.05 GHz); 310.1 to 319.2 ps, 9.1 ps apart (1.10 GHz); plan 325 to 345 ps within 8 ps
     - 031
     - The columns are padded on placement parasitics, which overstate the long trunk wire to the column at x = 419 um.
   * - Top static drop, sign-off
     - 2.7831% and 2.5747% at 1.05 GHz; 2.8573% and 2.6433% at 1.10 GHz (1.6%)
     - 031
     - ``tool:`` row. The check draws each partition's current at one line through its centre. The stand-in meets the limit.
   * - Top die area
     - 91,491 um2 (87,500)
     - 031
     - The 20 um spine. At 12 um the top does not route (runs 004 to 014 and 025).
   * - Scan synchronizers
     - two second stages off chains
     - 016
     - Handshake synchronizers of the register port (*Kohuhu-RSE Specification*, section 3.4).
   * - Partition ECO stage
     - not in the default chain
     - 016
     - The partition meets every check without it.
   * - MIN_VOTES bench
     - a late write before ``reg_ack`` and a filter at the head not seen
     - 028
     - *Kohuhu-RSE Interface*, section 9 leaves those results free (design review, finding 39).


4 Own checks and not run
========================

The project's own checks ran on the release run's routed netlists and
databases of each grade (``make own-checks``). At 1.05 GHz every one passed:
scan shift through every chain of both levels, flat timing with every bar
met, ``make targets`` (with the pins' miss of section 3 recorded), the
four-state runs on the RTL and the routed netlists, and the stand-in drop.
At 1.10 GHz flat timing failed at FF as listed in section 3, and ``make``
then stopped before ``make targets``, the four-state runs and the stand-in
drop. Those three were run after the release run on its databases of that
grade, and passed (targets as recorded above). ``make handoff-grade`` built
20 views at 1.05 GHz and 22 at 1.10 GHz.

Not run: the partition's ECO stage, which stays outside its chain; any DRC
or LVS deck other than sign-off's, and any antenna check, since the kit has
no antenna rules; the equivalence proofs of release 1.2's changed units,
which run in CI; silicon and any simulation of the chip around the engine.
No ECO was made after the release run to remove the misses of section 3.
