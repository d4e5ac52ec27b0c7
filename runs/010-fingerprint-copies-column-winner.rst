====================================================
010: fingerprint copies and a column winner, dropped
====================================================

1 Changes
=========

Run 009 left about 600 nets across each cut of the centre column's stretch
of the spine at placement, against the 379 and 386 that the plan counts at
cuts B and C. Two RTL changes were tried to take wires out of that stretch:

* Fingerprint copies. Each partition column holds its own window,
  fingerprint and fingerprint register, fed by the beat, so that the 93
  ``fp_*`` wires of the outer columns no longer run from the spine centre
  to columns 0 and 2. The beat (45 wires) runs along the spine instead. The
  copies' beat registers carry ``keep``, and the synthesized top held three
  copies of each of its 525 flops.
* Column winner. Stage 19 picks the best entry of each column instead of
  each partition, and stage 20 picks the best of three column winners
  instead of six partition winners. Each outer column then sends 27 wires
  to stage 20 instead of 54. Equal keys still mean equal base IDs, so the
  result does not depend on which of two equal entries wins.

Both changes passed sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks on the top, the twelve bench runs of
``tests/bench/selftest.sh`` (33 of 33) and the four-state runs on the RTL.
One new mutant survived (the column 2 copy's reset of ``beat_valid`` held
inactive), which the record does not pursue, because the change was
dropped.

Each change was taken alone and together from synthesis to global route,
in copies of the flow at four threads. Run 009's RTL, rerun the same way,
gave exactly its figures at eight threads (demand 704,669, overflow
40,088), so the differences below come from the changes and not from the
thread count.

2 Results
=========

The table below gives the figures after the tree and at global route.

.. table:: Trials at global route, 12 um channels

   ====  =================================  ======  ===========  ============  =======  ========
   Run   Change                             Cells   Setup/hold   Hold buffers  Demand   Overflow
   ====  =================================  ======  ===========  ============  =======  ========
   009   none (rerun at four threads)       18,330  -13.1/+8.6   1,034         704,669  40,088
   010a  column winner                      17,980  -36.4/+8.1   11            662,026  40,335
   010b  fingerprint copies                 21,318  +0.5/+3.9    1,431         805,060  45,261
   010   both                               20,866  -30.2/+7.0   4             760,913  48,806
   010c  both, placement density 0.65       20,866  -39.1/-42.0  1,289         711,977  60,057
   010d  both, no start positions           20,866  -7.8/+6.0    1,404         768,371  47,130
   010e  both, density 0.65, overflow 0.15  20,866  -12.4/-8.5   1,736         619,167  49,946
   ====  =================================  ======  ===========  ============  =======  ========

Cells are the synthesized netlist's, the six partition instances included.
Setup and hold are in ps, after the tree with placement parasitics. The
fingerprint copies raised the demand by 14% and the overflow by 5,173. They
add about 2,500 cells to a spine that is already full over the centre
column, and in run 010 the placer put the copies of columns 0 and 1 in the
west margin and that of column 2 in the east margin, away from the
partition ports that they serve. The column winner lowered the demand by 6%
and the cells by 350, but left the overflow where it was. The hold buffers
vary between placements of the same RTL (4 and 1,289 to 1,736 with both
changes), so their fall in 010 and 010a is not credited to the change.
Neither change met its purpose, and both were dropped. Run 009's RTL
stands.

``img/top_010_gr.png`` shows run 010b after global route, with the
overflow in red over partitions 1 and 4.

3 Diagnosis
===========

Cell positions by register name were read from run 009's routed database
and from the placed database of run 010. In both, the recency logic of all
24 entries sits in one group at the junction of the spine and channel C,
whatever the column of its entry:

.. table:: Register positions in run 009 (x in um)

   =======================================  =====  ===  ======  ===
   Registers                                Count  Min  Median  Max
   =======================================  =====  ===  ======  ===
   ``slice_id``                             384    83   221     469
   ``cross_match``                          192    132  169     221
   ``recency_low``, ``middle``, ``high``    576    250  332     367
   ``recency_18``                           576    243  336     373
   ``best_recency``                         144    338  399     431
   ``winner_recency``, ``chunk_id_20``      48     494  498     502
   =======================================  =====  ===  ======  ===

Each entry's recency is 24 bits wide from stage 17 to stage 19, while the
slice byte that feeds it is 8 bits, so the placer draws the recency logic
toward stage 20 and the result queue at the east end and cuts at the slice
bytes instead. Those 192 slice-byte wires and the group's own nets then
cross the centre column. Cut x = 336 carries 1,488 nets at placement in run
009 and 1,427 in run 010. The change that follows from this is in the
recency path itself: compares of the recency bytes as they are formed,
keeping only the pairwise order bits, and the winner's ID kept by rotating
its slice, so that no entry carries 24 bits beyond stage 17. That is a
change of the voter's stages 15 to 20, with its own review, tests and
trial, and it was not made.

4 Not done
==========

The trials did not go past global route. The new mutant of 010b was not
given a test. No trial moved the result queue or stage 20.
