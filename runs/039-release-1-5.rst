=============================================================
039: release 1.5, with 50 ps of input margin in the top's ECO
=============================================================

1 Trial 039a: the 1.10 GHz top's ECO stage on run 038
======================================================

Run 038 met every bar of flat timing but one: at 1.10 GHz setup at SS read
+1.9 ps against +5 ps on ``in_id[23]`` to
``u_input_buffer.gen_entry[0].id[23]`` (run 038, section 4). In an
OpenSTA session on run 038's routed netlists and SPEF, every chunk, test
and result input of the 1.10 GHz top was timed flat, setup at SS and hold
at FF. The two worst inputs read +1.9 and +2.5 ps of setup at SS with
+55.2 and +54.6 ps of hold at FF, so the hold buffers that the top's ECO
stage had added left room on the hold side. The ECO stage repaired the
inputs against 30 ps more input delay than sign-off, and its hold repair
may spend setup down to that margin; flat timing's reference register
arrived 32.6 ps later than the top's own at SS. At 1.05 GHz the worst
input read +39.8 ps of setup at SS in the same session.

Commit ``eab8290`` raises the ECO stage's max-delay margin on every ``clk``
input from 30 to 50 ps and keeps its min-delay margins (55 ps for the
chunk and test inputs, 35 ps for ``out_ready``). The trial ran the top's
two ECO rounds, the final stage and flat timing on a copy of run 038's
1.10 GHz routed database at four threads, beside the release run.

.. table:: Trial 039a, the ECO stage's own reports (ECO view; setup, hold)

   ==========================  ===================================  ===================================
   Round                       Run 038 (30 ps)                      Trial 039a (50 ps)
   ==========================  ===================================  ===================================
   Before the first round      -12.0 ps, -28.7 ps                   -32.0 ps, -28.7 ps
   First round                 75 setup endpoints; 8 buffers        120 setup endpoints; 26 buffers
                               removed, 96 hold buffers; +3.6 ps,   removed, 18 hold buffers; -8.3 ps,
                               -1.7 ps                              -37.7 ps
   Second round                +4.5 ps, -3.2 ps                     -0.4 ps, -26.8 ps
   Final, sign-off's inputs    +25.7 ps, +10.0 ps                   +25.5 ps, +10.0 ps
   ==========================  ===================================  ===================================

The ECO view reads every input 50 ps later for setup and 55 ps earlier for
hold than sign-off, so its -0.4 ps of setup is +49.6 ps at the top's
sign-off and its -26.8 ps of hold on ``in_last`` is +28.2 ps. The hold
repair left those inputs short of its own margin (RSZ-0064) rather than
spend their setup. Flat timing of the trial met every bar: setup +14.3 ps
at SS, on a path inside ``u_partition_5``, hold +9.2 ps at SS and +10.0 ps
at FF. Its worst input paths read +19.4 ps of setup at SS (``scan_in[0]``)
and +16.2 ps of hold at FF (``in_last``). The release run's 1.10 GHz top
then repeated the trial's ECO reports, final reports and flat figures
exactly, at seven threads.


2 Release run 039
=================

Run 039 built commit ``eab8290`` from one clean clone with an empty build
folder: ``make signoff`` at eight threads and ``make signoff GRADE=1100``
at seven, side by side, without a stop. Each built the partition and the
top, signed both off with ``--record``, ran the own checks and built the
hand-off views. The lock was not beside the clone when the run started; it
was placed there at 03:43. The partitions' sign-off at both grades and the
1.05 GHz top's ran before that and read ``lock`` as not applicable ("there
is no ../shared/lock"). ``signoff run --only lock`` with an ``--out`` of its
own then passed on ``rse_partition``, ``rse_partition_1100`` and
``kohuhu_rse`` in the same clone, and ``signoff lock`` passed. The 1.10 GHz
top's sign-off started at 03:45 and ran ``lock`` with the rest.

.. table:: Release run steps, run 039 (UTC)

   ==================================  ====================  ====================
   Step                                1.05 GHz              1.10 GHz
   ==================================  ====================  ====================
   Partition flow                      00:22 to 01:12        00:22 to 01:16
   Partition sign-off [1]_             01:12 to 01:36        01:16 to 01:41
   Top flow                            01:14 to 03:22        01:19 to 03:45
   Top sign-off                        03:22 to 04:15        03:45 to 04:39
   Own checks, hand-off, images        04:15 to 04:33        04:39 to 04:53
   Whole run                           250 minutes           270 minutes
   ==================================  ====================  ====================

.. [1] The partition's sign-off runs beside the top flow, and its result is
   read when the top flow ends.

The partitions' routed netlists equal run 038's at both grades. The 1.10
GHz top's stage reports equal run 038's up to the ECO stage. The 1.05 GHz
top's do not: from an identical placement database, the tree stage's
detailed placement mirrored 10,062 cells, where run 038's mirrored 10,063,
and the global route then read +18.1 ps and +7.9 ps where run 038's read
+26.0 ps and +9.3 ps. The cause was not traced (design review, finding
77). Detailed routing left no marker at either grade.

.. table:: Top stage figures, run 039 (the flow's own reports; setup, hold)

   ==========================  =====================  =====================
   Stage                       1.05 GHz               1.10 GHz
   ==========================  =====================  =====================
   Global route                +18.1 ps, +7.9 ps      +15.4 ps, +1.6 ps
   Detailed route, ECO view    -13.1 ps, -17.7 ps     -32.0 ps, -28.7 ps
   First ECO round             +12.5 ps, +4.3 ps      -8.3 ps, -37.7 ps
   Second ECO round            +0.4 ps, +5.4 ps       -0.4 ps, -26.8 ps
   Final                       +28.8 ps, +10.1 ps     +25.5 ps, +10.0 ps
   ==========================  =====================  =====================

The ECO rows are read with the ECO stage's constraints, whose input
margins (50 ps more input delay for setup, down to -55 ps for hold) make
both checks stricter than sign-off's. The first round added 179 cells at
1.05 GHz and 254 at 1.10 GHz, the second 92 and 87.


3 Results
=========

.. table:: Sign-off, run 039

   ==============  ==========================================================  ==========================================================
   Level           1.05 GHz                                                    1.10 GHz
   ==============  ==========================================================  ==========================================================
   rse_partition   SIGNOFF PASS, 27 checks, lock apart; +13.4 ps, +15.9 ps     SIGNOFF PASS, 27 checks, lock apart; +14.3 ps, +11.2 ps
   kohuhu_rse      SIGNOFF OPEN, 26 checks, lock apart; open: ir, goals;       SIGNOFF OPEN, 27 checks; open: ir, goals; +25.5 ps, +10.0 ps
                   +28.8 ps, +10.1 ps
   ==============  ==========================================================  ==========================================================

The partitions' figures equal runs 033, 034 and 038. The tops' open items
are sign-off's ``ir`` check on its ``tool:`` row (2.7827% on VDD and
2.5747% on VSS at 1.05 GHz, 2.8569% and 2.6433% at 1.10 GHz) and the
die-area goal (91,491 um2 against 87,500). Every other check passes,
``drc``, ``lvs``, ``electrical`` and ``crossings`` included. The top's
mutants leave the survivors 98 and 104 at both grades, and the partition's
survivor 32, as in runs 031, 033 and 038.

.. code-block:: text

   SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rse_partition_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN kohuhu_rse (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN kohuhu_rse_1100 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock         3 of 3 items passed, 0 s      (rse_partition, rse_partition_1100 and kohuhu_rse, --only lock)


4 Flat timing
=============

.. table:: Flat timing, run 039 (``make flat-timing``)

   ======================================  ===========================  ===========================
   Figure                                  1.05 GHz                     1.10 GHz
   ======================================  ===========================  ===========================
   Setup at SS                             +15.3 ps                     +14.3 ps
   Hold at SS                              +23.2 ps                     +9.2 ps
   Hold at FF                              +10.1 ps                     +10.0 ps
   Smallest boundary group, setup at SS    +59.1 ps (u_partition_2      +30.9 ps (u_partition_5
                                           match)                       match)
   Smallest boundary group, hold at SS     +30.2 ps (u_partition_3      +9.2 ps (u_partition_3
                                           fp)                          fp)
   Smallest boundary group, hold at FF     +26.2 ps (u_partition_2      +19.7 ps (u_partition_4
                                           scan)                        match)
   Worst input, setup at SS                +15.3 ps (``in_mask[1]``)    +19.4 ps (``scan_in[0]``)
   Worst input, hold at FF                 +47.2 ps (``out_ready``)     +16.2 ps (``in_last``)
   Latest register at SS                   571.6 ps                     570.4 ps
   Skew across the hierarchy, SS and FF    84.2 ps, 63.1 ps             77.1 ps, 64.8 ps
   Top registers at SS                     487.4 to 545.6 ps            493.3 to 547.1 ps
   Partition ``clk`` pins at SS            319.1 to 331.6 ps            312.8 to 331.6 ps
   ======================================  ===========================  ===========================

Every bar is met at both grades. The worst inputs were read in an OpenSTA
session on the run's routed netlists and SPEF, as in section 1. At 1.05
GHz the earliest top register, 487.4 ps, misses the plan's 490 ps, and the
skew at SS, 84.2 ps, is within its 85 ps target by 0.8 ps.

.. code-block:: text

   design kohuhu_rse setup_ps 15.3         (1.05 GHz, SS)
   design kohuhu_rse hold_ps 23.2          (1.05 GHz, SS)
   design kohuhu_rse hold_ps 10.1          (1.05 GHz, FF)
   design kohuhu_rse setup_ps 14.3         (1.10 GHz, SS)
   design kohuhu_rse hold_ps 9.2           (1.10 GHz, SS)
   design kohuhu_rse hold_ps 10.0          (1.10 GHz, FF)
   FLAT DONE                               (each of the six runs)


5 Own checks and not run
========================

The project's own checks ran on the release run's routed netlists and
databases of each grade (``make -k -j 2 own-checks``). At 1.10 GHz every one
passed: scan shift, flat timing, ``make targets`` (with the pins' miss
recorded), the four-state runs on the RTL and the routed netlists, and the
stand-in drop (1.1957% on VDD and 1.1981% on VSS). At 1.05 GHz scan shift,
flat timing, ``make targets`` (with the pins' and the earliest top
register's misses recorded), both four-state runs on the routed netlists,
the partition's four-state run on its RTL with its self-test, and the
stand-in drop (1.1416% on VDD and 1.1509% on VSS) passed. The top's
four-state run on its RTL failed:

.. code-block:: text

   kohuhu_rse: build/scan/kohuhu_rse/8_final/cells.v:14724: sorry: ifnone with an edge-sensitive path is not supported.
   kohuhu_rse: FOURSTATE FAIL construct not supported by iverilog

``make -j 2`` had run it beside the top's four-state run on the routed
netlist, both in ``build/fourstate``, and the RTL run read the netlist
run's compile log, whose specify-path message only a netlist run accepts.
Commit ``7ed131e`` gives netlist runs folders of their own. With it, the
three four-state runs of the 1.05 GHz grade (``tests/fourstate/run.sh
--all`` and both netlist runs) passed on the release run's build, in a
clone of ``7ed131e``; the release run was not repeated. ``make
handoff-grade`` built 20 views at 1.05 GHz and 22 at 1.10 GHz.

Not run: the partition's ECO stage, which stays outside its chain, and any
deck other than sign-off's. No ECO was made after the release run.
``img/top_route.png`` and ``img/top_clock.png`` show the routed 1.05 GHz
top of the run, and their ``_1100`` versions the 1.10 GHz top.
