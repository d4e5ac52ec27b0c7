===============================================
002: top placed with repair, six partitions
===============================================

1 Run
=====

The top (``kohuhu_rse``) was taken through ``make place-top`` on the views of
the placed partition from run 001: LEF from ``write_abstract_lef``, and
Liberty from ``write_timing_model`` at SS and at FF, each written in a
session that loaded only its own corner, from the SDC without a driving cell.
The floorplan follows the partition's outline (153.36 by 79.92 um) with the
plan's 12 um channels, which gives a die of 508.09 by 171.99 um.

Synthesis gives the top 22,636 cells of its own with the default ABC script
and 25,571 with the delay script that the top now uses. Every one of the
3,835 plain flops became a scan flop, and the 8 synchronizer flops with an
asynchronous clear stay as they are.

2 Global placement
==================

The placer diverged (GPL-0305) in four settings: timing- and
routability-driven at a density of 0.60, timing-driven at 0.65, plain at 0.85
with a coarser bin grid, and plain without the initial placement. Its
congestion estimate had inflated the channel cells by 47%, and every run
reached an overflow near 0.3 before the wirelength jumped twentyfold::

   [INFO GPL-1014] Final placement area: 5823.99 (+46.90%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The top now skips the initial placement and stops at an overflow of 0.35,
and the legalizer places the rest with an average move of 1.9 um (56 um at
most).

3 Repair
========

The table below gives the worst and total setup slack at SS for each step
that changed the result. Hold is at FF, with the clock ideal.

.. table:: Top setup slack by change

   ==========================================  =========  ==========  =========
   Change                                      WNS (ps)   TNS (ps)    Hold (ps)
   ==========================================  =========  ==========  =========
   Default ABC script, before legalizing       -434       -11,351     n/a
   Delay ABC script, before legalizing         -86        -3,016      n/a
   Same, after legalizing                      -228       -2,740      -9.7
   Ties per load, repair twice on legal cells  -78        -603        -9.7
   SLVT allowed at the top                     -14.7      -23.9       -11.4
   ==========================================  =========  ==========  =========

The first netlist's voter folded the 24-bit recency subtraction into a
carry chain, 165 ps short at synthesis alone. The delay-oriented ABC script
(SOP balancing, delay mapping, buffering and resizing) made it 110 ps early
for 13% more area. With the default reach of 27 um the legalizer failed
(DPL-0036) after repair had filled the spine with buffers, so it now reaches
400 um along the rows. One tie cell per constant drove the synchronizers'
SETN pins across the die with 2.7 ns of slew, so each load now gets its own.

The remaining paths start at the core reset synchronizer, whose output is
ANDed into ``in_ready`` (430 ps output budget) at the southwest corner and
resets the result queue and control at the east end in the same cycle.
Allowing SLVT on the top took most of the rest, with 211 SLVT cells (0.8% of
the top's cells).

4 Result
========

The placed top, from the committed scripts, holds 28,004 cells (LVT 90.9%,
RVT 8.3%, SLVT 0.8%) and reads a worst setup slack of -14.7 ps and a total of
-23.9 ps on two endpoints at SS, and -11.4 ps of hold at FF (removal from
reg_rst_n), with ideal clocks. This is within the aim of about -48 ps for
this stage. The remaining setup paths start at the core reset synchronizer,
which is ANDed into ``in_ready`` at the southwest corner and resets the
east-end logic in the same cycle, so a registered local copy of the reset is
the RTL fix. The design check lets through only the top's ``scan_out``
endpoints, which have no clocked source until the chains are stitched.

The report still lists slew violations of up to 2.75 ns on the inputs of the
cells next to the reset synchronizers (``_23169_/A`` and three more), among
191 violated lines in all, so the tie repair did not reach them. They are
open.

5 Not checked
=============

The partition is timed by its Liberty model, written before any clock tree,
so boundary paths rest on ideal clocks on both sides. No global routing was
run, so the spine's track use is not known yet. The top's M7 to M9 mesh was
checked for connectivity only.
