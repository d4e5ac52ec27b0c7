==================================================
014: voter order bits, and the spine's width
==================================================

1 Voter order bits
==================

Run 010 put the overflow of the 12 um spine on the recency logic of the 24
voter entries, which is 24 bits wide from stage 17 to stage 19 and is
placed as one group over the centre column. The voter was therefore changed
in its stages 15 to 19 (commit ``8d77352``):

* The pairwise newer bits of each partition's four ways are formed a byte a
  stage, from the low byte up, as the recency bytes leave the subtracters.
  One state bit is kept for each pair, in place of the 576 recency flops of
  stages 15 to 17 and their 576 copies at stage 18.
* Each entry's ID slice rotates by a byte a step, so the whole ID is back in
  place at edge 17, where it is copied for the selection at edge 19.
* Stage 19 selects the winner's ID and forms its recency from a copy of the
  chunk ID that each column assembles from the broadcast bytes. Stage 20 and
  the result are unchanged, and so is every wire that leaves a column
  (specification, section 4.3).

The change was reviewed against the frozen voter before its trial
(*Kohuhu-RSE Design Review*, findings 18 to 21). A bounded equivalence
proof of 36 cycles and 20 million cycles of random co-simulation found no
mismatch at the voter's ports, and stage 19 was estimated at +295.5 ps of
slack at SS against +482.0 ps before. The change passed sign-off's
``lock``, ``design`` and ``bench`` checks. The
74 directed ties of the contest case (commit ``127b29c``) were written for
it and pass on both voters. On the new voter they catch a slice rotated the
wrong way and a borrow not cleared at the first byte, which the earlier cases
missed (tests/cases/README.rst, section 5). Coverage and mutants were not run
on it.

Synthesis gave 19,643 cells against 18,330 for the frozen voter, with 396
flops fewer. The serial compares, the wider slice multiplexers and the six
24-bit subtracters outweighed the flops taken out.

2 Trials at global route
========================

The top was taken from its floorplan to global route after the tree, at
four threads in copies of the flow, with the flow's ``TOP_SPINE`` and
``FLOW_THREADS`` settings (commit ``927d2ae``). The channels between the columns and
the west and east margins stay at 12 um, and only the spine is widened. Run
013 (8 threads) is the 12 um reference of the frozen voter.

.. table:: Global route after the tree

   =====  ======  =========  ======  ============  =======  ========  ==========
   Run    Voter   Spine, um  Cells   Setup/hold    Demand   Overflow  Die, um
   =====  ======  =========  ======  ============  =======  ========  ==========
   013    frozen  12         23,059  -1,366/-44    696,812  48,017    508 x 172
   014a   frozen  16         23,129  -686/-223     560,264  5,023     508 x 176
   014b   frozen  18         22,390  -164/-16      536,220  1,061     508 x 178
   014c   frozen  19         22,329  -19/-12       529,883  279       508 x 179
   014d   frozen  20         22,228  -81/-15       522,346  0         508 x 180
   014e   frozen  28         22,553  -43/+7        481,956  0         508 x 188
   014f   frozen  36         22,018  -49/+2        470,024  0         508 x 196
   014g   order   12         24,731  -1,320/-116   738,288  51,207    508 x 172
   014h   order   12, 0.35   26,327  -1,174/-35    884,223  46,837    508 x 172
   014i   order   16         24,164  -664/-83      616,477  28,739    508 x 176
   014j   order   18         23,477  -542/-45      576,735  10,332    508 x 178
   014k   order   20         23,697  -117/-40      554,806  1,470     508 x 180
   =====  ======  =========  ======  ============  =======  ========  ==========

Cells are counted after global route, setup and hold in ps on global-route
parasitics. The new voter raised the overflow at every width. Run 014h is
the one placement change that the congestion picture of run 014g supports:
the overflow lies over the centre column's stretch of the spine while the
channels beside it hold almost no cells, so the top's placement density was
lowered from 0.45 to 0.35 to spread the cells into the channels. The demand
rose by 20% and the overflow stayed. ``img/top_014_v12_gr.png`` shows run
014g with its overflow in red, and ``img/top_014_s20_gr.png`` run 014d.

3 Diagnosis
===========

Cut x = 336, which run 010 took as the measure of the spine's load, carries
1,472 nets in run 013's placement and 1,313 in run 014g's. Of the 1,313,
910 reach less than 20 um to each side, and only 259 have all their pins in
the spine. Most of the count is therefore local wiring of the cells packed
where the spine meets channel C, and not traffic along the spine. The
congestion report agrees: M2 and M4, which carry pin access and short
connections, hold 42,667 of run 014g's 51,207 overflow, and M6 only 2,700.
The voter change removed flops but not this local wiring, and its extra logic
added to it.

The spine's cell density at placement is 30% to 57% in 20 um bins, so the
cells fit. What does not fit is their wiring at 12 um with every horizontal
top-level wire in the same strip. At 20 um the same netlist routes globally
without overflow.

4 Decision
==========

The new voter misses zero overflow at 12 um and after one placement change,
so the 12 um spine stays a listed miss, and the voter change is reverted
(commit ``245688a``). Its best figure is run 008's 13,669 router markers,
and global overflow of 38,054 to 48,017 after the tree (runs 008 to 013).
Closure goes on at 20 um with the frozen voter, the narrowest width whose
global route ends without overflow. The top's die then measures
508.03 x 180.09 um (91,491 um2), against the goal of 87,500 um2, which
stays failed and listed.

5 Not done
==========

Coverage, mutants and the four-state runs were not run on the new voter.
Widths of 19.5 um and below 16 um were not tried. No trial placed the
cross-column compares in the channels between the columns, since the gates
of those compares lose their names in synthesis and only their registers
could be given a place.
