==============================================
036: trial of the mended RTL's tops, routed
==============================================

1 Run
=====

The tops of the mended RTL were taken from run 034's tree databases
(commit ``e30891a``, partitions of run 034) to GDS with the global-route
stage of commit ``663011c``, which leaves out the top's repair rounds
there, and then the unchanged detailed route, two ECO rounds and final
stage, at eight threads (1.05 GHz) and seven (1.10 GHz), followed by
``tests/flat/run.sh ss ss-hold ff``. This is a trial in a copy of run
034's build folder, not a release run, and sign-off was not run on it.

.. table:: Stage figures of the trial (the flow's own reports)

   ==========================  =====================  =====================
   Stage                       1.05 GHz               1.10 GHz
   ==========================  =====================  =====================
   Global route                -34.2 ps, +6.1 ps      -41.5 ps, -23.5 ps
   Detailed route, ECO view    -43.3 ps, -7.9 ps      -92.1 ps, -43.9 ps
   First ECO round             -17.1 ps, +4.2 ps      -72.8 ps, -3.2 ps
   Second ECO round            +7.5 ps, +4.1 ps       -52.9 ps, +1.9 ps
   Final                       +7.5 ps, +9.9 ps       -52.9 ps, +9.5 ps
   ==========================  =====================  =====================

The ECO rows are read with the ECO stage's constraints, whose input
margins make hold stricter than sign-off's. Detailed routing left one
marker at each grade after its iterations, and the final DRC was not
judged.


2 Flat timing
=============

.. table:: Flat timing of the trial tops

   ======================================  ===========================  ===========================
   Figure                                  1.05 GHz                     1.10 GHz
   ======================================  ===========================  ===========================
   Setup at SS                             +7.5 ps                      **-52.9 ps**
   Hold at SS                              +22.3 ps                     +5.8 ps
   Hold at FF                              +9.9 ps                      +7.5 ps
   Smallest boundary group, setup at SS    +27.0 ps (u_partition_5      +29.9 ps (u_partition_5
                                           match)                       match)
   Smallest boundary group, hold at SS     +23.9 ps (u_partition_3      +5.8 ps (u_partition_3
                                           fp)                          fp)
   Smallest boundary group, hold at FF     +16.5 ps (u_partition_1      +7.5 ps (u_partition_1
                                           match)                       match)
   Latest register at SS                   575.9 ps                     575.9 ps
   Skew across the hierarchy, SS and FF    **96.9 ps**, 55.6 ps         **86.1 ps**, **87.5 ps**
   Top registers at SS                     479.1 to 540.4 ps            489.9 to 575.9 ps
   ======================================  ===========================  ===========================

Hold at SS meets every bar at both grades, and so does every boundary
group at both corners. At 1.05 GHz every slack bar is met, and the skew at
SS misses its 85 ps target (limit 100 ps), because the top's earliest
registers arrive at 479.1 ps against 501.7 ps in run 033. At 1.10 GHz the
top misses setup by 52.9 ps on the voter's broadcast of ``valid_15``,
which a chain of four buffers carries to column 0's recency registers
(656.2 ps at the flop's output, 1,231.2 ps after the fourth buffer). The
global-route stage no longer repairs the top, and the ECO stage did not
mend that net. Both skews miss the 85 ps target at 1.10 GHz.

.. code-block:: text

   design kohuhu_rse setup_ps 7.5          (1.05 GHz, SS)
   design kohuhu_rse hold_ps 22.3          (1.05 GHz, SS)
   design kohuhu_rse hold_ps 9.9           (1.05 GHz, FF)
   FLAT FAIL design kohuhu_rse clk_register_skew_ps 96.9, at most 85
   design kohuhu_rse hold_ps 5.8           (1.10 GHz, SS)
   FLAT FAIL design kohuhu_rse clk_register_skew_ps 86.1, at most 85; design kohuhu_rse setup_ps -52.9, at least 5

``img/top_036_route.png`` shows the routed 1.05 GHz top of the trial.


3 Not run
=========

Sign-off, the own checks other than flat timing, the hand-off views and a
release run of commit ``663011c`` were not run.
