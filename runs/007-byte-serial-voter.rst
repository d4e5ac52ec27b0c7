========================================
007: byte-serial voter in 12 um channels
========================================

1 Change
========

Run 006 found that the top's nets after the tree hold 603,000 um of horizontal wire
against 346,000 um of spine tracks in the specification's 12 um channels,
and that the voter holds three quarters of the top's cells. The voter now
compares the 24 captured base IDs one byte a stage over edges 15 to 17, with
each entry's ID in a slice register that shifts by a byte a stage, so that
the compare matrix and the recency subtracts see 8 bits of each ID instead
of 24 (*Kohuhu-RSE Specification*, sections 1.4 and 2). The latency grows
from 19 to 21 cycles, against the limit of 22, and the eight result credits
still sustain full rate at the three-cycle spacing of chunk ends.

The testbench's twelve runs pass unchanged, with 2.0 bytes per cycle and a
worst latency of 21 cycles, and sign-off's coverage and mutant checks pass
(``--only lock,design,bench,coverage,mutants``). The four-state run and the
register port self-test pass. A scratch comparison of the old and new voter
over 3,000,000 random chunks found no difference in results; it is not part
of the project.

2 Results
=========

The top was synthesized and placed with the committed 12 um floorplan, and
its placed database was routed globally with ideal clocks. The table below
compares it with run 004, whose figures are after the tree.

.. table:: Voter at 12 um

   ====================================  ==================  ==================
   Figure                                Run 004             Run 007
   ====================================  ==================  ==================
   Top cells, synthesized                25,571              18,887
   Voter cells, synthesized              19,242              13,411
   Top cells, placed                     31,134              20,610
   Placed setup / hold, ideal clocks     -7.0 / -11.1 ps     +2.4 / -9.6 ps
   Horizontal wire, half-perimeter       603,000 um (tree)   257,000 um (placed)
   Global-route overflow                 872,772 (tree)      49,038 (placed)
   M2 overflow                           293,950 (tree)      28,117 (placed)
   ====================================  ==================  ==================

The overflow falls by more than an order of magnitude but does not vanish.
It lies in the spine and over the partitions between x = 150 and 400 um,
around the voter::

   M2              309010        152358           49.31%             5 /  1 / 28117
   M4              490000        179960           36.73%             6 /  1 / 12295
   Total          2415876        740948           30.67%            18 / 16 / 49038

The clock-tree stage then stopped. The leaf nets arrived from 514 to 825 ps,
3,739 balance buffers set them to about 820 ps, and hold repair reached the
buffer limit after 6,183 buffers::

   [INFO RSZ-0032] Inserted 6183 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

3 Not done
==========

The top has no tree, global route or layout at 12 um. The horizontal wire
(257,000 um) is still above the 208,000 um that a 60% share of the spine's
tracks allows, and the top's tree spreads its leaves over 300 ps, which
hold repair cannot absorb. Both are open.
