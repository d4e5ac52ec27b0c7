===================================================
009: start positions, delay cells and column fences
===================================================

1 Changes
=========

Run 008 left the top at 12 um with a global-route overflow of 38,054 after
the tree, almost all of it around the centre column (x = 175 to 325 um).
The global router spread the excess over partitions 1 and 4, where it has no
horizontal tracks, and the nets with the most such detours were the
``fp_value0``, ``fp_value1`` and ``cfg_wdata`` broadcasts. At placement,
about 600 nets crossed each vertical cut of the centre column's spine,
against the 379 and 386 that the plan counts at cuts B and C
(*Kohuhu-RSE Specification*, section 4.3). Column 0's recency logic (192
``recency_18`` and 192 ``recency_low``/``middle``/``high`` registers with
their subtracts and compares) sat in the channel beside column 2, at
x = 320 to 340 um, drawn toward stage 20 at the east end. The tree stage
added 4,128 hold buffers. In run 009a, 2,246 of its 4,183 hold buffers led
to the voter's column registers, most on direct register-to-register paths
(``id_low``, ``slice_id``, ``recency_18``), where the gated groups' clocks
differ by up to 60 ps.

Four changes were tried at global route, each judged by the overflow after
the tree:

* Start positions (009a, 009e). Each top cell starts in the spine at its
  unit's place, the voter's columns over their partitions, and a cell
  without a unit at the mean of its neighbours. In 009a the neighbour passes
  also overwrote the units' own starts, which 009e corrects.
* Column fences (009b, 009c). For global placement every cell was fenced
  into the column of its start, the die cut midway through the two inner
  channels, and each fence held its two partitions, which the placer does
  not see as blocked inside a fence that leaves them out. 009c also held the
  clock pins off the nets during global placement. The fences were removed
  before legalization.
* Delay cells for hold at the top (009d, 009e). The top's hold repair may
  use the kit's HB delay cells, which the platform bars together with its
  other ``*xp*`` cells, and keeps 10 ps of margin instead of the 20 ps that
  the partition's SRAM inputs need.
* A buffer at the ``clk`` port (all), which takes the 260 um wire to the
  register tree's root, so that the port's own net reaches only the two
  roots beside it.

Runs 009b, 009c and 009e ran in a scratch copy of the flow on run 008's
synthesized netlist, at four threads. Runs 009a and 009d ran in the
project's build on the current RTL, whose voter differs from run 008's only
in how its loops are written.

2 Results
=========

The trials are compared below with run 008, after the tree and at global
route.

.. table:: Trials at global route, 12 um channels

   =====  ================================  ============  ============  ==========  ===========
   Run    Change                            Hold buffers  Setup/hold    Demand      Overflow
   =====  ================================  ============  ============  ==========  ===========
   008    none                              4,128         +1.4/+17.6    683,775     38,054
   009a   start positions (pass fault)      4,183         -37.7/+7.6    717,854     49,642
   009b   column fences                     not kept      not kept      866,914     190,895
   009c   column fences, no clock nets      4,673         -181.7/-27.3  902,499     211,296
   009d   delay cells, 10 ps hold margin    1,297         -1.3/-0.1     663,082     35,551
   009e   009d with start positions         1,306         -2.3/+8.4     666,454     32,198
   =====  ================================  ============  ============  ==========  ===========

Setup and hold are in ps, after the tree with placement parasitics; demand
and overflow are the global router's totals over M2 to M7. The fences kept
every column's logic in its column, and so lengthened the nets between the
columns and stage 20 by more than they saved: the demand rose by 27%. They
were dropped. The start positions alone help little and are inside the
noise of one placement (009a against 008 came out worse, with the fault in
its neighbour passes). The delay cells cut the hold buffers by two thirds.
Run 009 combines the start positions, the delay cells and the port buffer.

The port buffer took the port's own delay from 81 to 8 ps, but the
repeaters that the flow then puts on the 260 um to the root need the same
time as before, and the root's output switches at 268 ps (269 ps in run
008). Below the taps, the balance stage ends with the leaf groups at 559 to
578 ps, and the registers then arrive at 612 ps mean, so the top's
registers still miss the 590 ps limit. The partition pins reach 358 ps
before their single delay buffer, which overshoots its 369 ps target by
12 ps.

3 Run 009, routed
=================

Run 009 (commit ``164cc0b``) took the configuration of 009e through the
whole flow on the current RTL, with three router passes
(``DROUTE_END_ITER=3 make final-top``). The table below compares it with
run 008.

.. table:: Run 009 against run 008

   ==========================================  ===============  ===============
   Figure                                      Run 008          Run 009
   ==========================================  ===============  ===============
   Top cells, synthesized                      18,138           18,330
   Placed setup / hold, ideal clocks           +0.7 / -9.9 ps   +0.8 / -10.1 ps
   Balance buffers, hold buffers               1,164, 4,128     662, 1,034
   Cells after the tree                        26,199           22,848
   Setup / hold after the tree                 +1.4 / +17.6 ps  -13.1 / +8.6 ps
   Top registers / partition pins, mean        618 / 391 ps     600 / 358 ps
   Global-route demand                         683,775          704,669
   Global-route overflow                       38,054           40,088
   Router markers after three passes           13,669           24,475
   Router time, three passes                   49 min           33 min
   ==========================================  ===============  ===============

The router's lines::

   [INFO DRT-0199]   Number of violations = 121708.
   [INFO DRT-0199]   Number of violations = 35982.
   [INFO DRT-0199]   Number of violations = 24475.
   [INFO DRT-0267] cpu time = 03:54:31, elapsed time = 00:33:29

The same configuration gave 32,198 in 009e on run 008's netlist and 40,088
here, and 009d without the start positions gave 35,551 on this netlist. The
start positions are therefore not shown to help: the spread between
placements of nearly the same netlist is as large as their effect. The
delay cells are a clear gain (1,034 hold buffers against 4,128), but the
overflow did not follow, because it comes from the nets that cross the
centre column, about 540 to 650 at each cut from x = 200 to 320 um at
placement, and not from the cells. The router ended with more markers than
in run 008, again around the centre column.

4 Own checks
============

The own checks ran on run 009's routed database. Flat timing
(``make flat-timing``) gives the following figures.

.. table:: Flat timing of run 009

   =======================================  ===============  ===============
   Figure                                   SS (setup)       FF (hold)
   =======================================  ===============  ===============
   Cells, top and six instances             173,676          173,676
   Worst slack, whole design                -1,836.7 ps      -57.7 ps
   Worst slack, top registers               -317.9 ps        -57.7 ps
   Worst slack, top outputs                 -42.4 ps         +56.5 ps
   Worst boundary slack, instances 0 to 5   -1,836.7 ps      -57.7 ps
   Worst slack inside each instance         +3.2 ps          +11.0 ps
   Skew inside each instance                57.4 ps          38.7 ps
   Skew of the top's clk registers          76.8 ps          41.1 ps
   Skew across the hierarchy                139.1 ps         111.5 ps
   =======================================  ===============  ===============

Skew across the hierarchy fell from 348.7 to 139.1 ps at SS, with the
partition pins and the top's registers closer together, and is still above
100 ps. The boundary setup misses come from the detoured routes into the
partitions. ``make targets`` reads the clock from the extracted database:
the top's registers arrive at 804 to 881 ps and the partition pins at 508
to 589 ps, some 200 ps later than the tree stage's estimate, on the
unfinished routing. The scan shift simulation passes through every chain
of both levels, and the four-state runs on the routed netlists pass at both
levels (``make fourstate-netlist``).

5 Sign-off
==========

``signoff run signoff/kohuhu_rse.toml --record`` on the routed database,
both modes::

   SIGNOFF FAIL kohuhu_rse (not signed off): 23 passed; failed: record;
   open: routing, ir, drc, lvs, slack, electrical

``levels`` passes again, after the partition was signed off once more on
the current files (SIGNOFF PASS, 27 checks, same figures). ``record`` wrote
run 009's figures to ``runs/signoff.csv`` and failed only on its pending
row, which is now removed. Setup misses by 1,139 ps at SS on ``cfg_wdata``
into ``u_partition_0`` and hold by 52 ps at FF on ``match_id`` into the
voter, against -786 and -193 ps in run 008. The static drop is 4.35% on
VDD and 4.49% on VSS. The open items and their figures are in
``signoff/pending``.

``runs/img/top_route.png`` shows run 009 (``make images``): cells in blue,
partitions in grey and the cells of the global-route grid that overflow in
red.

6 Not done
==========

No trial widened the spine's capacity or reduced the traffic across the
centre column, which the overflow calls for (*Kohuhu-RSE Specification*,
section 1.4). A trial with a global placement density of 0.30 on run 008's
netlist spread the cells further and raised the router's demand to 930,871,
with an overflow of 37,606, so it was not taken. Forty congestion
iterations of the global router on 009e's tree database, in place of ten,
ended at 38,629 against 32,198, with the demand up from 666,454 to 758,687,
so the top keeps ten. The east margin measures
12.01 um against 12 um at most (``make targets``), from the rounding of the
column origins, and is not yet corrected in the floorplan.
