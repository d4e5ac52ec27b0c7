================================================
024: release run of release 1.1 (commit 8bc19d0)
================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit ``8bc19d0`` with an empty
build folder, at eight threads, from 16:49 to 18:05.

.. code-block:: text

   16:49:33 start partition-flow
   17:36:19 top-flow: PASS
   17:36:19 partition-signoff: SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   17:54:57 top-signoff: SIGNOFF OPEN kohuhu_rse (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own-checks: PASS, handoff: PASS, images: PASS
   RELEASE RUN DONE

The clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare at either level.

2 Results
=========

The partition came out as in runs 018 to 022. The top repeats run 023: the
tree, global-route and ECO stages inserted the same 1,178, 110 and 49 hold
buffers, and flat timing gives the same figures to the tenth of a
picosecond. Sign-off leaves only ``ir`` (``tool:`` row) and the die-area
goal open at the top.

.. table:: Release run figures (sign-off, extracted, unless marked)

   =======================================  ===============  ===============
   Figure                                   Partition        Top
   =======================================  ===============  ===============
   Sign-off                                 PASS, 27         OPEN, 26 pass
   Setup at SS                              +3.1 ps          +20.2 ps
   Hold at FF                               +13.4 ps         +10.0 ps
   Slew and capacitance misses              0                0
   Static drop, sign-off, VDD / VSS         0.363 / 0.319%   2.76 / 2.55%
   Static drop, ``make ir-spread``          n/a              1.117 / 1.190%
   Power at TT                              43.8 mW          269.0 mW
   Cells after routing (``make targets``)   25,176           23,351
   =======================================  ===============  ===============

.. table:: Clock and flat timing, runs 022 and 024

   ====================================  ============  ============  ==========
   Figure                                Run 022       Run 024       Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins, SS            315.4-338.5   332.4-341.6   300 +- 10
   Top registers, SS                     484.7-568.0   506.6-554.4   500 to 590
   Latest register of the hierarchy, SS  573.8         576.9         595
   Skew across the hierarchy, SS         89.0          70.3          100
   Skew across the hierarchy, FF         80.7          70.4          100
   Flat setup, SS (whole design)         -7.5          +7.3          0
   Flat hold, FF (whole design)          +7.9          +10.0         0
   ====================================  ============  ============  ==========

Every boundary group of every instance met in flat timing; the worst is the
``match_`` hold of ``u_partition_1`` at +12.6 ps. ``make targets`` gives the
pins at 330.6 to 339.9 ps, 9.4 ps apart.

.. image:: img/top_clock.png

The top's routed clock nets of run 024 (``make images``).

3 Not run
=========

The partition's port testbench was added after commit ``8bc19d0`` and is
not part of this run; CI runs it. Nothing else of the release run was left
out.
