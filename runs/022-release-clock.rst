========================================================
022: release run with the new top clock (commit b825182)
========================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit ``b825182`` with an empty
build folder, at eight threads, from 15:05 to 16:42. It is the first release
run with the column feed, the top's clock nets on M6 and M7 and the input
margins of run 021.

.. code-block:: text

   16:03:06 partition-signoff: SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   16:28:56 top-signoff: SIGNOFF OPEN kohuhu_rse (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   16:41:58 images: PASS
   RELEASE RUN DONE

2 Results
=========

The partition came out as in runs 018 and 020. The top's sign-off leaves
only ``ir`` (``tool:`` row) and the die-area goal open, and the clock meets
the insertion limit. Flat timing misses setup by 7.5 ps on one input path
of the top.

.. table:: Release run figures (sign-off, extracted, unless marked)

   =======================================  ===============  ===============
   Figure                                   Partition        Top
   =======================================  ===============  ===============
   Sign-off                                 PASS, 27         OPEN, 26 pass
   Setup at SS                              +3.1 ps          +3.0 ps
   Hold at FF                               +13.4 ps         +10.0 ps
   Slew and capacitance misses              0                0
   Static drop, sign-off, VDD / VSS         0.363 / 0.319%   2.76 / 2.55%
   Static drop, ``make ir-spread``          n/a              1.117 / 1.189%
   Power at TT                              43.8 mW          269.0 mW
   Cells after routing (``make targets``)   25,176           23,479
   =======================================  ===============  ===============

.. table:: Clock and flat timing, run 022

   ====================================  ============  ============  ==========
   Figure                                SS            FF            Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins                315.4-338.5   181.6-201.8   300 +- 10
   Top registers (``make targets``)      484.7-568.0   n/a           500 to 590
   Latest register of the hierarchy      573.8         364.2         595
   Skew across the hierarchy             89.0          80.7          100
   Flat timing, whole design             -7.5 setup    +7.9 hold     0
   ====================================  ============  ============  ==========

The failing path runs from ``in_valid`` to
``u_input_buffer.write_pointer`` and carries three hold buffers, 257 ps at
SS:

.. code-block:: text

   546.55  546.55   clock network delay (propagated)
   430.00  976.55 v input external delay
    29.70 1007.37 v hold4001/Y (BUFx2_ASAP7_75t_R)
   122.14 1207.16 v hold2692/Y (HB4xp67_ASAP7_75t_R)
   105.43 1346.18 v hold2606/Y (HB4xp67_ASAP7_75t_R)
           -7.52   slack (VIOLATED)

3 Cause
=======

Commit ``b825182`` applied the input margins of run 021 in every stage of
the top's flow, where run 021 had tried them in the ECO stage alone. After
the tree the max input delay of 460 ps left setup at -7.4 ps, and the hold
repair there, which keeps setup slack from falling below zero, inserted 5
hold buffers where run 021 inserted 1,178. Hold was then repaired at global
route (219 buffers) and in the ECO stage (57), on estimated and then
extracted clocks, and ``in_valid`` took its three buffers there. The changed
tree stage also gave another placement and route: the pins lie 23.1 ps
apart, column 2 early, and the top's earliest register arrives at 484.7 ps.
Every boundary group of every instance met in flat timing, and the partition
is unchanged.

The margins now apply in the ECO stage alone (commit ``8bc19d0``), which
run 023 tried on this run's placement.

4 Not run
=========

Nothing of the release run was left out. Its clone had no lock folder
beside it, so sign-off's ``lock`` check had nothing to compare.
