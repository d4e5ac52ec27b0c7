.. ===========================================================================
.. release.rst: release 1.0 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.0
========================

Release 1.0 of Kohuhu-RSE is the hardened top level ``kohuhu_rse`` with six
placements of the hardened partition ``rse_partition``, on ASAP7 at
1.05 GHz (952 ps). Its design files are those of commit ``8bed256``, from
which the release run (run 018) built and judged both levels: ``make
signoff`` from a clean clone with an empty build folder. Commits
``359a657`` and ``5b9c6fa`` that follow it change only documents, run
records, ``runs/signoff.csv`` and ``signoff/pending``, and a fresh-clone CI
run passed on ``5b9c6fa``. Commit ``9d584f9`` and later change the flow
(the ECO stage in the top's chain, run 019) and are not part of release
1.0.


1 Signed off
============

The verdicts of the release run are listed below. Each level was judged in
both modes (``func`` and ``shift``), at SS, TT and FF, with parasitics
extracted from its routed layout.

.. table:: Sign-off, run 018

   ==============  ===========================  ===========  ===========  ==========================
   Level           Verdict                      Setup (SS)   Hold (FF)    Open items
   ==============  ===========================  ===========  ===========  ==========================
   rse_partition   SIGNOFF PASS, 27 checks      +3.1 ps      +13.4 ps     none
   kohuhu_rse      SIGNOFF OPEN, 25 checks      +15.3 ps     +5.5 ps      electrical, ir, goals
   ==============  ===========================  ===========  ===========  ==========================

Only the partition is signed off. Flat timing across the top and all six
instances on the revised budgets met at both corners (+7.3 ps at SS, +5.5 ps
at FF), with every boundary group of every instance met (*Partition Port
Budgets*, section 6.4). The hand-off views were built by ``make handoff``
in the same run (*Kohuhu-RSE Hand-off Views*).


2 Listed misses
===============

Every item that is not met is listed below with its best figure, the run
that gave it and its cause. The first three are sign-off items on rows of
``signoff/pending``. The others are targets of the specification that
sign-off does not judge, each on a project row of the same list.

.. table:: Listed misses

   ==========================  ==============================  =====  =======================================================
   Item                        Best figure                     Run    Cause
   ==========================  ==============================  =====  =======================================================
   Top electrical              6 slew pins (0.376 ns against   018    Voter nets of column 1 in the spine extract above the
                               0.32), 1 capacitance pin               1.2 times the layer capacitance that the top's
                               (24.6 fF against 23.04)                global-route repair sees, and no ECO follows routing.
   Top static drop, sign-off   2.76% VDD, 2.55% VSS (1.5%)     018    ``tool:`` row. The check draws each partition's
                                                                      current at one line through its centre. The
                                                                      stand-in, ``make ir-spread``, reads 1.117% and
                                                                      1.355% and meets the limit.
   Top die area                91,491 um2 (87,500)             018    The 20 um spine. At 12 um the top does not route
                                                                      (runs 004 to 014, decision in run 014).
   Spine width                 20 um (12 um)                   014    Local wiring of the cells packed where the spine
                                                                      meets channel C.
   Clock insertion             610.5 ps (595 ps)               018    The trunk reaches column 0 through the spine
                                                                      centre, 64.7 ps after column 1.
   Top register arrival        592.5 ps (590 ps)               018    As above; the top's registers are balanced to the
                                                                      partitions' mean.
   Top cells                   23,402 routed (15,000 planned)  018    Repair buffers on the spine's long nets. Sign-off's
                                                                      ceiling of 30,000 on synthesized cells passes.
   Scan synchronizers          two second stages off chains    016    Handshake synchronizers of the register port
                                                                      (*Kohuhu-RSE Specification*, section 3.4).
   ECO stage                   not in the default chain        016    It left 31 rerouted nets open that the router did
                                                                      not report.
   ==========================  ==============================  =====  =======================================================

The skew across the hierarchy (94.7 ps at SS, 80.2 ps at FF against 100 ps)
and the top's static drop on the stand-in were listed misses before this
release and are met in run 018.


3 Own checks
============

The project's own checks ran on the release run's routed netlists and
databases, and each passed.

.. table:: Own checks, run 018

   ==========================  ==================================================================
   Check                       Result
   ==========================  ==================================================================
   ``make scan-shift``         shift simulation passes through every chain of both levels
   ``make flat-timing``        setup +7.3 ps at SS, hold +5.5 ps at FF, FLAT DONE at both corners
   ``make targets``            figures recorded, misses as listed in section 2
   ``make fourstate``          four-state reset runs pass on the RTL of both levels
   ``make fourstate-netlist``  four-state reset runs pass on both routed netlists
   ``make ir-spread``          1.117% on VDD, 1.355% on VSS, within 1.5%
   ==========================  ==================================================================


4 Not run
=========

The items below were not run for this release.

* The ECO stage, which is outside the default chain.
* Any DRC or LVS deck other than sign-off's, and any antenna check, since
  the kit has no antenna rules.
* Sign-off's ``lock`` check had nothing to compare in the release run's
  clone, which had no lock folder beside it. ``signoff lock`` in the working
  copy passes.
* No silicon, and no simulation of the chip around the engine.
