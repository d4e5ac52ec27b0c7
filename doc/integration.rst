.. ===========================================================================
.. integration.rst: hand-off views and hook-up of the sketch engine
.. ===========================================================================

==============================
Kohuhu-RSE Integration Notes
==============================

Kohuhu-RSE is delivered as a hardened top level ``kohuhu_rse`` that contains six
placements of the hardened partition ``rse_partition``. The chip places the top
as one block of 508.03 x 180.09 um (91,491 um2), with the chunk input, the clock
and the test ports on its west edge and the result and register ports on its
east edge. Its function and ports are given in *Kohuhu-RSE Specification* and
*Kohuhu-RSE Interface*. Figures below are those of run 018, the release run, unless stated
otherwise, at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics.


1 Hand-off views
================

Every view, the target that builds it and the check that reads it are listed
in *Kohuhu-RSE Hand-off Views*. ``make handoff`` collects them for both speed
grades, in ``build/handoff/1050`` for the 1.05 GHz grade and
``build/handoff/1100`` for the 1.10 GHz grade, each with a manifest of
checksums. The two grades share the RTL, the floorplans and the pins, and
differ in their timing views, their netlists and layouts after repair, and
the partition's port budgets.

The partition's Liberty views are written in one session per corner, so that
each view carries the delays of its own corner. Each is written from the routed
database with its extracted parasitics and propagated clock, with the clock
source latency set to 0 and an SDC without a driving cell, so its arcs count
from the partition's ``clk`` pin and include the partition's clock tree. The
corners are listed below.

======  ========  ===========  ======================================
Corner  Supply    Temperature  Use
======  ========  ===========  ======================================
SS      0.63 V    100 C        Timing closure, setup and hold
TT      0.70 V    25 C         Power
FF      0.77 V    0 C          Hold
======  ========  ===========  ======================================

The partition's LEF has its outline of 153.36 x 79.92 um, its signal pins on
M5 along the north edge, M1 to M6 blocked over the core and its M6 straps as
supply pins.


2 Placement and pins
====================

2.1 Partition placements
------------------------

The six instances form two rows of three around a 20 um spine of top logic
(y = 79.92 to 99.92 um), at the positions of *Kohuhu-RSE Specification*,
section 4.2. The south row is placed in R0 and the north row mirrored about
the x axis (MX), so every port edge faces the spine. Each instance's
``instance_index`` is tied to a constant at the top, as listed below.

=================  ===================  ===========  ==================  ===================
Instance           Lower-left (um)      Orientation  ``instance_index``  Register addresses
=================  ===================  ===========  ==================  ===================
``u_partition_0``  (12, 0)              R0           0                   0x10 to 0x1F
``u_partition_1``  (177.36, 0)          R0           1                   0x20 to 0x2F
``u_partition_2``  (342.72, 0)          R0           2                   0x30 to 0x3F
``u_partition_3``  (12, 99.92)          MX           3                   0x40 to 0x4F
``u_partition_4``  (177.36, 99.92)      MX           4                   0x50 to 0x5F
``u_partition_5``  (342.72, 99.92)      MX           5                   0x60 to 0x6F
=================  ===================  ===========  ==================  ===================

``instance_index`` selects the register addresses and the reset coefficients, so
an instance strapped wrongly answers at another partition's addresses and hashes
with another partition's coefficients. Values 6 and 7 are never strapped. The
partition has no parameter override at the top, and its ``TRANSFORMS`` value
is read from the CONFIG register.

2.2 Top pins
------------

The top's 197 signal pins are on M4, 0.384 um apart, as placed by
``flow/floorplan_top.tcl``. The groups are listed below with the span of their
pin centres along the edge, taken from the routed DEF.

==========================  ===================================================  =====  ======  =====  =============
Group                       Ports                                                Pins   Edge    Layer  Span y (um)
==========================  ===================================================  =====  ======  =====  =============
Scan inputs                 ``scan_in``, ``scan_en``, ``test_mode``              11     west    M4     2.0 to 5.9
Core reset                  ``rst_n``                                            1      west    M4     6.3
Core clock                  ``clk``                                              1      west    M4     6.6
Chunk port                  ``in_valid``, ``in_ready``, ``in_last``,             45     west    M4     7.0 to 23.9
                            ``in_mask``, ``in_data``, ``in_id``
Scan outputs                ``scan_out``                                         9      west    M4     24.3 to 27.4
Register port               ``reg_clk``, ``reg_rst_n``, ``reg_req``,             77     east    M4     65.3 to 94.5
                            ``reg_ack``, ``reg_write``, ``reg_addr``,
                            ``reg_wdata``, ``reg_rdata``
Result port                 ``out_valid``, ``out_ready``, ``out_votes``,         53     east    M4     94.9 to 114.8
                            ``out_chunk_id``, ``out_base_id``
==========================  ===================================================  =====  ======  =====  =============

The west edge is at x = 0 and the east edge at x = 508.03 um. The top is fed
through its M9 straps (section 5).

2.3 Partition pins
------------------

The partition's 211 signal pins are on M5 along its north edge (y = 79.92 um in
the partition's own coordinates), 0.384 um apart, with ``clk`` at the centre of
the edge. In the top, the pins of the south row lie on the spine's south edge
and those of the north row on its north edge, and each pin's x is the column's
origin plus the value listed below, since MX keeps x.

=================  ======================================================  =====  =====  ==============
Group              Ports                                                   Pins   Layer  Span x (um)
=================  ======================================================  =====  =====  ==============
Register bus       ``cfg_valid``, ``cfg_write``, ``cfg_clear``,            43     M5     21.0 to 37.1
                   ``cfg_addr``, ``cfg_wdata``
Read-back          ``cfg_rdata``, ``cfg_busy``                             9      M5     37.5 to 40.6
Broadcast          ``fp_valid``, ``fp_first``, ``fp_last``, ``fp_mask``,   93     M5     41.0 to 76.3
                   ``fp_chunk_id``, ``fp_value0``, ``fp_value1``
Clock              ``clk``                                                 1      M5     76.7
Lookup result      ``match_valid``, ``match_hit``, ``match_id``            51     M5     77.1 to 96.3
Reset and test     ``rst_n``, ``instance_index``, ``scan_en``,             14     M5     96.6 to 101.6
                   ``test_mode``, ``scan_in``, ``scan_out``
=================  ======================================================  =====  =====  ==============

The supply pins are the partition's M6 straps, 14 for each net (section 5.1).


3 Clocks, port budgets and resets
=================================

3.1 Clock
---------

``clk`` enters on the west edge near the southwest corner. The chip drives the
top's ``clk`` pin only, and every clock figure below counts from that pin. The
clock plan of *Kohuhu-RSE Specification*, section 3.2, holds from the same
pin. The figures of the release runs of release 1.4 (run 033) and of
release 1.5 (run 039) at SS are listed below, from flat timing and ``make
targets`` on the routed and extracted design.

=========================================  ==================  ==================  ==================  ==================  ==============
Point                                      1.05 GHz, run 033   1.05 GHz, run 039   1.10 GHz, run 033   1.10 GHz, run 039   Plan
=========================================  ==================  ==================  ==================  ==================  ==============
Partition ``clk`` pins                     318.1 to 331.8 ps   319.1 to 331.6 ps   310.9 to 318.5 ps   312.8 to 331.6 ps   325 to 345 ps
Spread of the pins                         13.7 ps             12.5 ps             7.6 ps              18.8 ps             8 ps at most
Partition's tree, partition alone          253.7 ps            253.7 ps            253.9 ps            253.9 ps            255 ps at most
Partition registers                        524.7 to 571.6 ps   525.8 to 571.6 ps   514.4 to 557.4 ps   516.4 to 570.4 ps
Top registers                              501.7 to 556.0 ps   487.4 to 545.6 ps   500.8 to 572.3 ps   493.3 to 547.1 ps   490 to 575 ps
Latest register of the hierarchy           571.6 ps            571.6 ps            572.3 ps            570.4 ps            580 ps at most
Skew across the hierarchy, SS              69.9 ps             84.2 ps             71.5 ps             77.1 ps             85 ps at most
Skew across the hierarchy, FF              74.5 ps             63.1 ps             91.2 ps             64.8 ps             85 ps at most
=========================================  ==================  ==================  ==================  ==================  ==============

Release 1.4 changed two things in the tree (run 029). In the partition, a
clock gate more than 20 um from its leaf buffer moves to the nearest leaf at
most half as far, which took ``u_table.u_gate_upper`` from 46.9 um to 8.1 um,
and a padded group no longer passes the latest unpadded group. The
partition's latest register is now ``u_coefficients.g_staging[3].value_b``
at 253.7 ps on the partition alone at 1.05 GHz (``g_staging[2].value_b``,
253.9 ps, at 1.10 GHz). At the top, the last two BUFx2 of each column's
padding take the Vt pair that lands nearest to the latest column, which put
the three columns within 5.5 ps of each other on the tree stage's placement
parasitics.

Release 1.5 keeps the tree stages of release 1.4. At both grades every
limit and target of the clock is met; the plan is missed by the pins at
both, and at 1.05 GHz by the earliest top register. The latest register is
a partition register of ``u_partition_1`` and ``u_partition_4`` (571.6 ps
at 1.05 GHz, 570.4 ps at 1.10 GHz), and the earliest a top register (487.4
and 493.3 ps). The 1.05 GHz top's tree differs from run 038's from the tree
stage's detailed placement on, which mirrored one cell fewer from an
identical placement database (design review, finding 77); its skew at SS
is 84.2 ps, within the 85 ps target, where run 038 read 69.6 ps. The column
at x = 419 um arrives first at both grades (319.1 and 312.8 ps), 2 to 19
ps before the others. Its trunk is the
longest wire of the partition trunk, from the spine's centre 165 um east on
M6 and M7, whose delay the placement estimate overstates. The pins
therefore miss the plan's window and spread.

In release 1.4 the 1.10 GHz top's latest registers at FF, on the east half
of the spine, arrived 91.2 ps after the registers of ``u_partition_0`` and
``u_partition_3`` (run 033). Its cause was the spine's root net,
``clk_tree_root_net``, 254 um with two loads, which the global router ran
mostly on M2 to M4 though the flow gives the top's clock nets M6 and M7
(run 032). The skew at FF is 64.8 ps in run 039, whose global route gives
the top its own layer adjustments; the root net's layers were not traced
again.

Release 1.3's trace
~~~~~~~~~~~~~~~~~~~

The latest arrival of run 027 was traced in an OpenSTA session on the routed
netlists of both levels, with the top's SPEF and the partition's SPEF read
below each instance (``read_spef -path``), with the SDC and the SRAM derate of
``flow/flat_timing.tcl``, at SS with late arrivals. The session gives the flat
timing figures above. In every instance the latest register is the same flop,
``u_table.upper_id[7]``, 246.2 to 246.5 ps after the instance's ``clk`` pin
(taken at the input of its first clock buffer). The order between the
instances is therefore set at the top, where the middle column receives the
clock last: the pins of ``u_partition_1`` and ``u_partition_4`` at 346.0 and
345.9 ps, those of the other four instances at 334.0 to 336.0 ps. The ten
latest registers of the hierarchy are listed below, with their location in the
top's coordinates.

====  =======================  =================  ============  ================
Rank  Register                 Instance           Arrival (ps)  Location (um)
====  =======================  =================  ============  ================
1     ``u_table.upper_id[7]``  ``u_partition_1``  592.5         (255.31, 18.23)
2     ``u_table.upper_id[5]``  ``u_partition_1``  592.5         (255.36, 17.95)
3     ``u_table.upper_id[2]``  ``u_partition_1``  592.4         (253.53, 17.95)
4     ``u_table.upper_id[3]``  ``u_partition_1``  592.4         (252.99, 18.23)
5     ``u_table.upper_id[0]``  ``u_partition_1``  592.3         (251.42, 18.23)
6     ``u_table.upper_id[7]``  ``u_partition_4``  592.3         (255.31, 161.61)
7     ``u_table.upper_id[1]``  ``u_partition_1``  592.3         (251.37, 17.95)
8     ``u_table.upper_id[5]``  ``u_partition_4``  592.3         (255.36, 161.89)
9     ``u_table.upper_id[2]``  ``u_partition_4``  592.2         (253.53, 161.89)
10    ``u_table.upper_id[3]``  ``u_partition_4``  592.2         (252.99, 161.61)
====  =======================  =================  ============  ================

All ten are driven by the leaf buffer
``clkbuf_1_0__f_u_table.u_gate_upper.gated_clk`` (BUFx12_ASAP7_75t_L, 16
registers). It lies at (75.87, 20.39) um in the partition's coordinates, which
is (253.23, 20.39) um in ``u_partition_1`` and (253.23, 159.45) um in
``u_partition_4``, between the SRAM ways 1 and 2 on the partition's side away
from its pins. The clock path to the latest register is listed below, with the
arrival at each cell's output unless a pin is named.

===================================================  ================================  ================
Cell                                                 Location in the top (um)          Arrival (ps)
===================================================  ================================  ================
``clk`` pin                                          (0.04, 6.64)                      7.1
``clk_partition_delay_*`` (two BUFx2)                (2.29, 7.16 to 7.42)              53.7
``clk_trunk_root``                                   (2.70, 6.88)                      75.1
``wire2714``, ``wire2713``                           (58.48, 82.22), (176.15, 90.58)   187.8
``clk_trunk_centre``                                 (254.61, 89.78)                   232.1
``clk_column_254_delay_*`` (four BUFx2)              x = 254, y = 90.6 to 92.5         320.4
``clk_trunk_column_254``                             (254.61, 90.58)                   342.2
``u_partition_1`` ``clk`` pin                        (254.03, 79.88)                   346.0
``clkbuf_0_clk``                                     (253.34, 48.73)                   378.9
``clkbuf_2_0_0_clk``                                 (222.34, 52.78)                   425.7
``clkbuf_leaf_30_clk``                               (206.41, 23.89)                   487.2
``u_table.u_gate_upper.u_icg``, CLK and GCLK         (253.45, 21.73)                   496.6 and 532.1
``clkbuf_0_u_table.u_gate_upper.gated_clk``          (253.39, 21.20)                   561.5
``clkbuf_1_0__f_u_table.u_gate_upper.gated_clk``     (253.23, 20.39)                   590.5
``u_table.upper_id[7]``, CLK                         (255.31, 18.23)                   592.5
===================================================  ================================  ================

The partition's tree adds 246.4 ps on this path (259.9 ps on the partition
alone). The main tree takes 141.2 ps of it, from the pin to the output of the
leaf ``clkbuf_leaf_30_clk``, and the remaining 105.3 ps lie below that leaf,
in the clock gate and the two buffers of its gated tree. The gate stands among
its registers, but its clock comes from ``clkbuf_leaf_30_clk``, 47 um to the
west beyond SRAM way 1, whose three other loads are gates of
``u_table.u_gate_write`` and ``u_table.u_gate_lookup`` next to it (x = 25 to
28 um in the partition). The leaf ``clkbuf_leaf_29_clk`` of the same branch
lies 8 um from the gate, at (72.41, 26.32) um in the partition. In run 024 the
latest register was ``u_coefficients.active_a[29]`` of ``u_partition_1``
(576.9 ps, below the gate ``u_coefficients.u_gate_active``), and the
``u_table.upper_id`` registers of that instance arrived at 559.7 to 566.6 ps.

From run 024 to run 027 the latest register moved by 15.6 ps, 4.4 ps of it at
the ``clk`` pin of ``u_partition_1`` (341.6 to 346.0 ps) and the rest inside
the partition. The earliest register moved from 506.6 ps
(``u_voter.chunk_id_19[7]``) to 499.7 ps (``u_issue.issue_data[4]``, below the
gate clone ``u_issue.u_issue_gate.u_icg_region_0`` at the west end, x = 6 to
9 um), which accounts for the rest of the skew's growth from 70.3 to 92.7 ps.

The middle column is later because of its padding. ``flow/cts_top_latency.tcl``
pads the pins of each column to the latest column's mean arrival with BUFx2
cells ahead of the column's trunk buffer. The middle column (x = 254 um) takes
four of them at the spine's centre, and came out at 339.8 ps against 328.1 and
327.5 ps for the columns at x = 89 and 419 um (``kohuhu_rse/logs/6_cts.log``,
placement parasitics). Run 024 shows the same, 339.6 ps against 328.3 and
327.1 ps. Neither a change to the padding nor a nearer leaf for
``u_table.u_gate_upper.u_icg`` has been tried.

At 1.10 GHz (run 027, measured in the same way) the latest register is
``u_coefficients.g_staging[3].value_b[27]`` of ``u_partition_1`` at 575.2 ps,
with ``u_partition_4`` at 575.1 ps. The middle column again has the latest pins
(338.6 and 338.5 ps against 324.7 to 333.3 ps), and the partition adds 236.6 ps
(251.1 ps on the partition alone). The leaf is
``clkbuf_1_0__f_u_coefficients.g_staging[3].u_gate_b.u_icg_region_0_clk`` at
(43.85, 72.50) um in the partition, near its pin edge, below a gate clone that
is padded by one BUFx2 on ``clkbuf_leaf_11_clk``. The ``u_table.upper_id``
registers arrive at 570.5 ps at most in that grade. The earliest register is
``u_issue.issue_data[4]`` at 502.9 ps, and the skew is 72.3 ps.

``reg_clk`` enters on the east edge and is asynchronous to ``clk``. It stays at
the east end with the register port.

3.2 Top port budgets
--------------------

The input and output delays of the top's ports count from the mean clock
arrival at the top's registers of their clock, not from the clock pin. Each run
reports the arrival of ``clk`` as ``mean_register_latency_ps`` in
``build/kohuhu_rse/reports/clock_latency.txt``. The chip's clock to the chunker
and to the result consumer must arrive that much after the top's ``clk`` pin,
or their budgets move by the difference. In release 1.5 (run 039) it is
483.0 ps at 1.05 GHz and 485.8 ps at 1.10 GHz, against 496.8 ps and 499.7 ps
in release 1.4 (run 033), so a chip timed for release 1.4 moves the
chunker's and the result consumer's clocks 13.8 ps and 13.9 ps earlier, or
their budgets move by that difference. The register port is timed in the
same way from the mean arrival of ``reg_clk`` at its registers. The budgets of
*Kohuhu-RSE Specification*, section 6.2, and of the top's sign-off limits are
listed below, as minimum and maximum delay outside the top.

==============  ==========================================================  ===========  ========  ========
Group           Ports                                                       Clock        Min (ps)  Max (ps)
==============  ==========================================================  ===========  ========  ========
Chunk port      ``in_valid``, ``in_data``, ``in_mask``, ``in_last``,        ``clk``      0         430
                ``in_id`` (inputs), ``in_ready`` (output)
Result port     ``out_ready`` (input), ``out_valid``, ``out_chunk_id``,     ``clk``      0         380
                ``out_base_id``, ``out_votes`` (outputs)
Register port   ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,    ``reg_clk``  0         2,500
                ``reg_rst_n`` (inputs), ``reg_ack``, ``reg_rdata``
Core scan       ``scan_in[7:0]``, ``scan_en``, ``test_mode``,               ``clk``      0         430
                ``scan_out[7:0]``
Register scan   ``scan_in[8]``, ``scan_out[8]``                             ``reg_clk``  0         2,500
==============  ==========================================================  ===========  ========  ========

Every port is timed with a BUFx4_ASAP7_75t_R drive and a 10 fF load. ``rst_n``
has no input delay. Its paths are bounded to one core period from the pin
(952 ps, 10 ns in the ``shift`` mode) without a hold check, because it is
released through a synchronizer. ``reg_rst_n`` is timed like the register bus,
so that its release meets recovery at the register port's synchronizer.

``out_valid`` is not a registered output. It is the AND of two ``clk`` flops,
the valid flop at the head of the result queue and the last stage of the core
reset synchronizer, so that it falls as soon as ``rst_n`` is asserted
(*Kohuhu-RSE Interface*, section 3). ``flow/place_repair.tcl`` places the
synchronizer and its test-mode select 40% along the spine, where both
``in_ready`` at the west edge and ``out_valid`` at the east edge meet their
budgets, so the reset branch of ``out_valid`` crosses 277 um of the spine. The
cells of the port's path in the routed top of run 027 are listed below. The
1.10 GHz top has the same cells at the same places, with ``_22677_``,
``_22678_`` and ``_22830_`` in SLVT.

===================================================================  =========================  ================  ===============================================
Cell                                                                 Type                       Location (um)     Role
===================================================================  =========================  ================  ===============================================
``u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_``     DFFASRHQNx1_ASAP7_75t_L    (203.90, 90.05)   Last synchronizer stage, cleared by ``rst_n``
``_22677_``                                                          OA21x2_ASAP7_75t_L         (203.34, 91.12)   Test-mode select of ``core_reset_n``
``load_slew1603``                                                    BUFx6f_ASAP7_75t_L         (203.80, 91.12)   Repeater
``_22678_``                                                          INVx6_ASAP7_75t_R          (202.99, 90.31)   Drives ``core_reset_n``, 4 loads
``wire364``                                                          BUFx16f_ASAP7_75t_R        (229.77, 84.64)   Repeater
``wire363``                                                          BUFx16f_ASAP7_75t_SL       (363.26, 84.64)   Repeater
``u_result_queue.valid_q$_SDFF_PN0_``                                SDFHx1_ASAP7_75t_L         (473.99, 89.23)   Valid flop of the queue's head
``_22829_``                                                          INVx1_ASAP7_75t_L          (479.44, 91.67)   Inverts the valid flop's QN
``_22830_``                                                          AND2x2_ASAP7_75t_L         (481.03, 91.12)   The AND of the two
``output187``                                                        BUFx2_ASAP7_75t_L          (507.79, 94.91)   Output buffer
``out_valid`` pin                                                    M4, east edge              (507.99, 94.86)
===================================================================  =========================  ================  ===============================================

The arrivals at the ``out_valid`` pin, counted from the top's ``clk`` pin, are
listed below. They come from an OpenSTA session on the routed top of run 027
(``8_final.odb`` with its extracted ``8_final.spef``, the partition's Liberty
views and the sign-off branch of the SDC), whose slacks on this port equal
those of sign-off's top timing. Setup is taken at SS with late arrivals and
hold at FF with early arrivals. At SS the pin must be reached by 1,068.2 ps at
1.05 GHz and by 1,023.1 ps at 1.10 GHz, which is the 380 ps budget counted from
the mean register arrival, less the 30 ps of clock uncertainty.

========  =========  ================  ==============  ================  ==========
Grade     Check      Launching flop    At its CLK pin  At ``out_valid``  Slack
========  =========  ================  ==============  ================  ==========
1.05 GHz  Setup, SS  ``second_stage``  521.2 ps        1,050.9 ps        +17.4 ps
1.05 GHz  Setup, SS  ``valid_q``       523.5 ps        739.9 ps          +328.3 ps
1.05 GHz  Hold, FF   ``valid_q``       326.5 ps        421.3 ps          +81.3 ps
1.05 GHz  Hold, FF   ``second_stage``  325.4 ps        594.3 ps          +254.2 ps
1.10 GHz  Setup, SS  ``second_stage``  522.5 ps        1,002.3 ps        +20.8 ps
1.10 GHz  Setup, SS  ``valid_q``       518.1 ps        724.8 ps          +298.3 ps
1.10 GHz  Hold, FF   ``valid_q``       321.2 ps        413.2 ps          +75.5 ps
1.10 GHz  Hold, FF   ``second_stage``  325.7 ps        577.5 ps          +239.9 ps
========  =========  ================  ==============  ================  ==========

The synchronizer sets the port's setup and the valid flop its hold. From the
launching clock pin to the port, the synchronizer's path takes 529.7 ps at
1.05 GHz and 479.8 ps at 1.10 GHz (SS), and the valid flop's takes 94.8 and
92.0 ps (FF).

When ``rst_n`` is asserted, the synchronizer's asynchronous clear (RESETN)
raises its QN, and ``out_valid`` falls without a ``clk`` edge. The path runs
from the ``rst_n`` pin on the west edge, at (0.04, 6.25) um, through
``input127`` (BUFx4) and two BUFx16f repeaters at x = 63 and 150 um
(``wire1860`` and ``wire1859``, at 1.10 GHz ``wire1859`` and ``wire1858``) to
RESETN, and then along the path above. Sign-off's timing does not cover it,
because OpenSTA leaves the asynchronous set and clear arcs off by default and
sign-off's session does not enable them. With
the arcs enabled (``sta_preset_clear_arcs_enabled``) and an input delay of 0
on ``rst_n``, the same session gives the delays below, from the fall of
``rst_n`` to the fall of ``out_valid``, with the derates of 0.95 (early) and
1.05 (late).

========  ==========  ==========  ==========  ==========
Grade     SS, early   SS, late    FF, early   FF, late
========  ==========  ==========  ==========  ==========
1.05 GHz  735.7 ps    844.4 ps    483.9 ps    553.4 ps
1.10 GHz  667.6 ps    769.0 ps    448.2 ps    512.3 ps
========  ==========  ==========  ==========  ==========

The fall is not timed to ``clk``. The result consumer must therefore be reset
with ``rst_n`` too, or ignore ``out_valid`` from the assertion of ``rst_n``
on. ``in_ready`` falls through the same synchronizer, and its timing is not
given here.

3.3 Partition port budgets
--------------------------

The partition's budgets are set per port group in
``constraints/rse_partition.shared.sdc``, between the lines ``# BEGIN port
budgets`` and ``# END port budgets``. ``flow/rebudget.py`` writes that block, and
the matching entries of ``signoff/rse_partition.toml``, from the flat timing of
run 017. Each value counts from the mean clock arrival at the registers of the
instance concerned and holds for all six placements. The revised set and the
first set are listed below. The derivation is kept in *Partition Port Budgets*,
section "Revision record".

=================  ======  ==================================================  ========  ========  ==============
Group              Dir     Ports                                               Min (ps)  Max (ps)  First set
=================  ======  ==================================================  ========  ========  ==============
``fp_control``     in      ``fp_valid``, ``fp_first``                          15        435       10 / 340
``fp_last``        in      ``fp_last``                                         225       785       10 / 340
``fp_data``        in      ``fp_value0``, ``fp_value1``, ``fp_mask``,          15        605       10 / 340
                           ``fp_chunk_id``
``cfg_control``    in      ``cfg_valid``, ``cfg_write``, ``cfg_clear``         65        530       10 / 340
``cfg_data``       in      ``cfg_addr``, ``cfg_wdata``                         65        650       10 / 340
``reset``          in      ``rst_n``                                           40        360       10 / 340
``scan``           in      ``scan_in``, ``scan_en``, ``test_mode``             30        485       10 / 340
``other``          in      ``instance_index`` (tied at the top)                10        340       10 / 340
``cfg``            out     ``cfg_rdata``, ``cfg_busy``                         0         635       -40 / 260
``match``          out     ``match_*``                                         -65       645       -40 / 260
``scan``           out     ``scan_out``                                        -40       515       -40 / 260
=================  ======  ==================================================  ========  ========  ==============

The partitions of runs 016 and 017 were closed against the first set. The
release run closes the partition against the revised set and rebuilds the
top on its views (*Kohuhu-RSE Release 1.1*).

The 1.10 GHz grade has a set of its own, in
``constraints/rse_partition_1100.budgets.sdc`` and
``signoff/rse_partition_1100.toml``, which budgets ``match_valid`` apart from
``match_hit`` and ``match_id``. Its values and derivation are given in
*Kohuhu-RSE Specification*, section 8.3, and *Partition Port Budgets*,
section 7. A chip that uses the grade's views must meet that set at each
placement.

3.4 Partition input transition
------------------------------

Every input pin of the partition's Liberty views other than ``clk`` carries
``max_transition`` of 80 ps (146 pins, written by ``flow/abstract.tcl``). The
partition's timing was closed with a BUFx4 drive at its inputs, and an 80 ps
transition adds at most 17 ps into its first cell at SS, which the 20 ps setup
margin of the budgets covers. The top must deliver every partition input within
80 ps. The limit is stated in the views so that the top's repair buffers long
nets to it and sign-off's ``electrical`` check at the top judges it. The top of
run 016 was built on views without the limit. In run 017, the first top built
with it, one partition pin still missed it after routing (``fp_last`` of
``u_partition_4``, 264 ps). In the release run (run 018) every partition
input meets it.

3.5 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs. Each is
asserted asynchronously and released through a two-flop synchronizer in its
domain. The core reset reaches the partitions through two register stages in
the spine, and is a synchronous reset there. The minimum lengths of
*Kohuhu-RSE Interface*, section 8.2, are listed below. Each assumes the clocks
running throughout.

=============  ===================================================  ==========================================
Reset          Minimum length                                       Clocks that must run
=============  ===================================================  ==========================================
``rst_n``      16 ``clk`` cycles (15.2 ns in the ``func`` mode)     ``clk``, and ``reg_clk`` too when a
                                                                    register transfer may be in progress
``reg_rst_n``  4 ``reg_clk`` cycles and 16 ``clk`` cycles           ``clk`` and ``reg_clk``
=============  ===================================================  ==========================================

Each domain leaves reset two edges of its clock after the release. Counting the
first ``clk`` edge after the release of ``rst_n`` as edge 1, the partitions leave
reset at edge 5, their table sweeps end at edge 261 and ``in_ready`` rises after
edge 264. Inside each partition the reset reaches the datapath, the
coefficients and the table's lookup stages from registered copies of
``rst_n``, a cycle later than its pins, which the partition hides from its
ports (*Kohuhu-RSE Specification*, section 3.3). The timing budget of
``rst_n`` therefore ends at a few flops and selects next to the pin. No ``reg_ack`` rises before the third ``reg_clk`` edge after a
release. ``test_mode`` bypasses both synchronizers, so in the ``shift`` mode a
reset follows its pin directly and the chip's test controller drives the
resets during scan.

Outside a reset, ``reg_clk`` may stop while no register transfer is in progress,
and ``clk`` may stop while no chunk or result is in the engine. A register
request raised while ``clk`` is stopped is performed once ``clk`` runs again.

3.6 Fingerprint clock-gate enable
---------------------------------

The worst setup path of the 1.10 GHz top in run 027 (+6.5 ps at SS, sign-off)
runs from ``u_fingerprint.fp_last$_SDFF_PN0_`` to the enable of the
fingerprint's own clock gate ``u_fingerprint.u_control_gate.u_icg``, 713.4 ps
after the flop's clock pin, against 42.3 ps of clock-gate setup. The gate opens
in the cycle after ``fp_last`` so that the chunk ID returns to 0. It clocks 25
flops, ``u_fingerprint.fp_chunk_id[23:0]`` and ``u_fingerprint.fp_mask[1]``,
which lie at x = 33.0 to 49.2 um and y = 82.2 to 84.4 um in the spine's west
end. The gate sits among them at (41.07, 83.30) um, the flop of ``fp_last`` at
(50.73, 83.03) um, 10 um away, and the enable's OR gate ``_29103_`` at
(55.46, 83.03) um. Source and gate are close together. The path is long
because the OR gate takes ``fp_last`` from the far end of the broadcast net.
The cells of the path are listed below with the arrivals of sign-off's report
at SS (*027: release run of release 1.2*, section 3.4).

==============================================  =======================  ================  ============
Cell                                            Type                     Location (um)     Arrival (ps)
==============================================  =======================  ================  ============
``u_fingerprint.fp_last$_SDFF_PN0_``, CLK, QN   SDFHx3_ASAP7_75t_SL      (50.73, 83.03)    514.7, 598.6
``wire1759``                                    BUFx16f_ASAP7_75t_R      (90.88, 83.30)    659.5
``wire1758``                                    BUFx16f_ASAP7_75t_SL     (199.26, 83.03)   723.4
``wire1757``                                    BUFx16f_ASAP7_75t_SL     (307.69, 83.03)   804.0
``_15428_``                                     INVx4_ASAP7_75t_SL       (403.70, 82.75)   869.2
``wire1628``                                    BUFx6f_ASAP7_75t_L       (386.80, 83.03)   904.0
``wire1627``                                    BUFx16f_ASAP7_75t_R      (371.95, 82.22)   943.2
``wire1626``                                    BUFx4f_ASAP7_75t_L       (239.87, 82.22)   1,031.5
``load_slew1625``                               BUFx3_ASAP7_75t_SL       (219.08, 82.48)   1,067.0
``wire1624``                                    BUFx16f_ASAP7_75t_R      (202.01, 82.48)   1,105.6
``wire1623``                                    BUFx4f_ASAP7_75t_L       (70.31, 82.22)    1,185.8
``_29103_``                                     OR3x1_ASAP7_75t_L        (55.46, 83.03)    1,226.8
``u_fingerprint.u_control_gate.u_icg``, ENA     ICGx2_ASAP7_75t_SL       (41.07, 83.30)    1,228.1
==============================================  =======================  ================  ============

The flop's inverted output (QN) goes to two gates of the voter at x = 406 um
and to the inverter ``_15428_``, the only source of ``fp_last`` in the
netlist. The inverter's loads are the ``fp_last`` pins of the six partitions
(x = 88.7, 254.0 and 419.4 um in both rows), four gates of the voter's
chunk-ID queue at x = 407 um, three of them its clock-gate enables, beside the
queue at x = 411 to 417 um, and the OR gate ``_29103_``. Global placement (``5_1_global_place.odb``) put the inverter at
(403.62, 82.75) um among the voter's loads, and the OR gate and the clock gate
beside the flop. Placement repair (``5_2_place.odb``) then buffered both
halves, three buffers from the flop east to the inverter (354 um cell to cell)
and six from the inverter back west to the OR gate (351 um). These cells keep their places
through routing. CTS moved the clock gate by 11 um among its registers and
sized it to ICGx2, and did not split it, since all its registers lie within one
50 um region. In the 1.05 GHz top the flop, the inverter and the clock gate
sit at the same places and the OR gate at (54.70, 83.83) um, and sign-off meets
the path with +41.9 ps.

The path would be shortened by giving the OR gate a source of its own beside
the flop: a clone of ``_15428_`` placed there, or the flop's QN taken into an
enable gate of the opposite input polarity. That would remove the ten
repeaters and about 700 um of wire from the enable, and leave the broadcast
and the voter's loads as they are. In the RTL, the same result comes from a
second, kept ``fp_last`` register for the gate.

Release 1.4 makes the first of these in placement (``flow/place_repair.tcl``,
design review, finding 60). Before repair, every load of the inverter within
60 um of the ``fp_last`` register takes ``fp_last`` from a copy of the
inverter, ``fp_last_local_inverter``, placed beside the register. The OR
gate of the enable takes it, and so does the ``fp_last`` pin of
``u_partition_3``, because the distance is taken to each load cell's origin
and that partition's origin lies 55 um from the register (finding 61). The
other five partitions and the voter keep the original inverter. In run 031
the worst path into the gate's enable at 1.10 GHz starts at
``u_fingerprint.beat_valid`` and meets setup by +423.8 ps at SS (+469.6 ps at
1.05 GHz), measured in an OpenSTA session on the routed top with its SPEF,
and the top's worst setup path is a voter path (+16.7 ps in the flow's final
report).


4 Scan chains and test mode
===========================

The top has nine chains. Chains 0 to 7 run on ``clk``, pass through the top's
flops and then three of the 24 partition chains, in the order listed below, and
end at one more top flop. Chain 8 runs on ``reg_clk`` through the register
port's flops. All chains enter and leave on the west edge, so each core chain
starts and ends at a flop near that edge.

=====  ===========  ===================================================================
Chain  Clock        Path from ``scan_in[k]`` to ``scan_out[k]``
=====  ===========  ===================================================================
0      ``clk``      top flops, ``u_partition_0`` chains 0, 1, 2
1      ``clk``      top flops, ``u_partition_0`` chain 3, ``u_partition_1`` chains 0, 1
2      ``clk``      top flops, ``u_partition_1`` chains 2, 3, ``u_partition_2`` chain 0
3      ``clk``      top flops, ``u_partition_2`` chains 1, 2, 3
4      ``clk``      top flops, ``u_partition_3`` chains 0, 1, 2
5      ``clk``      top flops, ``u_partition_3`` chain 3, ``u_partition_4`` chains 0, 1
6      ``clk``      top flops, ``u_partition_4`` chains 2, 3, ``u_partition_5`` chain 0
7      ``clk``      top flops, ``u_partition_5`` chains 1, 2, 3
8      ``reg_clk``  register port flops only
=====  ===========  ===================================================================

Partition chain slot s (0 to 23) is chain s mod 4 of ``u_partition_(s/4)``, and
top chain k takes slots 3k to 3k+2. The chains are stitched by
``flow/scan_stitch.tcl`` on the placed database, by location. The partition's
four chains each serve a quarter of its core by x, and each core chain's top
flops lie over the column of the partition that the chain enters. The
stitcher writes the order of every chain to ``reports/scan_order.txt`` and the
lengths to ``reports/scan_chains.txt`` of each level, and ``tests/scan/run.sh``
(``make scan-shift``) shifts a pattern through every chain of a level's routed
netlist.

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Clock gates take ``scan_en`` as their test enable, so gated registers
shift. Every flop is on a chain except ten synchronizer flops at the top
(*Kohuhu-RSE Specification*, section 3.4). Both stages of the three reset
synchronizers are off the chains because ``test_mode`` bypasses them. The
first stages of the register port's two handshake synchronizers are exempt,
and their second stages are not chained although they could be (``signoff/pending``, row ``scan_synchronizers``). Test generation must
treat these ten flops as non-scan.


5 Power hook-up
===============

5.1 Grid and straps
-------------------

The partition's grid uses M1 to M6 and the top's grid M7 to M9 over the whole
die, with M3 straps in the channels and the spine. The straps that carry
current between the levels and to the chip are listed below.

=========  =====  ==========  ========  =============  ==============================================
Level      Layer  Direction   Width     Pitch per net  Use
=========  =====  ==========  ========  =============  ==============================================
Partition  M5     vertical    0.12 um   2.7 um         Straps over the core, tied to the M1 and M2 rails
Partition  M6     horizontal  0.288 um  5.4 um         Supply pins, 14 per net, x = 2.16 to 151.21 um
Top        M3     vertical    0.162 um  5.4 um         Channels and spine only, ties the rails to M8
Top        M7     vertical    0.544 um  5.4 um         Whole die, joins the partitions' M6 straps
Top        M8     horizontal  1.7 um    5.4 um         Whole die
Top        M9     vertical    3.2 um    10.8 um        Whole die, fed by the bumps
=========  =====  ==========  ========  =============  ==============================================

The chip feeds the top through its M9 straps. A partition's current
reaches the bumps through the M7 straps over it and sideways on M8, the only
horizontal supply layer above a partition.

5.2 Feed points
---------------

The top's IR figures assume a bump array of 50 um per rail, with VDD bumps at
x and y = 25 + 50n um and VSS bumps at 50 + 50n um, 30 of each over the die.
Each bump feeds the M9 straps of its net under its 16 um pad at three points
along each strap. The feed points are kept in ``signoff/kohuhu_rse.bumps.toml``
(162 on VDD, 153 on VSS), which ``make bumps`` writes with ``flow/bumps.tcl``
from the top's power grid. A chip whose bumps lie elsewhere must feed the M9
straps at least as densely, or the top's drop must be analysed again.

5.3 IR budget
-------------

The static IR limit is 2% per rail in total, shared between the two levels.
The split was revised once from the measured drops of run 016 (*Kohuhu-RSE
Specification*, section 5.2), and the sign-off limits of both levels hold the
revised split. The shares and the drops of the release run (run 024) are
listed below.

=========  ===============  ============  ============  ==================================
Level      Sign-off limit   Run 024, VDD  Run 024, VSS  From
=========  ===============  ============  ============  ==================================
Partition  0.4%             0.363%        0.319%        sign-off of the partition
Top        1.6%             1.117%        1.190%        ``make ir-spread`` (stand-in)
Total      2.0%             1.480%        1.509%
=========  ===============  ============  ============  ==================================

The top's figure comes from the stand-in, which runs sign-off's ``ir`` check
on a copy of the top whose partition supply pins are cut into 5.4 um pieces, so
that each partition's current is spread along its straps. Sign-off's own
``ir`` check at the top draws each partition's 43.7 mW at the midpoints of its
M6 straps, one line through its centre, and reads 2.76% on VDD and 2.55% on
VSS (run 024, and again with sign-off 1.6d on the same database). Its pending
row gives the cause with a reason that starts with ``tool:``. The block draws
269.0 mW at TT in all (sign-off of the top, run 024). Each SRAM is assumed to
draw 4 mW.


6 Table SRAM
============

Each partition holds four ``fakeram_256x64`` macros. The kit gives the macro
only a typical Liberty view, so every timing run derates the macro by 10%
(late 1.10, early 0.90) in place of the 5% derate of the other cells. The
derate is set in ``constraints/rse_partition.shared.sdc`` for the flow and
sign-off of the partition, and again in ``flow/flat_timing.tcl`` for the flat
run, whose top SDC has no such cell. Figures that rest on paths through the
SRAM are estimates.

A simulation of the chip must use the project's model
``model/fakeram_256x64.v``, which overwrites the addressed word and holds its
output. The kit's behavioural model ORs the write data into the stored word and
drives X while ``ce_in`` is low, so it gives wrong lookups. Both sign-off
configurations name the project's model as the macro's model.

The kit has an abstract of the macro and no layout, so its cell is empty in
the GDS of both levels (``flow/gds.py``).


7 Known rules
=============

The rules below hold at the chip level and are not checked by the engine.

* Chunk IDs wrap at 2^24. An entry that has stayed in its set for 2^24 chunks or
  more ranks wrongly on a tie, and the controller validates every base by
  content (*Kohuhu-RSE Interface*, section 4.8).
* The chunker issues chunk IDs in increasing order modulo 2^24. The tie rule
  depends on it.
* After a core reset the engine is not ready until each partition has swept its
  table, and ``in_ready`` shows when it is. A table clear is issued through the
  CONTROL register and its end is read from STATUS.
* Coefficient writes take effect for chunks whose first beat enters the
  partitions after the write. Every chunk is hashed with one coefficient set.

The top has one register more than release 1.2, MIN_VOTES at word address 0x05,
in the top's command logic on ``clk``. It is part of the RTL from release 1.4,
and release 1.3 added it to the routed top as an ECO. Bits 2:0 hold the minimum
count, and its reset value is 0. A result whose count is below it leaves as a
result with no hit, with ``out_base_id`` and ``out_votes`` at 0 and
``out_chunk_id`` unchanged. With 0 or 1 every result is as in release 1.2, and
the lookup, the table update, the latency and the throughput do not change at
any value. The core reset clears the register and ``reg_rst_n`` alone keeps it,
so the controller must write it again after every ``rst_n``. A write applies to
every chunk whose last beat is accepted after ``reg_ack`` rises, with no core
reset in between. It does not apply to a result presented before ``reg_req``
rose, or to a chunk whose last beat was accepted at least 17 ``clk`` cycles
before ``reg_req`` rose and that met no contention. Results in between may see
either value. The exact timing, the behaviour at each reset and the cases that
meet are given in *Kohuhu-RSE Interface*, sections 6.2 and 9.


8 Open items
============

The open items of release 1.1 are listed below, one for each row of its
``signoff/pending``, with their figure (run 024) and their impact on
integration. ``README.md`` holds the current list.

+-------------------------------------+-----------------------------------------------+-----------------------------------------------+
| Row                                 | Figure and cause                              | Impact on integration                         |
+=====================================+===============================================+===============================================+
| ``kohuhu_rse:ir``                   | Sign-off's check reads 2.76% and 2.55%,       | The top's drop rests on the stand-in and on   |
|                                     | because it draws each partition's current at  | the feed points of section 5.2. The chip must |
|                                     | its strap midpoints (``tool:``). The stand-in | feed the M9 straps at least as densely.       |
|                                     | reads 1.117% and 1.190%, within the top's     |                                               |
|                                     | 1.6%.                                         |                                               |
+-------------------------------------+-----------------------------------------------+-----------------------------------------------+
| ``kohuhu_rse:goals:die_area_um2``   | The die is 508.03 x 180.09 um (91,491 um2)    | The chip must reserve 508.03 x 180.09 um.     |
|                                     | against the goal of 87,500 um2, because the   |                                               |
|                                     | spine is 20 um wide.                          |                                               |
+-------------------------------------+-----------------------------------------------+-----------------------------------------------+
| ``top_channels``                    | The spine is 20 um wide against 12 um. At 12  | Sets the die height of 180.09 um.             |
|                                     | um global route overflows, from the local     |                                               |
|                                     | wiring of the cells packed where the spine    |                                               |
|                                     | meets channel C. Six attempts (runs 004 to    |                                               |
|                                     | 014 and 025) did not change that.             |                                               |
+-------------------------------------+-----------------------------------------------+-----------------------------------------------+
| ``scan_synchronizers``              | The second stages of the register port's two  | Two flops without scan access, which test     |
|                                     | handshake synchronizers are not on the scan   | generation must treat as non-scan.            |
|                                     | chains.                                       |                                               |
+-------------------------------------+-----------------------------------------------+-----------------------------------------------+
| ``eco_stage``                       | The partition's ECO stage is outside its      | None on the views.                            |
|                                     | default chain. The partition meets every      |                                               |
|                                     | check without it; the top's chain runs its    |                                               |
|                                     | own.                                          |                                               |
+-------------------------------------+-----------------------------------------------+-----------------------------------------------+

The figures of the release run are given in *Kohuhu-RSE Release 1.1* and the
README.
