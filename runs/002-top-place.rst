========================================
002: top placed with six partition copies
========================================

1 Run
=====

The top (``kohuhu_rse``) was synthesized with the partition as a black box
and placed against the partition's abstract (LEF, and Liberty at SS and FF
written from run 001's placed database, one corner per session). The die is
508.09 x 171.99 um with the six copies at x = 12, 177.36 and 342.72 um, the
south row in R0 and the north row at y = 91.92 um in MX, around a 12 um spine.
The top's own cells fill 42.3% of the row area in the spine and channels.

.. table:: Top figures by stage

   ===============================  ===========  ===========  ===========
   Stage                            Setup WNS    Setup TNS    Hold WNS
                                    SS (ps)      SS (ps)      FF (ps)
   ===============================  ===========  ===========  ===========
   Global placement, no repair      -2,094.9     -424,654.9   -27.2
   Placed, ``repair_timing``        -228.0       -2,740       -9.7
   ===============================  ===========  ===========  ===========

2 Diagnosis
===========

The placer diverged (GPL-0305) in every timing- or routability-driven setting
once the overflow fell below about 0.3, because the top's cells live in
narrow channels between blocks that obstruct M1 to M6. The run therefore
skips the initial placement, stops the global placement at an overflow of
0.35 and leaves the rest to the legalizer, which needed a reach of 400 um
along the rows and 200 um across them (DPL-0036 with the default). Cells that
the legalizer moves that far lose the placement's timing. A scratch session
with the same steps read -960 ps after legalization and ``repair_design``,
before ``repair_timing``.

The worst remaining path is a voter pair compare, from ``u_voter.id_high`` to
``u_voter.pair_match``, where one 24-bit equality ends in a chain of OR4, OR5
and AND5 cells of the smallest drive::

   u_voter.id_high[251]/QN (SDFHx3)          153.7
   _34040_/Y (OR4x1_ASAP7_75t_L)             528.1
   _34045_/Y (OR5x1_ASAP7_75t_L)             721.0
   _34052_/Y (OR5x1_ASAP7_75t_L)             876.4
   _34067_/Y (AND5x1_ASAP7_75t_L)           1095.1
   slack (VIOLATED)                         -228.0

The voter holds about 18,400 of the top's cells and sits over the centre
column, whose stretch of spine is too small for it, so its cells spread along
the spine and into the vertical channels. The compare of a 24-bit ID in one
cycle after a long wire does not fit there. The report also lists slew
violations up to 2.75 ns on the nets of the reset synchronizers, left after
the far legalization moved their loads.

3 Fixes for the next run
========================

* Split each voter compare over two cycles (equal halves registered, then
  combined), which the three spare cycles of the latency budget allow, and
  replicate the captured IDs so that each copy drives one region.
* Distribute the core reset through a pipelined tree with one register stage
  per region, so that no synchronous reset net spans the die in one cycle.
* Give the global placer region constraints for the voter, the input stage
  and the register port, so that the legalizer no longer moves cells by
  hundreds of micrometres.

4 Not checked
=============

No clock tree, routing or extracted parasitics exist at the top. The
partition's abstract comes from a placed database with ideal clocks, so
boundary timing rests on an estimate.
