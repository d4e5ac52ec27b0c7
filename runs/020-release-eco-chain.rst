=======================================================================
020: release run with the top's ECO stage in its chain (commit 631166d)
=======================================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit ``631166d`` with an empty
build folder, at eight threads, to repeat run 019 from a clean checkout. A
first start was stopped by hand during the partition's detailed routing;
the second ran from 13:08 to 14:40.

.. code-block:: text

   13:08:40 start partition-flow
   14:04:34 top-flow: PASS
   14:04:34 partition-signoff: SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   14:28:14 top-signoff: SIGNOFF OPEN kohuhu_rse (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   14:40:26 images: PASS
   RELEASE RUN DONE

The clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare at either level.

2 Results
=========

The partition came out as in run 018, figure for figure. The top's flow up
to detailed routing is the one of run 018, and the ECO stage then cleared
its electrical misses as in run 019, now in a single sign-off run from a
clean checkout. Every check of the top passes except ``ir``, on its
``tool:`` row, and the die-area goal, on its row.

.. table:: Release run figures (sign-off, extracted, unless marked)

   =======================================  ===============  ===============
   Figure                                   Partition        Top
   =======================================  ===============  ===============
   Sign-off                                 PASS, 27         OPEN, 26 pass
   Setup at SS                              +3.1 ps          +15.4 ps
   Hold at FF                               +13.4 ps         +10.0 ps
   Slew and capacitance misses              0                0
   Static drop, sign-off, VDD / VSS         0.363 / 0.319%   2.76 / 2.55%
   Static drop, ``make ir-spread``          n/a              1.119 / 1.356%
   Power at TT                              43.8 mW          269.0 mW
   Cells after routing (``make targets``)   25,176           23,447
   =======================================  ===============  ===============

Flat timing (``make flat-timing``): setup +7.3 ps at SS and hold +9.2 ps at
FF. The clock is that of run 018: partition ``clk`` pins at 310.1 to
374.9 ps, the latest register of the hierarchy at 610.7 ps against 595 ps,
skew across the hierarchy 95.0 ps at SS and 80.1 ps at FF.

Sign-off's mutant check names the surviving mutant of the top as number
100 of its draw (``rse_control``, bit 0 of the settle count), as in run 018.

3 Not run
=========

Nothing of the release run was left out. The clock miss is taken up in
run 021.
