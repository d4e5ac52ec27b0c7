.. ===========================================================================
.. release_1_2.rst: release 1.2 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.2
========================

Release 1.2 of Kohuhu-RSE is the hardened top level ``kohuhu_rse`` with six
placements of the hardened partition ``rse_partition``, on ASAP7, at two
speed grades built from the same commit and RTL: 1.05 GHz (952 ps), the
default build, and 1.10 GHz (909 ps). Its design files are those of commit
``8392df4``, from which the release run (run 027) built and judged both
grades side by side from one clean clone with an empty build folder:
``make signoff`` at eight threads and ``make signoff GRADE=1100`` at seven.
The commits that follow it up to the one that adds this note change only
documents, run records, pictures and ``runs/signoff.csv``.

Release 1.2 differs from release 1.1 (commit ``8bc19d0``, run 024) in three
changes made for run 024's worst paths, each proved equivalent to the
released unit (*Kohuhu-RSE Specification*, sections 1.4 and 7): the
partition's reset fan-out from registered copies of ``rst_n``, the result
port driven by a head register, and the multiply-add's final adder mapped
as a module of its own. SLVT is allowed in repair at both levels. The 1.10
GHz grade has partition port budgets of its own (*Partition Port Budgets*,
section 7). The flow's ECO stage buffers nets whose extracted slew passes
300 ps, the partition's tree splits leaf nets whose slew passes 60 ps, and
the partition's outline is fixed at release 1.1's (run 026).


1 Signed off
============

The verdicts of the release run are listed below. Each level was judged in
both modes (``func`` and ``shift``), at SS, TT and FF, with parasitics
extracted from its routed layout.

Sign-off, run 027:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - rse_partition
     - SIGNOFF PASS, 27 checks pass, setup +7.6 ps, hold +13.4 ps
     - SIGNOFF PASS, 27 checks pass, setup +22.4 ps, hold +12.0 ps
   * - kohuhu_rse
     - SIGNOFF OPEN, 26 checks pass; open: ir, goals, setup +17.4 ps, hold +9.6 ps
     - SIGNOFF OPEN, 26 checks pass; open: ir, goals, setup +6.5 ps, hold +10.0 ps

Both partitions are signed off. Each top's open items are the two that the
specification lets stand: sign-off's ``ir`` check on its ``tool:`` row, with
the stand-in meeting the limit, and the die-area goal, which follows from the
20 um spine under the decisions of runs 014 and 025. Flat timing across the
top and all six instances on each grade's budgets met at both corners
(1.05 GHz: +18.0 ps at SS, +9.6 ps at FF; 1.10 GHz:
+6.5 ps and +10.0 ps). The clock insertion from the top's
pin to every register is 592.5 ps and 575.2 ps against 595 ps, and
the skew across the hierarchy 92.7 ps at SS, 68.2 ps at FF at 1.05 GHz and 72.3 ps at SS, 66.6 ps at FF at
1.10 GHz, against 100 ps. The SLVT share is partition 0.6%, top 5.3% at 1.05 GHz and
partition 0.5%, top 5.6% at 1.10 GHz. Throughput is 2 bytes per cycle and latency
21 cycles at both grades. The hand-off views of both grades were built by
``make handoff-grade`` in the same run (*Kohuhu-RSE Hand-off Views*).


2 Listed misses
===============

Every item that is not met is listed below with its best figure, the run
that gave it and its cause, for both grades unless a grade is named. The
first two are sign-off items on rows of ``signoff/pending``. The others are
targets of the specification that sign-off does not judge.

.. list-table:: Listed misses
   :header-rows: 1

   * - Item
     - Best figure
     - Run
     - Cause
   * - Top static drop, sign-off
     - 2.7837% and 2.5754% at 1.05 GHz; 2.858% and 2.6441% at 1.10 GHz (1.6%)
     - 027
     - ``tool:`` row. The check draws each partition's current at one line through its centre. The stand-in, ``make ir-spread``, meets the limit at both grades.
   * - Top die area
     - 91,491 um2 (87,500)
     - 027
     - The 20 um spine. At 12 um the top does not route (runs 004 to 014 and 025).
   * - Spine width
     - 20 um (12 um)
     - 014
     - Local wiring of the cells packed where the spine meets channel C.
   * - Partition ``clk`` pins
     - 332.4 to 344.6 ps, 12.1 ps apart (1.05 GHz); 322.9 to 336.9 ps, 14.1 ps apart (1.10 GHz); plan 335 ps within 10 ps
     - 027
     - The pins follow the top registers' arrival less the partition's mean insertion. The insertion and skew limits are met.
   * - Top register arrival, 1.05 GHz
     - 499.7 to 555.2 ps (500 to 590 ps)
     - 027
     - The earliest register lies 0.3 ps ahead of the plan's window. The insertion and skew limits are met.
   * - Scan synchronizers
     - two second stages off chains
     - 016
     - Handshake synchronizers of the register port (*Kohuhu-RSE Specification*, section 3.4).
   * - Partition ECO stage
     - not in the default chain
     - 016
     - The partition meets every check without it.



3 Own checks
============

The project's own checks ran on the release run's routed netlists and
databases of each grade.

.. list-table:: Own checks, run 027
   :header-rows: 1

   * - Check
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - ``make scan-shift``
     - passes through every chain of both levels
     - the same
   * - ``make flat-timing``
     - setup +18.0 ps at SS, hold +9.6 ps at FF
     - setup +6.5 ps at SS, hold +10.0 ps at FF
   * - ``make targets``
     - figures recorded, misses as listed in section 2
     - the same
   * - ``make fourstate``, ``make fourstate-netlist``
     - pass on the RTL and on both routed netlists
     - the same
   * - ``make ir-spread``
     - 1.138% on VDD, 1.278% on VSS, within 1.6%
     - 1.180% on VDD, 1.327% on VSS, within 1.6%



4 Not run
=========

The items below were not run for this release.

* The partition's ECO stage, which is outside its default chain at both
  grades.
* Any DRC or LVS deck other than sign-off's, and any antenna check, since
  the kit has no antenna rules.
* Sign-off's ``lock`` check had nothing to compare in the release run's
  clone, which had no lock folder beside it. ``signoff lock`` in the working
  copy passes.
* The equivalence proofs and co-simulations of the changed units run in CI,
  not in the release run.
* No silicon, and no simulation of the chip around the engine.
