==========================================================
018: release run on the revised budgets (commit 8bed256)
==========================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit ``8bed256`` with an empty
build folder, at eight threads. It built the partition against the revised
budgets (*Partition Port Budgets*, section 6), signed it off, wrote its
views, built the top on them, signed the top off, and ran the own checks,
``make handoff`` and ``make images``. It took 70 minutes.

.. code-block:: text

   09:59:40 start partition-flow
   10:13:13 partition-flow: PASS
   10:40:09 top-flow: PASS
   10:40:09 partition-signoff: SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   10:59:01 top-signoff: SIGNOFF OPEN kohuhu_rse (not signed off): 25 passed; open: ir, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   11:09:16 own-checks: PASS
   11:09:28 handoff: PASS
   11:09:33 images: PASS
   RELEASE RUN DONE

The clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare at either level. ``signoff lock`` in the working copy
passes.

Two earlier starts were stopped. The first, at commit ``6e34837``, built a
partition that missed setup by 20.5 ps on ``rst_n``, whose budget the
revision had tightened by 20 ps, after one repair round had left -16.0 ps at
global route. A second repair round at global route, aiming at +10 ps on
the partition, took the same tree stage to +1.7 ps after extraction in a
scratch build (commit ``bf2b731``). The second start, at that commit, was
stopped after a minute to remove the top's slack row from the pending list
(commit ``8bed256``), because run 017b met setup and a row under which
nothing fails is itself a failure.

2 Results
=========

The figures below are sign-off's, on extracted parasitics, unless marked.

.. table:: Release run figures

   =======================================  ===============  ===============
   Figure                                   Partition        Top
   =======================================  ===============  ===============
   Sign-off                                 PASS, 27         OPEN, 25 pass
   Setup at SS                              +3.1 ps          +15.3 ps
   Hold at FF                               +13.4 ps         +5.5 ps
   Slew misses at SS                        0                6 (0.376 ns)
   Capacitance misses                       0                1 (24.6 fF)
   Router markers                           0                0
   Static drop, sign-off, VDD / VSS         0.363 / 0.319%   2.76 / 2.55%
   Static drop, ``make ir-spread``          n/a              1.117 / 1.355%
   Power at TT                              43.8 mW          269.0 mW
   Cells after routing (``make targets``)   25,176           23,402
   Clock insertion, latest / mean           251.1 / 235.9    n/a
   Partition skew                           30.0 ps          n/a
   =======================================  ===============  ===============

Flat timing across the top and all six instances, with extracted
parasitics, met at both corners: setup +7.3 ps at SS and hold +5.5 ps at
FF. Both worst paths lie inside the partitions, and every boundary group of
every instance met (*Partition Port Budgets*, section 6.4).

.. table:: Clock across the hierarchy, flat timing, run 018

   ====================================  ============  ============  ==========
   Figure                                SS            FF            Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins                310.1-374.8   201.9-249.6   trunk
   Top registers (``make targets``)      529.8-592.5   n/a           500 to 590
   Latest register of the hierarchy      610.5         384.1         595
   Skew across the hierarchy             94.7          80.2          100
   ====================================  ============  ============  ==========

The skew across the hierarchy now meets its 100 ps at both corners. The
latest register still misses 595 ps by 15.5 ps, because the trunk reaches
column 0 through the spine centre.

Sign-off's ``ir`` check reads 2.76% and 2.55% at the partitions' strap
midpoints (its ``tool:`` row). The stand-in, which spreads each partition's
current along its straps, reads 1.117% on VDD and 1.355% on VSS, within the
locked 1.5%, and 1.48% and 1.67% with the partition's own drop, within the
2% of the requirements.

.. figure:: img/top_route.png

   Routed top, run 018: cells blue, partitions grey.

3 Open
======

The top's ``electrical`` check misses on six slew pins, the worst
``u_voter.gen_column[1].gen_partition[0].best_recency[12]$_DFF_P_/D`` at
0.376 ns against 0.32 ns, and one capacitance pin, ``_26362_/Y`` at 24.6 fF
against 23.04 fF. These nets extract above the 1.2 times the layer
capacitance that the global-route repair sees. The die-area goal misses
because of the 20 um spine (run 014).

4 Trial not kept
================

To clear the electrical misses, a trial repeated the top's global-route
repair from run 018's tree stage with 20% of slew margin and 10% of
capacitance margin on top of the 1.2 times capacitance. It added 135
buffers on 72 nets and read +22.0 ps at global route, but after routing (no
marker) and extraction the flow read -9.8 ps of setup on ``out_base_id``,
with two slew pins and two capacitance pins still over. It was not kept.

5 Not run
=========

The ECO stage was not run. The layout was not checked against any deck
other than sign-off's.
