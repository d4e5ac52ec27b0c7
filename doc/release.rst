.. ===========================================================================
.. release.rst: release 1.1 of the sketch engine
.. ===========================================================================

========================
Kohuhu-RSE Release 1.1
========================

Release 1.1 of Kohuhu-RSE is the hardened top level ``kohuhu_rse`` with six
placements of the hardened partition ``rse_partition``, on ASAP7 at
1.05 GHz (952 ps). Its design files are those of commit ``8bc19d0``, from
which the release run (run 024) built and judged both levels: ``make
signoff`` from a clean clone with an empty build folder. The commits that
follow it up to the one that adds this note change only documents, run
records, pictures, ``runs/signoff.csv`` and ``signoff/pending``, and add
the partition's port testbench (``tb/rse_partition_tb.sv``) with its entry
in ``signoff/rse_partition.toml``, an extra bench that sign-off does not
count at a release. A fresh-clone CI run passed on commit ``04e7760``.

Release 1.1 differs from release 1.0 (commit ``8bed256``, run 018) in the
top's flow alone. The ECO stage follows the top's routing (run 019), the
partition trunk feeds column 0 on its way to the spine's centre and pads
every column to the latest, the top's clock nets run on M6 and M7 (run
021), and the ECO stage repairs the top's clk inputs with margins for flat
timing (run 023). The RTL, the partition's flow and its layout are
unchanged.


1 Signed off
============

The verdicts of the release run are listed below. Each level was judged in
both modes (``func`` and ``shift``), at SS, TT and FF, with parasitics
extracted from its routed layout.

.. table:: Sign-off, run 024

   ==============  ===========================  ===========  ===========  ==========================
   Level           Verdict                      Setup (SS)   Hold (FF)    Open items
   ==============  ===========================  ===========  ===========  ==========================
   rse_partition   SIGNOFF PASS, 27 checks      +3.1 ps      +13.4 ps     none
   kohuhu_rse      SIGNOFF OPEN, 26 checks      +20.2 ps     +10.0 ps     ir, goals
   ==============  ===========================  ===========  ===========  ==========================

Only the partition is signed off. The top's open items are the two that the
specification lets stand: sign-off's ``ir`` check on its ``tool:`` row, with
the stand-in meeting the limit, and the die-area goal, which follows from the
20 um spine under the decision of run 014. Flat timing across the top and
all six instances on the revised budgets met at both corners (+7.3 ps at
SS, +10.0 ps at FF). The hand-off views were built by ``make handoff`` in
the same run (*Kohuhu-RSE Hand-off Views*).


2 Listed misses
===============

Every item that is not met is listed below with its best figure, the run
that gave it and its cause. The first two are sign-off items on rows of
``signoff/pending``. The others are targets of the specification that
sign-off does not judge, each on a project row of the same list.

.. table:: Listed misses

   ==========================  ==============================  =====  =======================================================
   Item                        Best figure                     Run    Cause
   ==========================  ==============================  =====  =======================================================
   Top static drop, sign-off   2.76% VDD, 2.55% VSS (1.5%)     024    ``tool:`` row. The check draws each partition's
                                                                      current at one line through its centre. The
                                                                      stand-in, ``make ir-spread``, reads 1.117% and
                                                                      1.190% and meets the limit.
   Top die area                91,491 um2 (87,500)             024    The 20 um spine. At 12 um the top does not route
                                                                      (runs 004 to 014, decision in run 014).
   Spine width                 20 um (12 um)                   014    Local wiring of the cells packed where the spine
                                                                      meets channel C.
   Partition ``clk`` pins      330.6 to 339.9 ps (300 ps)      024    The pins follow the top registers' arrival less the
                                                                      partition's mean insertion. They lie 9.4 ps apart.
   Top cells                   23,351 routed (15,000 planned)  024    Repair buffers on the spine's long nets. Sign-off's
                                                                      ceiling of 30,000 on synthesized cells passes.
   Scan synchronizers          two second stages off chains    016    Handshake synchronizers of the register port
                                                                      (*Kohuhu-RSE Specification*, section 3.4).
   Partition ECO stage         not in the default chain        016    The partition meets every check without it.
   ==========================  ==============================  =====  =======================================================

The clock insertion limit (576.9 ps against 595 ps), the top register
arrival (506.6 to 554.4 ps against 500 to 590 ps), the pins' spread (9.4 ps
against 10 ps) and the top's electrical limits were listed misses of release
1.0 and are met in run 024. The skew across the hierarchy is 70.3 ps at SS
and 70.4 ps at FF.


3 Own checks
============

The project's own checks ran on the release run's routed netlists and
databases, and each passed.

.. table:: Own checks, run 024

   ==========================  ==================================================================
   Check                       Result
   ==========================  ==================================================================
   ``make scan-shift``         shift simulation passes through every chain of both levels
   ``make flat-timing``        setup +7.3 ps at SS, hold +10.0 ps at FF, FLAT DONE at both corners
   ``make targets``            figures recorded, misses as listed in section 2
   ``make fourstate``          four-state reset runs pass on the RTL of both levels
   ``make fourstate-netlist``  four-state reset runs pass on both routed netlists
   ``make ir-spread``          1.117% on VDD, 1.190% on VSS, within 1.5%
   ==========================  ==================================================================


4 Not run
=========

The items below were not run for this release.

* The partition's ECO stage, which is outside its default chain.
* Any DRC or LVS deck other than sign-off's, and any antenna check, since
  the kit has no antenna rules.
* Sign-off's ``lock`` check had nothing to compare in the release run's
  clone, which had no lock folder beside it. ``signoff lock`` in the working
  copy passes.
* No silicon, and no simulation of the chip around the engine.
