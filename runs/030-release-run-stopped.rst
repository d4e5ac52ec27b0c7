==========================================
030: first release run of 1.4, stopped
==========================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) started side by side at 19:35 from one clean clone of commit
``635e758``, with an empty build folder and the lock beside the clone. Both
partitions were built and signed off (SIGNOFF PASS, 28 checks each). The
1.10 GHz top's flow failed in its global route stage, and the run was
stopped at 20:52, while the 1.05 GHz top was in sign-off. Its results are
not a release. The release run is run 031.

2 What it showed
================

**1.10 GHz top, global route.** The first repair round's incremental route
ended with overflow in two gcells of the spine, near the voter columns at
x = 263 and 328 um, after 54 repair and 271 hold buffers. The second round's
incremental session then held no routes, and its first estimate stopped the
stage.

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   == 7_1_global_route_first_repair
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A full route with the repair rounds' 50 iterations did not help, because an
incremental route runs no extra iterations. The stage was run again on the
run's tree database with a second round that first routes the design again
in full, without overflow, when the incremental session holds no routes. It
ended at +20.6 ps of setup and +9.7 ps of hold. The 1.05 GHz top's repair
rounds ended without overflow, so the change leaves that grade's flow as it
was.

**1.05 GHz top, timing ECO.** The extracted top entered the ECO stage at
+4.7 ps of setup and -7.0 ps of hold. The repair, on placement estimates for
the edited nets, reached +8.8 ps, and the extracted top came out at +1.3 ps
(flow report and flat timing), below the 5 ps that release 1.4 keeps. The
worst path runs in the voter's column 0, from ``count_18[1]`` to
``best_recency[22]``, whose last net has 200 ps of slew. The top's ECO now
repairs setup to 15 ps.

**1.05 GHz clock, flat timing of the routed top.** The clock met the
release's targets: latest register 569.5 ps, skew 67.8 ps at SS and 75.5 ps
at FF, each partition's skew 33.5 ps. The partition ``clk`` pins lay at
318.5 to 329.7 ps. The columns at x = 89 and 254 um arrived within 1.7 ps
of each other, and the column at x = 419 um 10 ps earlier, which the tree's
placement parasitics had put 1 ps ahead of the first column.

.. code-block:: text

   instance u_partition_0 clk_pin_ps 328.0
   instance u_partition_1 clk_pin_ps 329.7
   instance u_partition_2 clk_pin_ps 318.6
   design kohuhu_rse clk_register_max_ps 569.5
   design kohuhu_rse clk_register_skew_ps 67.8
   target design kohuhu_rse setup_ps 1.3 at least 5 missed

3 Not done
==========

The 1.05 GHz top's sign-off, own checks and hand-off views and everything
after the 1.10 GHz top's global route were not run.
