==================================================
021: the top's clock, column feed and clock layers
==================================================

All trials ran in scratch builds on run 018's placed top and the release
run's partition views, from the clock tree stage on, at six threads. Their
figures are the flow's and flat timing's (``flow/flat_timing.tcl``) on
extracted parasitics; none was signed off. The change went into commit
``b825182``, whose release run is run 022.

1 Cause
=======

Run 018 missed the insertion limit: the latest register of the hierarchy
arrived at 610.5 ps against 595 ps. Its clock paths at SS (flat timing,
``report_checks -format full_clock_expanded``) gave two causes.

* The partition trunk fed every column from a buffer at the spine's centre.
  Column 0 lies between the ``clk`` port and the centre, so its pins were
  reached through the centre and back, 64.7 ps after column 1 and 27 ps
  after column 2, which is farther from the port. The partitions of column 0
  held the latest registers.
* The top's register tree sets the pins' target, since the pins are aimed
  at the top registers' mean arrival less the partition's mean insertion.
  After routing its eight taps arrived 368.6 to 421.1 ps (trial A below):
  the four west taps at 368.6 to 380.8 ps and the four east ones at 411.6
  to 421.1 ps, although the tree is built with equal wire lengths. In run
  018 its two level-1 buffers already came out 31.9 ps apart, the other way
  round. The tree's long nets run partly on M2 to M5 in the spine's
  congestion: in run 018 the root's net, 265 um, ran 184 um on M2 to M5 and
  81 um on M6, and the routes of such nets decide which half is late.

2 Trials
========

Trial A: column 0's buffer is fed from the trunk root's net, on the way to
the centre, and each column is then padded with delay buffers ahead of its
buffer to the latest column's mean arrival. On placement estimates the
columns arrived at 169.2, 259.4 and 330.0 ps and were padded to 328.3,
339.6 and 327.1 ps (eight and four buffers).

Global-route trial on trial A's tree: the same database routed once with
the top's clock nets on M4 to M7 (the flow's setting) and once on M6 and
M7, and timed on global-route parasitics.

.. table:: Global route with the top's clock nets on two layer ranges

   ================================  ===============  ===============
   Figure (global-route estimate)    M4 to M7         M6 and M7
   ================================  ===============  ===============
   Spine taps                        363.1-426.4 ps   330.6-360.3 ps
   Partition ``clk`` pins            335.0-353.0 ps   298.1-336.5 ps
   Worst setup before repair         -97.6 ps         -74.7 ps
   Overflow                          0                0
   M7 use                            0.71%            1.43%
   ================================  ===============  ===============

Trial B: trial A with the top's clock nets on M6 and M7
(``flow/setup.tcl``), through routing, the ECO stage and the final stage.
Its ECO stage ran three times on the same route, with three settings of
the flow's input delays (B1 to B3 below).

.. table:: Trials A and B after routing (flat timing, extracted)

   ====================================  ============  ============  ==========
   Figure                                Trial A       Trial B3      Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins, SS            344.2-354.5   332.4-341.6   300 +- 10
   Top registers, SS                     515.4-598.0   506.6-554.4   500 to 590
   Latest register of the hierarchy, SS  598.0         576.9         595
   Skew across the hierarchy, SS         82.6          70.3          100
   Skew across the hierarchy, FF         98.3          70.4          100
   Setup, SS (whole design)              +7.3          +7.3          0
   Hold, FF (whole design)               +1.5          +10.0         0
   ====================================  ============  ============  ==========

Trial B meets the insertion limit with 18.1 ps to spare and the skew limit
at both corners with about 30 ps. The pins lie 9.2 ps apart at SS, within
the plan's 10 ps, but later than its 300 ps: they follow the top registers'
arrival, as in every run since the top's tree was built. At FF they lie
34.0 ps apart (181.6 to 215.6 ps), because the column padding is made of
cells and the trunk mostly of wire, which scale differently.

3 The top's inputs in flat timing
=================================

Trial B moved the partition registers against the top's. The top's port
delays count from a reference register near the mean arrival of every
register that the timer sees, which is the top's registers in the top's own
timing and the whole hierarchy in flat timing. On trial B3 the reference
arrives 20.8 ps later in flat timing than in the top's own at SS (553.5
against 532.7 ps, late) and 31.2 ps earlier at FF (314.8 against 346.0 ps,
early), so the top's inputs lose that much setup and hold in flat timing.

* B1, the flow on the sign-off values: flat hold -6.3 ps at FF, from
  ``in_valid`` to ``u_input_buffer.write_pointer``, which met hold by
  24.8 ps in the top's own timing (reference at 346.0 ps there, at 314.8 ps
  flat).
* B2, the flow's min input delay 40 ps below sign-off's: flat hold +10.0 ps,
  but the repair put a 30 ps buffer on ``in_valid`` ahead of its fanout, and
  flat setup from ``in_valid`` to ``u_input_buffer.count[1]`` fell to
  -15.8 ps.
* B3, the flow's max input delay 30 ps above and min input delay 35 ps below
  sign-off's on the clk inputs (``out_ready``: 410 against 380 ps): flat
  setup +7.3 ps (top registers +19.0 ps) and hold +10.0 ps. The flow's own
  figures after the ECO stage were +6.4 ps and +10.0 ps.

B3's setting is in the top's SDC, in the branch that only the flow reads.
Sign-off and flat timing time the ports on the specification's values.

4 Decision
==========

Commit ``b825182`` takes trial A's column feed, trial B's clock layers and
B3's input margins into the flow. It changes the top only; the partition
keeps its clock nets on M4 to M6 and its estimates on M5.

.. image:: img/top_clock_018.png

.. image:: img/top_clock_021.png

The top's routed clock nets in run 018 (first picture) and in trial B3
(second), drawn by ``flow/image.py --clock``: wires on M6 and M7 in orange,
on M2 to M5 in red, cells in pale blue, partitions in grey. Summed from the
DEFs' routes, the top's clock nets hold 11,304 um of wire on M2 to M5 and
1,009 um on M6 and M7 in run 018, and 8,128 um and 4,024 um in trial B3.
M2 and M3 hold about the same in both (5,733 and 5,961 um), which is the
access to the 5,937 load pins of the 1,373 clock nets, and the
layer range does not move it; the wire on M4 and M5 fell from 5,571 to
2,167 um and moved to M6 and M7.

.. image:: img/top_route_021.png

The routed top of trial B3 (``flow/image.py``).

5 Not run
=========

The trials were not signed off, and no trial built the partition again.
Hold repair ahead of the fanout (B2) was not changed in the repair itself;
the margins of B3 keep the repair away from it.
