=========================================================
008: column voter, spine grid and the top routed at 12 um
=========================================================

1 Changes
=========

Run 007 left a global-route overflow of 49,038 in the 12 um spine, around the
voter, whose pair compares, counts and recency groups formed an all-to-all
pattern across the three partition columns. The voter is now built by column
(*Kohuhu-RSE Specification*, sections 2.1 and 4.3). Captures, slices, recency,
counts and each partition's best way sit beside their partitions, compares
between columns are made in the centre column, and each column keeps its own
stage valids and clock gates. The first column build missed setup by up to
227 ps after the tree on gate enables formed from all six ``match_valid``
bits, which the column-local control removes. The bench, coverage and mutant
checks pass, and three survivors of the first build got contest cases.

The top's grid no longer ties the channel rails through M5 and M6 straps with
a stack on every rail, which took a track near every rail on M4 and M6.
Vertical M3 straps rise to M8 at two heights of the spine. M8 and M9 moved to
a 10.8 um pitch, so that every bump pad covers a strap of each net, and all
30 bumps of each rail now feed the grid (``make bumps``).

The top's tree moves each clock gate to its registers and uses SLVT trunk and
local buffers. The reset synchronizer's whole bypass cone is anchored, since
an inverter left behind at the east end cost ``in_ready`` 282 ps.

2 Results
=========

The table below compares the stages with run 007. All figures are from this
run's logs and reports, with the flow of the commit that records this run.

.. table:: Run 008 against run 007

   ==========================================  ===============  ====================
   Figure                                      Run 007          Run 008
   ==========================================  ===============  ====================
   Top cells, synthesized                      18,887           18,138
   Placed setup / hold, ideal clocks           +2.4 / -9.6 ps   +0.7 / -9.9 ps
   Clock leaf groups before balancing          514 to 825 ps    445 to 584 ps
   Hold buffers after the tree                 6,183, stopped   4,128
   Setup / hold after the tree                 not reached      +1.4 / +17.6 ps
   Top registers / partition pins, mean        not reached      618 / 391 ps
   Global-route overflow                       49,038 (placed)  38,054 (after tree)
   Router markers after three passes           not reached      13,669
   Setup / hold, extracted, dirty routing      not reached      -786 / -193 ps
   ==========================================  ===============  ====================

The router's lines::

   [INFO DRT-0199]   Number of violations = 13669.
   [INFO DRT-0267] cpu time = 05:52:35, elapsed time = 00:49:12

The overflow still lies around the centre column, between x = 175 and 325 um,
in the spine and in detours over partitions 1 and 4. The centre column holds
the 192 compares between columns, which see all 24 slice bytes, beside the
through traffic. The extracted timing rests on routes with shorts and
detours, and the worst paths are long wires on the ``cfg_`` bus and on
``scan_en`` to the clock gates (1.1 ns of slew).

3 Placement start positions
===========================

The top's global placement starts every cell at the core's centre and stops
at an overflow of 0.35, because it diverges later (GPL-0305). The legalizer
then moved 384 of column 0's voter registers beside column 2. A trial in a
scratch copy started each cell at its unit's place along the spine and left
the rest unchanged: the placed top then routed globally with an overflow of
26,020 against 28,771 from the centre start, with setup +2.2 ps at placement.
That start is not yet in the flow.

4 Sign-off
==========

``signoff run signoff/kohuhu_rse.toml`` on the routed database, both modes::

   SIGNOFF FAIL kohuhu_rse (not signed off): 21 passed; failed: clocks, levels,
   record; open: routing, ir, drc, lvs, slack, electrical

The ``clocks`` check now passes, so its pending row of run 006 was removed
(the failure is that row). ``levels`` failed because the partition's sign-off
report predates the voter change in ``rtl/rse_voter.sv``, which the partition
shares through ``design.json``. ``record`` compares against the trial of run
006. Static IR drop fell from 11.9% to 4.07% on VDD and from 13.3% to 4.49% on
VSS, still above the top's 1.5%. The open items and their figures are in
``signoff/pending``.

5 Own checks on the routed database
===================================

The project's own checks ran later on this run's routed top and the
partition's routed netlist, with the scripts named below.

.. table:: Flat timing of run 008 (``tests/flat/run.sh ss ff``)

   =======================================  ===============  ===============
   Figure                                   SS (setup)       FF (hold)
   =======================================  ===============  ===============
   Cells, top and six instances             177,027          177,027
   Worst slack, whole design                -1,444.3 ps      -195.0 ps
   Worst slack, top registers               -634.0 ps        +4.8 ps
   Worst slack, top outputs                 +141.4 ps        -94.9 ps
   Worst boundary slack, instances 0 to 5   -1,444.3 ps      -195.0 ps
   Worst slack inside each instance         +3.2 ps          +11.0 ps
   Skew inside each instance                57.3 ps          38.6 ps
   Skew of the top's clk registers          100.4 ps         50.9 ps
   Skew across the hierarchy                348.7 ps         253.5 ps
   =======================================  ===============  ===============

The worst setup path runs from ``u_control.cfg_wdata[14]`` into
``u_partition_0``, 2.2 ns of it on one inverter's net, which the unfinished
route took around the centre column. Sign-off reads the same path through
the partition's timing view and reports -786 ps. Every net was annotated
from the extracted parasitics.

``tests/scan/run.sh kohuhu_rse`` flushed a pattern through the top's nine
chains (eight of 2,648 to 2,650 cells through the partitions, and the
register-port chain of 75) and reported ``SCAN PASS``.

The four-state reset run on the routed netlists, with the cell models of the
scan run (``make fourstate-netlist``), reported ``FOURSTATE PASS`` for the
top and for the partition. No control output was unknown after reset.

6 Not done
==========

The layout picture of this run showed only the fill and the partitions, as
fill covers every row. ``flow/image.py`` now leaves fill, decap and taps
out, and ``runs/img/top_route.png`` shows run 009.
