========================================
004: top placement, clock tree and route
========================================

1 Run
=====

The top (``kohuhu_rse``) was taken through ``make final-top`` on the routed
partition's views of run 003d (LEF, and Liberty at SS and FF from the
extracted partition with propagated clocks, each written in a session of its
own from the SDC without a driving cell). The RTL carries the registered
local reset copies (one for each spine region), and the placement the fixes
below. The run was judged by ``signoff run signoff/kohuhu_rse.toml``
(section 4).

2 Placement
===========

Run 002e's worst paths started at the core reset synchronizer, which drove
every top flop and the ``in_ready`` and ``out_valid`` gates. With the local
copies the placer still put the synchronizer 400 um east of ``in_ready``::

   in_ready (output)                     492.00  530.42  -38.42 (VIOLATED)

Three more misses showed in the first placement with stitched chains: the
credit return register drawn 480 um west to its load (``out_ready`` -308 ps
after the tree), ``scan_out[2]`` to ``[7]`` leaving the east column's
partitions for the west edge (-167 ps), and ``test_mode``, held constant
by case analysis in the flow, crossing the die unbuffered (2.7 ns of slew).
The synchronizer and its bypass gates are now put 40% along the spine, the
credit return at the east end, each core chain starts and ends at a flop near
the west edge, and ``test_mode`` is released for electrical repair only.
Repair is also kept off the clock nets.

.. table:: Top placement, setup at SS and hold at FF, ideal clocks

   =================================  =========  =========  =========
   Placement                          WNS (ps)   TNS (ps)   Hold (ps)
   =================================  =========  =========  =========
   Run 002e                           -14.7      -23.9      -11.4
   Reset copies, chains stitched      -38.4      n/a        -17.1
   Anchors, chain ends, test_mode     -7.0       -7.0       -11.1
   =================================  =========  =========  =========

The shift simulation (``tests/scan/run.sh kohuhu_rse 5_2_place``) passes on
all nine chains (2,601 to 2,603 flops on ``clk``, 75 on ``reg_clk``). Its
first run failed on chains 0 to 7, all bits unknown: the net that the
stitcher had taken off ``scan_out[k]`` kept the port's name, and the
netlist writer then gave the port two drivers. The stitcher now renames it.

3 Clock tree
============

The tree builder's own tree, on the same placement with its gates cloned by
region, reached the top's registers from 576 to 780 ps at SS (estimated
parasitics), mean 679 ps, with the 860-register voter gates the worst. The
spine tree of ``flow/cts_top_tree.tcl`` (a binary tree of buffers to eight
taps, local trees below) put the leaf nets between 515 and 735 ps, since
the ungated registers miss the gate's delay and the gated ones do not meet
each other. ``flow/cts_top_balance.tcl`` then pads every early leaf net
with delay buffers. The table below gives the result after the tree and its
repair, at SS and FF with estimated parasitics.

.. table:: Top clock tree

   ========================================  ==============  =========  =========
   Tree                                      Leaf nets (ps)  WNS (ps)   Hold (ps)
   ========================================  ==============  =========  =========
   Tree builder, gates cloned                576 to 780      n/a        n/a
   Spine tree, 75th percentile, unplaced     578 to 734      -229.6     -163.0
   Spine tree, 98th percentile, unplaced     720 to 738      -614.3     -543.6
   Spine tree, 98th percentile, at driver    719 to 738      -373.3     -316.0
   ========================================  ==============  =========  =========

The balance reached 18 ps between leaf nets as estimated, but the
legalizer moved the 1,546 delay buffers apart in the crowded channels, and
a chain of seven then drove 30 fF of wire at each step::

     1   31.4   35.1  515.8 ^ clk_balance_9703732/Y (BUFx2_ASAP7_75t_L)
     1    1.8   73.2  589.0 ^ clk_balance_9713733/Y (BUFx2_ASAP7_75t_L)
     1   31.0   36.5  625.5 ^ clk_balance_9723734/Y (BUFx2_ASAP7_75t_L)
     1   16.8   86.5  712.1 ^ clk_balance_14744236/Y (BUFx2_ASAP7_75t_L)

so that single groups came 250 to 300 ps late, which sets both the worst
setup (voter ``recency_15`` and ``newer_16``) and the worst hold. The top's
registers arrive at 775 ps mean, the partition trunk was delayed to 524 ps,
and the partition registers at 524 + 248 ps line up with them. The plan's
arrivals (partition pins at 300 ps, top registers 500 to 590 ps, at most
595 ps from the pin) are missed: the tree alone, before any delay, is
already later than 590 ps.

The fix is for the closure pass: delay cells of their own in place of
chains of buffers, kept in place while the rest is legalized, a faster
spine trunk (wider wires on M6 and M7 and repeaters) and a top clock pin on
the spine, so that the top's tree starts below 500 ps.

4 Global route
==============

Global routing (``flow/route_global.tcl``) on the tree of the last row above
ran 50 extra iterations for overflow for over 15 minutes and was stopped.
With ten iterations and ``-allow_congestion`` it ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              310568        458371          147.59%            19 /  2 / 288627
   M3              524325        412145           78.60%             2 / 16 / 126429
   M4              490000        429761           87.71%            17 /  2 / 187550
   M5              467753        292771           62.59%             2 / 13 / 98432
   M6              320711        186917           58.28%            10 /  1 / 58717
   M7              304077         89955           29.58%             1 / 11 / 29453
   Total          2417434       1869920           77.35%            51 / 45 / 789208
   Design area 79208 um^2 91% utilization.

After the tree the top holds 36,145 cells (28,004 at run 002e), of which
1,546 are balance buffers and the rest clock, hold and repair buffers, in
channels 12 um wide. The picture (``img/top_cts.png``) shows the spine and
the two inner channels full from end to end. This is review finding 6 in
full: the spine cannot carry the top's wires at this cell count. Detailed
routing was not started, since no router finishes on an overflow of this
size, so the top has no routed database and no GDS from this run. The
choice is between a smaller top (mainly the voter, an RTL change) and wider
channels (a floorplan change), and the RTL is not frozen until it is made.

5 Sign-off and flat timing on the clock tree
============================================

``signoff run signoff/kohuhu_rse.toml -D stage=6_cts`` judged the top's
clock-tree database. Every check that needs routing or a GDS stopped with
an error (``extraction found no routed net``, ``there is no file
build/kohuhu_rse/8_final.gds``). Lock, design, placement, grid, size,
macros, bench, structure, crossings, coverage, gate-level simulation and
mutants passed (13 checks). Equivalence with the synthesized netlist and
with the RTL failed on eight partition ``scan_in`` pins, which the stitcher
feeds from top flops::

   fail macros: 8 of 894 macro inputs differ from the synthesised netlist: u_partition_5/scan_in[1], ...

Those pins are read only in shift mode, so ``[[inserted]]`` now holds them
at 0 with ``scan_en`` for the functional comparison, and both checks pass
(``--only equiv,rtl``); six fingerprint registers of ``rtl`` rest on 20,000
random cycles rather than a proof, as sign-off notes. The check ``levels``
failed in this run's checkout, which lacked the partition's own sign-off
folder.

The flat timing script (``tests/flat/run.sh``) timed the top's
``6_cts`` netlist with placement-estimated parasitics (written by the
script's own estimate step) against the routed partition's netlist and
SPEF, at SS and FF. The report's header reads ``stage 8_final ...
extracted`` because the paths were given by hand; only the partitions'
parasitics are extracted. The figures below are therefore a first look,
not the rebudget's reference, which needs the routed top.

.. table:: Flat timing, top at 6_cts

   ===========================================  ==============  ==============
   Figure                                       SS              FF
   ===========================================  ==============  ==============
   Worst setup / hold, whole design             -373.3 ps       -186.9 ps
   Boundary setup, worst instance               -257.0 ps (3)   n/a
   Boundary hold, worst instance                n/a             -93.9 ps (4)
   Inside each instance, setup / hold           +3.2 ps         +10.6 ps
   Partition clk pins                           470 to 562 ps   n/a
   Partition registers                          706 to 854 ps   n/a
   Skew within each partition                   57.5 ps         38.8 ps
   Skew of the top's registers                  461.1 ps        236.4 ps
   Skew across the hierarchy                    507.2 ps        274.8 ps
   ===========================================  ==============  ==============

``flow/report_targets.tcl`` on the same checkpoint gives the top's
registers from 751.6 to 1,212.7 ps (461.1 ps of skew), the partition pins
from 468.3 to 559.5 ps, the channels at 12.00 um and an SLVT share of 2.7%.
The partition pins spread by 91 ps because the trunk's column buffers sit
at different distances from its centre buffer, and the top's register skew
is the scattered balance chains of section 3.
