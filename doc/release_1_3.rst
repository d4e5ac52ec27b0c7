.. ===========================================================================
.. release_1_3.rst: release 1.3 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.3
========================

Release 1.3 of Kohuhu-RSE adds the MIN_VOTES register (*Kohuhu-RSE
Specification*, section 9) to release 1.2 as a functional ECO of the routed
top, at both speed grades: 1.05 GHz (952 ps), the default build, and 1.10 GHz
(909 ps). The partitions and the frozen top are release 1.2's, rebuilt from
the same design files. The change is the patch ``eco/min_votes.patch`` on a
copy of the sources, and the ECO stage copies the changed cones of the
copy's synthesis into the frozen top's final routed database.

Its files are those of commit ``de82d80``, from which the release run (run
028) built and judged both grades side by side, without a stop, from one
clean clone with an empty build folder: ``make signoff`` at eight threads
and ``make signoff GRADE=1100`` at seven, each with the ECO stage at four.
The commits that follow it up to the one that adds this note change only
documents, run records, pictures and ``runs/signoff.csv``. The release 1.2
note is kept as *Kohuhu-RSE Release 1.2*.


1 Signed off
============

The verdicts of the release run are listed below. Each configuration was
judged in both modes (``func`` and ``shift``), at SS, TT and FF, with
parasitics extracted from its routed layout.

.. list-table:: Sign-off, run 028
   :header-rows: 1

   * - Level
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - rse_partition
     - SIGNOFF PASS, 28 checks pass, setup +7.6 ps, hold +13.4 ps
     - SIGNOFF PASS, 28 checks pass, setup +22.4 ps, hold +12.0 ps
   * - kohuhu_rse (frozen)
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +17.4 ps, hold +9.6 ps
     - SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +6.5 ps, hold +10.0 ps
   * - kohuhu_rse_eco (released top)
     - SIGNOFF OPEN, 28 checks pass; open: ir, goals; setup +13.8 ps, hold +8.7 ps
     - SIGNOFF OPEN, 28 checks pass; open: ir, goals; setup +6.5 ps, hold +9.8 ps

Both partitions are signed off. The frozen tops give run 027's verdicts and
figures. Each top's open items are the two that the specification lets
stand: sign-off's ``ir`` check on its ``tool:`` row, with the stand-in
meeting the limit, and the die-area goal of the 20 um spine. The ECO'd tops
pass ``frozen``, ``equiv``, ``rtl``, ``bench``, ``mutants`` and
``coverage``. Flat timing across each ECO'd top and all six
instances meets on the grade's budgets at both corners (1.05 GHz: +18.0 ps
at SS, +8.7 ps at FF; 1.10 GHz: +6.5 ps and +9.8 ps), and the clock insertion
from the top's pin to every register (592.5 ps and 575.2 ps against 595 ps),
the skew across the hierarchy (92.7 ps and 72.3 ps at SS against 100 ps), the
SLVT share (5.2% and 5.6% of the ECO'd top), the drop stand-in, the latency
(21 cycles) and the throughput (2 bytes per cycle) meet their limits. The
clock and drop figures equal release 1.2's.
The ECO'd 1.05 GHz top's worst setup path, ``out_valid``, lost 3.6 ps to a
neighbouring wire that the router moved, and its worst hold path 0.9 ps to
the new flops' load on their clock leaf (run 028, section 4).


2 ECO footprint
===============

The ECO's footprint, as sign-off's ``frozen`` check measures it against the
frozen top's final database, is listed below with the ECO's goals.

.. list-table:: ECO footprint, run 028
   :header-rows: 1

   * - Figure
     - Goal
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - ``cells_added``
     - 90 at most
     - 67
     - 67
   * - ``cells_removed``
     - none
     - 5
     - 5
   * - ``cells_resized``
     - none
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 250 at most
     - 150
     - 157

The 67 cells are the patch's 61 gates and 3 flops and 3 repair buffers. The
5 removed cells are gates that the patch left without loads. No partition
instance, macro, pin, power strap or clock-tree cell moved or changed size.
The three MIN_VOTES flops joined the clock leaf
``clknet_3_5_0_clk_tree_3_7_net_regs`` and scan chains 3 and 7 (2,657 to
2,659 and 2,658 to 2,659 flops).


3 Listed misses
===============

Every item that is not met is listed below with its best figure, the run
that gave it and its cause, for both grades unless a grade is named. The
first two are sign-off items on rows of ``signoff/pending``.

.. list-table:: Listed misses
   :header-rows: 1

   * - Item
     - Best figure
     - Run
     - Cause
   * - Top static drop, sign-off (frozen and ECO'd tops)
     - 2.7837% and 2.5754% at 1.05 GHz; 2.858% and 2.6441% at 1.10 GHz (1.6%)
     - 028
     - ``tool:`` row. The check draws each partition's current at one line through its centre. The stand-in meets the limit at both grades.
   * - Top die area
     - 91,491 um2 (87,500)
     - 028
     - The 20 um spine. At 12 um the top does not route (runs 004 to 014 and 025).
   * - Spine width
     - 20 um (12 um)
     - 014
     - Local wiring of the cells packed where the spine meets channel C.
   * - Partition ``clk`` pins
     - 332.4 to 344.6 ps, 12.1 ps apart (1.05 GHz); 322.9 to 336.9 ps, 14.1 ps apart (1.10 GHz); plan 335 ps within 10 ps
     - 028
     - The pins follow the top registers' arrival less the partition's mean insertion. The insertion and skew limits are met.
   * - Top register arrival, 1.05 GHz
     - 499.7 to 555.2 ps (500 to 590 ps)
     - 028
     - The earliest register lies 0.3 ps ahead of the plan's window. The insertion and skew limits are met.
   * - Scan synchronizers
     - two second stages off chains
     - 016
     - Handshake synchronizers of the register port (*Kohuhu-RSE Specification*, section 3.4).
   * - Partition ECO stage
     - not in the default chain
     - 016
     - The partition meets every check without it.
   * - MIN_VOTES bench
     - a late write before ``reg_ack`` and a filter at the head not seen
     - 028
     - *Kohuhu-RSE Interface*, section 9 leaves those results free (design review, finding 39).


4 Own checks
============

The project's own checks ran on the release run's routed netlists and
databases of each grade, on the frozen design (``make own-checks``) and on
the ECO'd top (``make own-checks-eco``).

.. list-table:: Own checks, run 028
   :header-rows: 1

   * - Check
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - ``make scan-shift``, ``make scan-shift-eco``
     - pass through every chain of both levels and both tops
     - the same
   * - ``make flat-timing-eco`` (frozen top)
     - setup +18.0 ps at SS, hold +8.7 ps at FF (+18.0, +9.6)
     - setup +6.5 ps at SS, hold +9.8 ps at FF (+6.5, +10.0)
   * - ``make targets``, ``make targets-eco``
     - figures recorded, misses as listed in section 3
     - the same
   * - ``make fourstate``, ``make fourstate-netlist``, ``make fourstate-netlist-eco``
     - pass on the RTL and on the routed netlists
     - the same
   * - ``make ir-spread``, ``make ir-spread-eco``
     - 1.138% on VDD, 1.278% on VSS, within 1.6%, both tops
     - 1.180% on VDD, 1.327% on VSS, within 1.6%, both tops


5 Not run
=========

The items below were not run for this release.

* The partition's ECO stage, which is outside its default chain at both
  grades.
* Any DRC or LVS deck other than sign-off's, and any antenna check, since
  the kit has no antenna rules.
* The equivalence proofs and co-simulations of release 1.2's changed units
  run in CI, not in the release run. The ECO's logical patch is proved by
  sign-off's ``equiv`` in the release run.
* No silicon, and no simulation of the chip around the engine.
