.. ===========================================================================
.. release_1_4.rst: release 1.4 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.4
========================

Release 1.4 of Kohuhu-RSE takes the MIN_VOTES register into the RTL
(*Kohuhu-RSE Specification*, section 9) and implements both speed grades
again, 1.05 GHz (952 ps) and 1.10 GHz (909 ps), with margin planned in the
clock (section 3.2). Release 1.3 made MIN_VOTES as a functional ECO of
release 1.2's routed top, and its note is kept as *Kohuhu-RSE Release 1.3*.

Its files are those of commit ``d02ea98``, from which the release run (run
033) built and judged both grades side by side, without a stop, from one
clean clone with an empty build folder and the lock beside it: ``make
signoff`` at eight threads and ``make signoff GRADE=1100`` at seven. The
commits that follow it up to the one that adds this note change only
documents, run records, pictures, ``runs/signoff.csv`` and the pending list.
The first release run (run 030) was stopped. The second (run 031, commit
``9bb5c5a``) left the 1.05 GHz top at SIGNOFF FAIL on three electrical pins
and the 1.10 GHz flat timing 2.3 ps short of hold at FF. ``d02ea98`` changes
the top's ECO stage for both (run 032).

Both grades are at SIGNOFF OPEN, open only on the ``ir`` check's ``tool:``
row and the die-area goal. Release 1.4 misses one clock target: at 1.10 GHz
the skew across the hierarchy at FF is 91.2 ps against the 85 ps target
(limit 100 ps). It is listed in section 3.


1 Sign-off
==========

The verdicts of the release run are listed below. Each configuration was
judged in both modes (``func`` and ``shift``), at SS, TT and FF, with
parasitics extracted from its routed layout.

.. list-table:: Sign-off, run 033
   :header-rows: 1

   * - Level
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - rse_partition
     - SIGNOFF PASS, 28 checks pass, setup +13.4 ps, hold +15.9 ps
     - SIGNOFF PASS, 28 checks pass, setup +14.3 ps, hold +11.2 ps
   * - kohuhu_rse
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +23.1 ps, hold +10.0 ps
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +25.7 ps, hold +10.0 ps

The tops pass ``equiv``, ``rtl``, ``bench``, ``mutants`` and ``coverage``
with the MIN_VOTES testbench. The open items are sign-off's ``ir`` check on
its ``tool:`` row, with the stand-in meeting the limit, and the die-area goal
of the 20 um spine. The goals of +5 ps setup and hold pass at every level.


2 Against release 1.3
=====================

The figures of both releases are listed below, each from its release run
(run 028, the ECO'd top, and run 033), at SS unless FF is named. The clock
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
     - 571.6 ps
     - 575.2 ps
     - 572.3 ps
   * - Skew across the hierarchy, SS
     - 100 ps (85 ps target)
     - 92.7 ps
     - 69.9 ps
     - 72.3 ps
     - 71.5 ps
   * - Skew across the hierarchy, FF
     - 100 ps (85 ps target)
     - 68.2 ps
     - 74.5 ps
     - 66.6 ps
     - 91.2 ps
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
     - 318.1 to 331.8 ps, 13.7 ps apart
     - 322.9 to 336.9 ps, 14.1 ps apart
     - 310.9 to 318.5 ps, 7.6 ps apart
   * - Earliest top register
     - 490 ps plan (500 ps in 1.3)
     - 499.7 ps
     - 501.7 ps
     - 502.9 ps
     - 500.8 ps
   * - Partition setup, hold (sign-off)
     - +5 ps
     - +7.6, +13.4 ps
     - +13.4, +15.9 ps
     - +22.4, +12.0 ps
     - +14.3, +11.2 ps
   * - Top setup, hold (sign-off)
     - +5 ps
     - +13.8, +8.7 ps
     - +23.1, +10.0 ps
     - +6.5, +9.8 ps
     - +25.7, +10.0 ps
   * - Flat timing setup (SS), hold (FF)
     - +5 ps
     - +18.0, +8.7 ps
     - +14.0, +8.9 ps
     - +6.5, +9.8 ps
     - +14.3, +6.3 ps
   * - Top electrical misses
     - none
     - none
     - none
     - none
     - none
   * - SLVT share, partition and top
     - 25%
     - 0.6%, 5.2%
     - partition 0.4%, top 5.5%
     - 0.5%, 5.6%
     - partition 0.4%, top 5.7%
   * - Top drop stand-in, VDD and VSS
     - 1.6%
     - 1.138%, 1.278%
     - 1.1140% on VDD, 1.1606% on VSS
     - 1.180%, 1.327%
     - 1.1661% on VDD, 1.2139% on VSS
   * - Latency, throughput
     - 22 cycles, 2 bytes a cycle
     - 21, 2
     - 21, 2
     - 21, 2
     - 21, 2

The clock targets are met at 1.05 GHz, with the latest register 8.4 ps and
the skew 10.5 ps inside them. At 1.10 GHz the latest register and the SS
skew meet them, and the FF skew does not. The top's registers on the east
half of the spine arrive last, because the spine's root net runs on M2 to
M4 and its east taps arrive up to 33.7 ps after the west ones at SS
(*Kohuhu-RSE Integration Notes*, section 3.1, and run 032). The pins miss
the plan's window at both grades and its spread at 1.05 GHz.

The worst hold paths at sign-off are listed below for each grade, corner and
mode (review finding G2). The MIN_VOTES registers are on none of them.

.. list-table:: Worst hold paths at sign-off, run 033
   :header-rows: 1

   * - Grade, corner
     - ``func`` and ``shift``
     - Path
   * - 1.05 GHz, SS
     - +27.8 ps
     - ``u_register_port.read_data[26]`` to ``u_result_queue.head[25]``
   * - 1.05 GHz, TT
     - +16.9 ps
     - ``u_voter.gen_column[0].gen_partition[1].id_low[31]`` to ``id_low[7]``
   * - 1.05 GHz, FF
     - +10.0 ps
     - ``u_register_port.read_data[4]`` to ``u_result_queue.gen_entry[2].result[30]``
   * - 1.10 GHz, SS
     - +20.3 ps
     - ``u_fingerprint.fp_mask[1]`` to ``u_partition_0``
   * - 1.10 GHz, TT
     - +16.3 ps
     - ``u_result_queue.gen_entry[5].result[1]`` to ``u_result_queue.next_read_pointer[2]``
   * - 1.10 GHz, FF
     - +10.0 ps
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
   * - Skew across the hierarchy at FF, 1.10 GHz
     - 91.2 ps (target 85 ps, limit 100 ps)
     - 033
     - The spine's root net runs mostly on M2 to M4, though the flow gives the top's clock nets M6 and M7, so the east taps arrive up to 33.7 ps after the west ones at SS. A resistance-aware route puts it on M6 and M7 but moves the top's registers 83 ps earlier against the partition pins, so the tree's targets must be set again (run 032).
   * - Partition ``clk`` pins
     - 318.1 to 331.8 ps, 13.7 ps apart (1.05 GHz); 310.9 to 318.5 ps, 7.6 ps apart (1.10 GHz, which meets the spread); plan 325 to 345 ps within 8 ps
     - 033
     - The columns are padded on placement parasitics, which overstate the long trunk wire to the column at x = 419 um.
   * - Top static drop, sign-off
     - 2.7831% and 2.5747% at 1.05 GHz; 2.8573% and 2.6433% at 1.10 GHz (1.6%)
     - 033
     - ``tool:`` row. The check draws each partition's current at one line through its centre. The stand-in meets the limit.
   * - Top die area
     - 91,491 um2 (87,500)
     - 033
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
At 1.10 GHz flat timing failed on the FF skew listed in section 3, and ``make``
then stopped before ``make targets``, the four-state runs and the stand-in
drop. Those three were run after the release run on its databases of that
grade, and passed (targets as recorded above). ``make handoff-grade`` built
20 views at 1.05 GHz and 22 at 1.10 GHz.

Not run: the partition's ECO stage, which stays outside its chain; any DRC
or LVS deck other than sign-off's, and any antenna check, since the kit has
no antenna rules; the equivalence proofs of release 1.2's changed units,
which run in CI; silicon and any simulation of the chip around the engine.
No ECO was made after the release run to remove the misses of section 3.
The trials of run 032 ran the top's new ECO stage on run 031's routed
databases and were not signed off.
