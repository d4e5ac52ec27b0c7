===================================================================
035: release runs 035 to 037, stopped, and the top's global route
===================================================================

1 Runs
======

Three more release runs of release 1.5 started from clean clones, each
stopped during the partitions' flow once a trial of its top's global-route
stage on run 034's tree databases had failed. The tree stages are the same
in every commit from ``e30891a`` on, so a release run's top would have
started from the same databases. The partitions of these commits are those
of run 034.

.. table:: Stopped release runs

   =====  ===========  ============  ==================================================
   Run    Commit       Started       Change to the top's global-route stage
   =====  ===========  ============  ==================================================
   035    ``5647ad6``  12:12         50 congestion iterations instead of 10
   036    ``b01aedc``  12:32         and 12% of M4 to M7 kept instead of 15%
   037    ``40ac609``  12:48         15% again, and each repair round on full routes
   =====  ===========  ============  ==================================================


2 Trials
========

Run 034's first route left six gcells of the spine's centre one
horizontal track over after its ten iterations. With more iterations the
route itself ends without overflow and its timing is sound, but every
step after it broke. The figures below are the stage's own reports, setup
and hold at SS and FF on global-route parasitics.

.. table:: Global-route stage trials on run 034's tree databases

   =====  =======  ===========================================  ==========================================================
   Run    Grade    First route                                  After it
   =====  =======  ===========================================  ==========================================================
   035    1.05     18 extra iterations, no overflow             first repair stopped: GRT-0228, gcell usage 65535
   036    1.05     14 extra iterations, no overflow;            first round ended at +0.1 ps and +10.0 ps; its routes then
                   -31.8 ps, -20.6 ps                           read -622.6 ps and -267.6 ps; second round stopped, GRT-0229
   037    1.05     18 extra iterations; -34.2 ps, +6.1 ps       full route after round 1: +8.6 ps, -41.2 ps; after round 2:
                                                                -687.0 ps, -139.0 ps
   037    1.10     14 extra iterations; -41.5 ps, -23.5 ps      full route after round 1: -679.6 ps, -2.1 ps; after round 2:
                                                                -664.7 ps, -155.2 ps
   =====  =======  ===========================================  ==========================================================

A usage of 65535 is a count that went below zero. Gcell (489, 162) of run
035's trial lies at about x = 279 um and y = 92 um, with gcells of
0.57 um, inside the region that the extra iterations had cleared. The
routes that read several hundred ps carry slews of 1.5 to 1.9 ns on the
voter's wire buffers and its ``newer_18`` and ``count_18`` flops, and a
reset net whose five-load stage took 543.5 ps:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (489, 162) usage=65535 limit=3300
   wire1798/A                            320.00 1945.16 -1625.16 (VIOLATED)
        5   24.2   66.3  543.5 1306.7 ^ wire300/Y (BUFx16f_ASAP7_75t_R)
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (67, 140) usage=65535 limit=3400

Other layer adjustments did not give a first route without rip-up. The
number of extra iterations that each first route needed is listed below.

.. table:: Extra iterations of the first route

   ======================================  ==========  ==========
   Adjustment (M2, M3, M4 to M7)           1.05 GHz    1.10 GHz
   ======================================  ==========  ==========
   0.50, 0.30, 0.15 (the flow's)           18          14
   0.50, 0.30, 0.12                        10 [1]_     10 [1]_
   0.45, 0.30, 0.15                        11          10
   0.40, 0.30, 0.15                        8           4
   0.45, 0.30, 0.12                        10          10
   ======================================  ==========  ==========

.. [1] Stopped at the limit of ten iterations.

In run 033 the same stage ended normally at both grades, and at 1.10 GHz
it routed the design in full once after the first round. The top's netlist
of run 034 differs from run 033's only in the register port, and its
placement differs with it. Why the routes after the extra iterations read
several hundred ps here was not found, and no layer adjustment was taken
into the flow.
