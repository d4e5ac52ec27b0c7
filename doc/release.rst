.. ===========================================================================
.. release.rst: release 1.5 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.5
========================

Release 1.5 of Kohuhu-RSE mends the register port's handling of resets
that fall at a deciding ``reg_clk`` edge (*Kohuhu-RSE Interface*, sections
6.1, 8.1 and 9), adds hold at SS to flat timing, and implements both speed
grades again, 1.05 GHz (952 ps) and 1.10 GHz (909 ps). Only
``rtl/rse_register_port.sv`` differs from release 1.4's RTL. The top's
global-route stage is new: it routes the top with its own layer adjustments,
once in each of three sessions, with no incremental route (run 038,
section 1), and the top's ECO stage keeps 50 ps of setup on the top's
inputs (run 039). The release 1.4 note is kept as *Kohuhu-RSE Release 1.4*.

Its files are those of commit ``eab8290``, from which the release run (run
039) built and judged both grades side by side, without a stop, from one
clean clone with an empty build folder: ``make signoff`` at eight threads
and ``make signoff GRADE=1100`` at seven. The lock was placed beside the
clone only at 03:43, so the partitions' sign-off at both grades and the
1.05 GHz top's read ``lock`` as not applicable; ``signoff run --only lock``
then passed on each of the three in the same clone, and the 1.10 GHz top's
sign-off ran with the lock. The commits that follow it up to the one that
adds this note change only the four-state harness (``7ed131e``, section 4),
documents, run records, pictures, ``runs/signoff.csv`` and the pending list.
The release runs 034 to 037 of the mended RTL stopped at or before the
top's global route, and run 038 missed flat setup at SS at 1.10 GHz by 3.1
ps.

The partitions are signed off at both grades (SIGNOFF PASS) and both tops
are at SIGNOFF OPEN, open only on the ``ir`` check's ``tool:`` row and the
die-area goal. Flat timing meets every bar at both grades, setup at SS and
hold at SS and FF. The own checks passed at 1.10 GHz; at 1.05 GHz the
four-state run of the top's RTL failed on a fault of its harness and passed
when run again on the same build (section 4).


1 Sign-off
==========

The verdicts of the release run are listed below. Each configuration was
judged in both modes (``func`` and ``shift``), at SS, TT and FF, with
parasitics extracted from its routed layout.

.. list-table:: Sign-off, run 039
   :header-rows: 1

   * - Level
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - rse_partition
     - SIGNOFF PASS, 27 checks pass, ``lock`` apart; setup +13.4 ps, hold +15.9 ps
     - SIGNOFF PASS, 27 checks pass, ``lock`` apart; setup +14.3 ps, hold +11.2 ps
   * - kohuhu_rse
     - SIGNOFF OPEN, 26 checks pass, ``lock`` apart; open: ir, goals; setup +28.8 ps, hold +10.1 ps
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +25.5 ps, hold +10.0 ps

The partitions' routed netlists and figures equal release 1.4's (run 033),
since the partition's RTL, scripts and budgets are unchanged. The tops pass
``lock`` (the 1.05 GHz top's in a run of its own), ``equiv``, ``rtl``, ``bench``, ``mutants``, ``coverage`` and
``crossings`` with the mended register port, and every electrical, timing
and layout check. The open items are sign-off's ``ir`` check on its
``tool:`` row, with the stand-in meeting the limit, and the die-area goal of
the 20 um spine. The goals of +5 ps setup and hold pass at every level.
Detailed routing left no marker at either grade, and sign-off's ``drc`` and
``lvs`` pass.


2 Against release 1.4
=====================

The figures of both releases are listed below, each from its release run
(run 033 and run 039), at SS unless FF is named. The clock figures are
those of flat timing and ``make targets``.

.. list-table:: Release 1.4 and release 1.5
   :header-rows: 1

   * - Figure
     - Limit or plan
     - 1.05 GHz, 1.4
     - 1.05 GHz, 1.5
     - 1.10 GHz, 1.4
     - 1.10 GHz, 1.5
   * - Latest register, from the top ``clk`` pin
     - 595 ps (580 ps target)
     - 571.6 ps
     - 571.6 ps
     - 572.3 ps
     - 570.4 ps
   * - Skew across the hierarchy, SS
     - 100 ps (85 ps target)
     - 69.9 ps
     - 84.2 ps
     - 71.5 ps
     - 77.1 ps
   * - Skew across the hierarchy, FF
     - 100 ps (85 ps target)
     - 74.5 ps
     - 63.1 ps
     - 91.2 ps
     - 64.8 ps
   * - Partition's tree, partition alone
     - 260 ps (255 ps plan)
     - 253.7 ps
     - 253.7 ps
     - 253.9 ps
     - 253.9 ps
   * - Partition skew
     - 60 ps plan
     - 33.5 ps
     - 33.5 ps
     - 35.3 ps
     - 35.3 ps
   * - Partition ``clk`` pins
     - 325 to 345 ps within 8 ps (plan)
     - 318.1 to 331.8 ps, 13.7 ps apart
     - 319.1 to 331.6 ps, 12.5 ps apart
     - 310.9 to 318.5 ps, 7.6 ps apart
     - 312.8 to 331.6 ps, 18.8 ps apart
   * - Earliest top register
     - 490 ps plan
     - 501.7 ps
     - **487.4 ps**
     - 500.8 ps
     - 493.3 ps
   * - Partition setup, hold (sign-off)
     - +5 ps
     - +13.4, +15.9 ps
     - +13.4, +15.9 ps
     - +14.3, +11.2 ps
     - +14.3, +11.2 ps
   * - Top setup, hold (sign-off)
     - +5 ps
     - +23.1, +10.0 ps
     - +28.8, +10.1 ps
     - +25.7, +10.0 ps
     - +25.5, +10.0 ps
   * - Flat timing setup (SS), hold (FF)
     - +5 ps
     - +14.0, +8.9 ps
     - +15.3, +10.1 ps
     - +14.3, +6.3 ps
     - +14.3, +10.0 ps
   * - Flat timing hold at SS
     - +5 ps
     - not run
     - +23.2 ps
     - not run
     - +9.2 ps
   * - Top electrical misses
     - none
     - none
     - none
     - none
     - none
   * - SLVT share, partition and top
     - 25%
     - partition 0.4%, top 5.5%
     - partition 0.4%, top 5.3%
     - partition 0.4%, top 5.7%
     - partition 0.4%, top 5.6%
   * - Top drop stand-in, VDD and VSS
     - 1.6%
     - 1.1140% on VDD, 1.1606% on VSS
     - 1.1416% on VDD, 1.1509% on VSS
     - 1.1661% on VDD, 1.2139% on VSS
     - 1.1957% on VDD, 1.1981% on VSS
   * - Latency, throughput
     - 22 cycles, 2 bytes a cycle
     - 21, 2
     - 21, 2
     - 21, 2
     - 21, 2

At 1.10 GHz every clock limit and target is met except the partition
pins: the skew at FF that release 1.4 missed at 1.10 GHz (91.2 ps) is
64.8 ps here, and 77.1 ps at SS. At 1.05 GHz the limits and targets are
met, the skew at SS with 0.8 ps to spare (84.2 ps), and the plan is missed
by the pins and by the earliest top register (487.4 ps against 490 ps).
The 1.05 GHz top's tree stage mirrored one cell fewer than run 038's from
an identical placement database, and its tree and routes differ from run
038's from there on (run 039, section 2). The pins miss the plan's window
and spread at both grades.

The worst hold paths at sign-off are listed below for each grade, corner
and mode.

.. list-table:: Worst hold paths at sign-off, run 039
   :header-rows: 1

   * - Grade, corner
     - ``func`` and ``shift``
     - Path
   * - 1.05 GHz, SS
     - +23.2 ps
     - ``u_result_queue.gen_entry[2].result[1]`` to ``u_control.read_byte[0]``
   * - 1.05 GHz, TT
     - +14.6 ps
     - ``u_result_queue.gen_entry[2].result[1]`` to ``u_control.read_byte[0]``
   * - 1.05 GHz, FF
     - +10.1 ps
     - ``u_result_queue.gen_entry[1].result[41]`` to ``u_result_queue.gen_entry[3].result[41]``
   * - 1.10 GHz, SS
     - +19.0 ps
     - ``u_fingerprint.fp_chunk_id[4]`` to ``u_partition_3``
   * - 1.10 GHz, TT
     - +14.2 ps
     - ``u_result_queue.gen_entry[2].result[1]`` to ``u_control.read_byte[0]``
   * - 1.10 GHz, FF
     - +10.0 ps
     - ``u_voter.gen_column[1].gen_partition[0].recency_18[93]`` to ``u_voter.gen_column[1].gen_partition[0].recency_low[20]``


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
   * - Earliest top register, 1.05 GHz
     - 487.4 ps (plan 490 ps)
     - 039
     - The 1.05 GHz top's tree differs from run 038's (498.7 ps) from the tree stage's detailed placement on, which mirrored 10,062 cells against 10,063 from an identical placement database. The skew and insertion limits and targets are met.
   * - Partition ``clk`` pins
     - 319.1 to 331.6 ps, 12.5 ps apart (1.05 GHz); 312.8 to 331.6 ps, 18.8 ps apart (1.10 GHz); plan 325 to 345 ps within 8 ps
     - 039
     - The columns are padded on placement parasitics, which overstate the long trunk wire to the column at x = 419 um.
   * - Top static drop, sign-off
     - 2.7827% and 2.5747% at 1.05 GHz; 2.8569% and 2.6433% at 1.10 GHz (1.6%)
     - 039
     - ``tool:`` row. The check draws each partition's current at one line through its centre. The stand-in meets the limit.
   * - Top die area
     - 91,491 um2 (87,500)
     - 039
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
   * - Register port, inside a reset's setup window
     - a read's word on ``reg_rdata`` with no acknowledge seen
     - CI
     - The one outcome that the mend leaves, stated in *Kohuhu-RSE Interface*, section 8.1 (design review, finding 71).


4 Own checks and not run
========================

The project's own checks ran on the release run's routed netlists and
databases of each grade (``make -k -j 2 own-checks``). At 1.10 GHz every one
passed: scan shift through every chain of both levels, flat timing with
every bar met at SS and FF, ``make targets`` (with the pins' miss
recorded), the four-state runs on the RTL and the routed netlists, and the
stand-in drop (1.1957% on VDD and 1.1981% on VSS). At 1.05 GHz scan shift,
flat timing (every bar met), ``make targets`` (with the pins' and the
earliest top register's misses recorded), the four-state runs on the
routed netlists and the stand-in drop (1.1416% on VDD and 1.1509% on VSS)
passed, and the four-state run of the top's RTL failed: ``make -j 2`` ran
it beside the netlist's four-state run in the same folder, and it read that
run's compile log with the netlist's expected specify-path message. Commit
``7ed131e`` gives netlist runs folders of their own, and with it the three
four-state runs of the 1.05 GHz grade passed on the release run's build;
the release run was not repeated. ``make handoff-grade`` built 20 views at
1.05 GHz and 22 at 1.10 GHz.

Not run: the partition's ECO stage, which stays outside its chain; any DRC
or LVS deck other than sign-off's, and any antenna check, since the kit has
no antenna rules; the equivalence proofs of release 1.2's changed units,
which run in CI; silicon and any simulation of the chip around the engine.
No ECO was made after the release run to remove the misses of section 3.
