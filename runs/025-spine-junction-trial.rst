==================================================================
025: the 12 um spine, sixth attempt (traffic budget and junctions)
==================================================================

1 Change
========

Run 014 found that the 12 um spine overflows from the local wiring of the
cells packed where the spine meets channel C, on top of through traffic
that already fills cuts B and C to 379 and 386 of the 394 tracks that the
60% rule allows. This attempt set a budget first (*Kohuhu-RSE
Specification*, section 4.4): at most 40% of the 657 usable tracks in
through traffic at every cut, and a local-wiring budget per 20 um bin taken
from run 024. Three changes were made for it (commit ``b45a0c9``):

* The fingerprint is computed in each column from the beat (three
  ``rse_fingerprint`` instances), so that 45 wires run along the spine in
  place of the 93 ``fp_*`` bits.
* The ``cfg_`` command runs along the spine on 11 wires (nine data bits, a
  frame bit and the clear) in five beats, from a sender in the control
  logic to a receiver beside each column (``rse_config_column``), which also
  ORs its two partitions' ``cfg_rdata`` and ``cfg_busy``. Reads of 0x10 and
  above take 13 ``clk`` cycles instead of 8 (*Kohuhu-RSE Interface*,
  section 6.1).
* The voter is split into a column instance for each column
  (``rse_voter_column``), one instance for each pair of columns
  (``rse_voter_pair``) and the final stage (``rse_voter_final``). Synthesis
  keeps these instances and the fingerprint copies as hierarchy, and the
  placement fences the pair of columns 0 and 1 in channel B and the pair of
  columns 1 and 2 with the final stage in channel C.

The voter's ports and cycles are unchanged. ABC's ``dprove`` proved the
split voter equivalent to the released one at its ports from reset, for all
depths (19 s), and 40 million cycles of random co-simulation, 10 million of
them from random initial values, found no mismatch. A bounded engine alone
(``abc bmc3``) stalled at cycle 10 of 40 and is not counted. The register
link was run beside the released top for 8 million cycles of random
register accesses, clears and resets, with every command at every
partition, every read word and every result compared: no mismatch, with
each command 5 cycles later. Sign-off's ``design``, ``bench``, ``coverage``
and ``mutants`` passed on the change. Two mutants survived: the settle count
of ``rse_control`` (top 100 of specification section 7, under another
number) and, in ``rse_voter_column``, the borrow of partition 4 not cleared
at the first byte of a match, which changes the base ID after the chunk-ID
wrap and which no case of the locked testbench reaches. The same fault
survives the testbench on the released voter.

Synthesis gave 23,837 cells against 18,324, from the two extra fingerprint
copies (about 3,200 cells), the kept hierarchy (1,383 cells in the voter,
where synthesis no longer optimizes across instances) and the link (391).

2 Trials at global route
========================

The top was taken from synthesis to global route after the tree at 12, 14
and 16 um, four or six threads each, in copies of the flow. The partition
is release 1.1's (run 024). The first placement, with each junction fenced
across the spine and the pair of the outer columns fenced in the spine's
middle, drew the input stage toward the east column, because the issue
register now feeds all three fingerprint copies: in_valid missed by 472 ps
at placement. The input stage was then fenced at the west end, beside the
chunk port, which brought placement to -1.4 ps. With that, the fences
across the spine gave runs 025a and 025b below.

.. table:: Global route after the tree

   =====  =======================  =========  ======  ==========  =========  ========
   Run    Fences                   Spine, um  Cells   Setup/      Demand     Overflow
                                                      hold, ps
   =====  =======================  =========  ======  ==========  =========  ========
   024    none (release 1.1)       20         23,126  -7/+9       526,086    0
   014a   none (frozen RTL)        16         23,129  -686/-223   560,264    5,023
   025a   junctions and middle     16         31,448  -35/0       940,467    90,898
   025b   junctions and middle     14         31,751  -56/-36     1,170,513  232,935
   025c   channels B and C only    16         31,128  0/+5        671,130    4,556
   025d   channels B and C only    14         31,728  -8/+2       742,165    24,328
   025e   channels B and C only    12         31,282  -233/-141   1,042,316  229,227
   =====  =======================  =========  ======  ==========  =========  ========

Cells are counted after the tree, setup and hold on placement parasitics
after the tree, demand and overflow from the global router's final report.
The placer takes a fence's bounding box from every other cell, so the
fences across the spine, 28 um at each junction and 60 um in the middle,
took 116 um of the spine from the columns' own logic. It packed beside the
fences, the demand rose by 79% and the overflow with it (runs 025a and
025b). That is the congestion picture's reason for the one placement change
that the attempt allows: runs 025c to 025e fence only the channels, so that
the spine stays free and the pairs and the final stage sit in the channel
arms next to the spine.

The overflow of runs 025c to 025e by 20 um bin of x is listed below, from
the global router's congestion report, which gives each congested cell of
its grid once for all layers (4,034, 20,715 and 37,819 in all, against the
final report's 4,556, 24,328 and 229,227). Bins without overflow in any of
the three runs are left out. Junction B lies at x = 165 to 177 um and
junction C at x = 331 to 343 um. Run 024 has none.

.. table:: Overflow by bin of x, global route after the tree

   ==========  ======  ======  ======
   Bin, um     025c    025d    025e
   ==========  ======  ======  ======
   20 to 40    0       34      443   
   40 to 60    0       0       105   
   140 to 160  0       0       172   
   160 to 180  0       2       61    
   180 to 200  0       75      1,709 
   200 to 220  0       853     2,143 
   220 to 240  0       29      1,907 
   240 to 260  0       32      1,714 
   260 to 280  0       995     2,382 
   280 to 300  0       1,045   3,052 
   300 to 320  213     646     3,765 
   320 to 340  2,177   2,887   1,794 
   340 to 360  91      2,697   2,556 
   360 to 380  990     2,177   3,626 
   380 to 400  563     4,455   5,390 
   400 to 420  0       4,377   1,981 
   420 to 440  0       49      1,823 
   440 to 460  0       305     816   
   460 to 480  0       38      1,425 
   480 to 500  0       19      955   
   ==========  ======  ======  ======

``img/top_025c_gr.png`` shows run 025c after the tree with its overflow in
red, ``img/top_025e_gr.png`` run 025e and ``img/top_025a_gr.png`` run
025a. Run 025c's overflow lies on
both sides of junction C, in the spine at x = 300 to 400 um (2,177 in the
bin at x = 320 and 990 at x = 360), with none in the channels. Its layers
carry 1,501 on M2, 1,300 on M4 and 971 on M6.

3 Diagnosis
===========

Moving the compares and the final stage into channel C did not take their
wiring out of the spine. Every input of the pair of columns 1 and 2 (144
wires of entry bytes and hits) and of the final stage (162 wires of
partition winners) still enters the channel from the
spine at the junction, so the spine's cross-section beside junction C
carries that wiring in both directions, on top of the through traffic. The
budget of section 4.4 counts traffic that ends at a junction at neither
side, and the placement shows that it lands on both. The fingerprint
copies added about 3,200 cells, and the column logic still draws toward
the spine's middle, as in release 1.1, so the spine's busiest bins hold
more cells than before. At 16 um the overflow fell from 5,023 to 4,556
against the frozen RTL, at 14 um it is 24,328, and at 12 um it is 229,227
against the frozen RTL's 48,017 (run 013), spread over the centre and east
columns, where the routes detour over the partitions on M7.

A split that would keep the junction's inputs out of the spine needs
each column's entry bytes to reach the channel from the partitions'
ports directly, which the partitions' port edge does not allow: every
partition port faces the spine.

4 Decision
==========

No spine of 16 um or narrower ends the global route after the tree
without overflow, so the change is reverted (commit ``2e4287a``) and
release 1.1 stands at 20 um. This is the sixth attempt at the 12 um spine.
Its best figure at 16 um is run 025c's 4,556 overflow, and at 12 um run
025e's 229,227, worse than the frozen RTL's 38,054 to 48,017 (runs 008 to
013), which stay the best at 12 um. The die stays at 508.03 x 180.09 um (91,491 um2)
against the goal of 87,500 um2, and the ``top_channels`` row and
specification section 1.4 carry the attempt.

5 Review
========

The change was reviewed against the requirements and the specification by
a reviewer with no part in it, with concrete cases worked through the RTL
and placements of its own at 12, 14 and 16 um (*Kohuhu-RSE Design Review*,
findings 27 to 32). It found cut B at 270 wires against the budget's 247,
because the voter's chunk-ID queue read column 0's fingerprint copy through
a truncated port, the fingerprint copies drifting out of their columns, the
fences leaving column 1's logic 110% to 164% of its rows, the clock trunk's
centre buffers inside the middle fence, the surviving wrap mutant, and the
documents not yet updated. The register link, the clear, the resets and the
coefficient load against a write held under its traces. No fix was made
after the revert. The wrap case was added as a test of the released voter
(``tb/kohuhu_rse_wrap_tb.sv``).

6 Not done
==========

Detailed routing, flat timing, the clock's insertion and the drop were not
run on any trial. After the tree the top's registers arrived at 623 to
636 ps, against the 590 ps of the plan, because the tree carried 300 to 310
sinks on its taps against 226, so the clock would also have needed a new
plan. A fence for each fingerprint copy over its column was not tried,
since a fence's bounding box would take that stretch of the spine from the
column's voter logic. Scan chains stitched by column were not made, since
the budget did not need them.
