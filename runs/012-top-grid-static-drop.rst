=====================================================
012: the top's grid and the static drop of its check
=====================================================

1 Diagnosis
===========

Run 011's sign-off read a static drop of 4.35% on VDD (30.4 mV at a repeater
in channel A, x = 168.1 um) and 4.49% on VSS (31.4 mV at ``u_partition_2``)
against the top's 1.5%. Its record and ``signoff/pending`` gave 4.07% for
VDD, a figure carried over from run 008; the report of run 011 reads 4.35%.

The check's own files (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of
the run 011 sign-off) show two causes:

* Each partition's 43.7 mW (62 mA) enters the top's grid at one point on
  each of its M6 supply straps, the strap's midpoint: on every strap of
  partition 0 the only current into M6 is at x = 88.686 um, and the strap's
  other segments carry under 0.1 mA. The current then climbs the nearest M7
  strap and runs sideways on M8 to the M9 straps under the bumps. The
  worst partition points were those whose midpoint line lay farthest from
  an M7 strap of its net (partition 1, 3 um away; partition 0, 0.4 um).
* In channel A the rows run 5 um from the partition's edge to the first M3
  strap of VDD, and the thin M1 and M2 rails carry the row's current that
  far (the worst VDD cell, at the channel's west row end).

2 Trials on run 011's routed database
=====================================

The grid was rebuilt on run 011's routed database by a scratch script (the
supply wires removed, ``pdngen`` run with the changed settings, the signal
routing kept), and sign-off's ``ir`` check was run on each copy with its
own ``--out``. The rebuilt grid with run 011's own settings (012a) reads
4.07% on VDD where run 011 read 4.35%, since ``pdngen`` then works around the
routed wires; the trials are compared with 012a.

.. table:: Static drop of the trials, sign-off's ir check

   =====  ================================================  =================  =================
   Run    Grid                                              VDD                VSS
   =====  ================================================  =================  =================
   012a   run 011's settings, rebuilt                       4.07% partition 1  4.49% partition 2
   012c   M7 at 5.4 um                                      3.37% partition 1  3.65% spine cell
   012d   012c, M8 at 5.4 um (1.7 um wide)                  2.71% spine cell   3.19% spine cell
   012e   012d, partition halo 0.5 um                       2.63% partition 4  2.57% partition 2
   012l   012e, M9 at 5.4 um, 288 feed points a rail        2.64% partition 4  2.51% partition 2
   012n   M7 at 5.4 um, halo 0.5 um, row-end straps         3.38% partition 1  3.65% spine cell
   012o   012n, M8 at 5.4 um                                2.64% partition 4  2.56% partition 2
   012p   012o with the partition halo at 2 um              2.71% spine cell   3.19% spine cell
   =====  ================================================  =================  =================

Halving the M7 and M8 pitches took about 10 mV off each rail. M9 at half the
pitch, with its 288 feed points a rail under the same 16 um pads, changed
nothing (012l, rerun once its copy had the partition's power). The row-end
straps (012o against 012e) took the channel A cells from 16.7 to 4.6 mV on
VDD and 17.4 to 4.0 mV on VSS. With the partition halo at 2 um the grid
left the spine's outer rows hanging on their rails between M3 straps
(22.4 mV on VSS at ``_22263_``, 012p). M3 or M7 straps at a 2.7 um pitch
stop ``pdngen`` with PDN-0179 (unable to repair channels) and were not
pursued.

After 012o the worst points are the partitions' strap midpoints: 18.5 mV
on VDD at ``u_partition_4`` (its midpoint line 2.0 um from the nearest M7
VDD strap) and 17.9 mV on VSS at ``u_partition_2``, while the worst top
cells read 10.6 mV (VDD) and 15.4 mV (VSS). Putting M7 straps on the
partitions' midpoint lines would lower the check's figure without changing
how the partitions' cells are fed, and was not done.

3 The check's model of a partition
==================================

Inside a partition the current enters its M6 straps through its M5 straps
every 2.7 um along the whole strap, and the partition's own sign-off,
which feeds it over all of its M6 pins, reads 0.40% of drop for it (run
003c). The top's check instead draws that current at the straps'
midpoints, one line through each partition's centre, so that up to 62 mA
must spread sideways over M8 from a line instead of over the partition's
area. The check therefore cannot judge the top's grid as the partitions
load it, and the item is listed in ``signoff/pending`` as a ``tool:`` item.

The stand-in is ``make ir-spread``. ``flow/split_supply_pins.py`` writes a
copy of the partition's abstract whose VDD and VSS rectangles are cut into
pieces of at most 5.4 um (784 pieces instead of 28 straps), and
``flow/ir_spread.tcl`` reads the routed top's DEF with that abstract into a
database of its own. Sign-off's ``ir`` check then runs on that database
with its own ``--out``, with the same power, resistances and feed points,
and ``tests/ir/verdict.py`` fails the target unless both rails pass. It was
seen to fail on run 011's routed top, whose grid it reads at 2.78% on VDD
(19.4 mV at the channel A row end) and 3.24% on VSS. On 012o's grid it read
VDD within 1.5% and 1.82% on VSS (12.8 mV at ``wire1671``, one of two
repeaters of 48 and 47 uW side by side on a spine row, 2.4 um from the
nearest VSS strap).

4 Run 012
=========

Run 012 (commit ``0af76b1``) took the grid of 012o through the whole top
flow from the floorplan, with ``DROUTE_END_ITER=3 make final-top``, and was
signed off with ``--record`` in both modes. The RTL and the netlist are run
011's.

.. table:: Run 012 against run 011

   ==========================================  ===============  ===============
   Figure                                      Run 011          Run 012
   ==========================================  ===============  ===============
   Balance buffers, hold buffers (tree log)    838, 118         837, 1,145
   Cells after the tree                        23,063           23,074
   Setup / hold after the tree                 -20.0 / +6.7 ps  -8.5 / +4.6 ps
   Top registers / partition pins, mean        604 / 360 ps     604 / 359 ps
   Global-route demand                         702,543          700,994
   Global-route overflow                       47,290           47,736
   Router markers, iterations 0 to 3           27,304           26,152
   Static drop, sign-off (VDD / VSS)           4.35% / 4.49%    2.64% / 2.56%
   Static drop, ``make ir-spread``             2.78% / 3.24%    1.47% / 1.81%
   ==========================================  ===============  ===============

The doubled M7 straps and the stacks at five heights of the spine left the
global route where the spread between placements puts it (40,088 to 47,290
on one netlist, runs 009 to 011). The router's lines::

   [INFO DRT-0199]   Number of violations = 160529.
   [INFO DRT-0199]   Number of violations = 56293.
   [INFO DRT-0199]   Number of violations = 34936.
   [INFO DRT-0199]   Number of violations = 26152.

``signoff run signoff/kohuhu_rse.toml --record``, both modes::

   SIGNOFF FAIL kohuhu_rse (not signed off): 22 passed; failed: clocks;
   open: routing, ir, drc, lvs, slack, electrical

The static drop reads 2.64% on VDD (18.5 mV at ``u_partition_4``) and
2.56% on VSS (17.9 mV at ``u_partition_2``), as in trial 012o. ``make
ir-spread`` reads 1.47% on VDD (10.3 mV at ``_22258_``, spine, x = 72.9 um),
which is within the top's 1.5%, and 1.81% on VSS (12.7 mV at ``_22263_``,
x = 72.3 um, the spine's top row), which is not. The spine's cells there
are fed through single-row via stacks from M3 to M8 that carry about
0.25 mA each. Wider M3 straps (0.306 um) were tried on this database and
read worse on VDD (2.04%), and were dropped.

The ``clocks`` check failed on a new item: at SS the port registers'
arrivals spread by 55.5 ps against 47.6 ps (``u_input_buffer.ready_q`` at
680.7 ps against a mean of 736.2 ps; 74 of 518 port registers over), and
by 47.8 ps at TT. The arrivals are the extracted ones of the unfinished
routing, which run 011's own checks already read 100 to 200 ps later than
after the tree. The item is listed in ``signoff/pending``.

DRC showed three faults of the row-end straps (section 2), besides the
rules that the unfinished routing breaks: 24,326 V1 spacing markers in the
west channel, where the copies took the rails' via arrays along, and 368 V7
spacing and 16 M7 width markers at x = 174.9 and 498.4 um, where copies
landed on an M7 strap of their own net. The procedure now copies only the
shapes within the strap's width and keeps 0.2 um from every M7 strap and
0.09 um from every M3 strap (commit ``adaad90``), which run 013 takes.

Own checks on run 012: scan shift passes through every chain of both
levels, and the four-state runs pass on the RTL and both routed netlists.
Flat timing reads 146.9 ps of skew across the hierarchy at SS and 110.1 ps
at FF (202.8 and 137.3 ps in run 011), worst setup -2,275.8 ps at the
partition boundaries on detoured routes and worst hold -52.5 ps at FF.

5 Run 013
=========

Run 013 (commit ``adaad90``) is run 012 with the corrected row-end straps,
built from the floorplan in the same way and signed off with ``--record``.
The corrected procedure placed the copies of channel A and the east margin
at x = 174.150 and 499.950 um for VSS, clear of the M7 straps.

.. table:: Run 013 against run 012

   ==========================================  ================  ================
   Figure                                      Run 012           Run 013
   ==========================================  ================  ================
   Balance buffers, hold buffers (tree log)    837, 1,145        814, 1,155
   Cells after the tree                        23,074            23,059
   Setup / hold after the tree                 -8.5 / +4.6 ps    -7.6 / +7.7 ps
   Global-route demand / overflow              700,994 / 47,736  696,812 / 48,017
   Router markers, iterations 0 to 3           26,152            27,364
   Static drop, sign-off (VDD / VSS)           2.64% / 2.56%     2.64% / 2.56%
   Static drop, ``make ir-spread``             1.47% / 1.81%     1.51% / 1.79%
   Hierarchy skew, flat timing (SS / FF)       146.9 / 110.1     180.0 / 116.8
   ==========================================  ================  ================

The router's lines::

   [INFO DRT-0199]   Number of violations = 169030.
   [INFO DRT-0199]   Number of violations = 57456.
   [INFO DRT-0199]   Number of violations = 36925.
   [INFO DRT-0199]   Number of violations = 27364.

``signoff run signoff/kohuhu_rse.toml --record``, both modes::

   SIGNOFF OPEN kohuhu_rse (not signed off): 22 passed; open: routing, ir,
   drc, lvs, slack, clocks, electrical

The V1, V7 and M7 width markers of run 012 are gone from DRC (184 of 918
windows: V6.S.1-2-3 857, M4.S.2 440, M5.S.2 140, V4.S.1-2-3 124 and
smaller counts, around the centre column). The port skew of ``clocks``
reads 49.2 ps at SS against 47.6 ps (4 of 518 port registers) and passes at
TT. Setup misses by 1,235 ps at SS on ``cfg_wdata`` into ``u_partition_4``
and hold by 52 ps at FF on ``fp_first`` into ``u_partition_0``, both on
detoured routes; LVS finds 112 shorts. ``make ir-spread`` misses on both
rails, 1.51% on VDD (10.5 mV at ``_22261_``, x = 72.6 um) and 1.79% on VSS
(12.6 mV at ``_22263_``): the VDD figure that met 1.5% in run 012 moved
with the placement. Own checks: scan shift passes through every chain of
both levels, the four-state runs pass on the RTL and both routed netlists,
and flat timing reads worst setup -1,954.4 ps at the partition boundaries
and worst hold -56.0 ps at FF.

6 Not done
==========

The partition's grid was not changed, so its sign-off stands. The M3
straps of the spine stay at 5.4 um for each net, and the via stacks that
feed the spine's cells from M8 stay single-row: the hot spots of the
stand-in near x = 72 um sit on them, and more rows would block more M4
and M6 tracks of the spine. The scratch script that rebuilt the grid for
the trials of section 2 is not kept; ``flow/pdn_top.tcl`` holds the
settings that were taken.
