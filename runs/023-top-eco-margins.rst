===============================================
023: the top's input margins in the ECO stage
===============================================

1 Run
=====

Commit ``8bc19d0`` applies the top's input margins for flat timing (max
input delay 30 ps above sign-off's, min input delay 35 ps below) in the ECO
stage alone. The top's flow of that commit ran in a scratch build from run
022's placed database, at eight threads: tree, global route, detailed
route, ECO stage and final stage. The partition and its views are run 022's.
Its figures are the flow's and flat timing's on extracted parasitics; the
top was not signed off.

2 Results
=========

The tree stage inserted 1,178 hold buffers, global route 110 and the ECO
stage 49, with setup at +20.8 ps after global route. The figures match
trial B3 of run 021 (six threads, run 018's placement) to the tenth of a
picosecond.

.. table:: Runs 022 and 023 (flat timing, extracted)

   ====================================  ============  ============  ==========
   Figure                                Run 022       Run 023       Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins, SS            315.4-338.5   332.4-341.6   300 +- 10
   Top registers, SS                     484.7-568.0   506.6-554.4   500 to 590
   Latest register of the hierarchy, SS  573.8         576.9         595
   Skew across the hierarchy, SS         89.0          70.3          100
   Skew across the hierarchy, FF         80.7          70.4          100
   Setup, SS (whole design)              -7.5          +7.3          0
   Setup, SS (top registers)             -7.5          +19.0         0
   Hold, FF (whole design)               +7.9          +10.0         0
   ====================================  ============  ============  ==========

The flow's own figures after the ECO stage were +6.4 ps of setup (with the
margins) and +10.0 ps of hold.

.. image:: img/top_clock_023.png

The top's routed clock nets of run 023 (``flow/image.py --clock``).

3 Not run
=========

The top of run 023 was not signed off, and the run started from run 022's
placed database, not from a clean checkout. Run 024, the release run of
commit ``8bc19d0``, repeats its figures.
