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
clock budgets of *Kohuhu-RSE Specification*, section 3.2, hold from the same
pin. The figures of the release run of release 1.1 (run 024) at SS are listed
below.

=========================================  ==================  ==============  =====================
Point                                      Run 024             Target          From
=========================================  ==================  ==============  =====================
Top ``clk`` pin                            0 ps (reference)
Partition ``clk`` pins                     330.6 to 339.9 ps   335 +- 10 ps    ``make targets``
Added by the partition's tree              up to 251.1 ps      260 ps at most  ``make targets``
Partition registers                        538.1 to 576.9 ps                   flat timing
Top registers                              506.6 to 554.4 ps   500 to 590 ps   ``make targets``
Latest register of the hierarchy           576.9 ps            595 ps at most  flat timing
Skew across the hierarchy, SS              70.3 ps             100 ps at most  flat timing
Skew across the hierarchy, FF              70.4 ps             100 ps at most  flat timing
=========================================  ==================  ==============  =====================

The insertion, the skew across the hierarchy and the top registers' window
meet their limits, and the pins lie 9.4 ps apart, within the plan's 335 ps
(the top registers' arrival at the spine's far taps, about 570 ps, less the
partition's mean insertion). The partition's tree
figure is measured on the partition alone, with the BUFx4 drive of its
constraints at its ``clk`` pin.

``reg_clk`` enters on the east edge and is asynchronous to ``clk``. It stays at
the east end with the register port.

3.2 Top port budgets
--------------------

The input and output delays of the top's ports count from the mean clock
arrival at the top's registers of their clock, not from the clock pin. Each run
reports the arrival of ``clk`` as ``mean_register_latency_ps`` in
``build/kohuhu_rse/reports/clock_latency.txt``. The chip's clock to the chunker
and to the result consumer must arrive that much after the top's ``clk`` pin,
or their budgets move by the difference. The register port is timed in the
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
