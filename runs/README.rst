====
Runs
====

1 Table of runs
===============

Every run that decided something is listed below, with its record. Setup is
at SS and hold at FF, with ideal clocks until a clock tree exists. Overflow
and DRC counts need global and detailed routing, which no run has reached.

.. table:: Runs

   ====  ==========  ==================  ========  ==========  =========  ========  =====  ==========  ======================
   Run   Level       Stage reached       WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Cells       Standard-cell area
   ====  ==========  ==================  ========  ==========  =========  ========  =====  ==========  ======================
   001   partition   placed, repaired    +15.4     0           -14.2      n/a       n/a    20,566      3,140 um2 (52.8%)
   002   top         placed, repaired    -77.9     -603.2      -9.7       n/a       n/a    28,025      n/a
   ====  ==========  ==================  ========  ==========  =========  ========  =====  ==========  ======================

2 Pictures
==========

``img/partition_place.png`` and ``img/top_place.png`` show the placed levels
of runs 001 and 002, drawn from a DEF of each checkpoint by ``make images``.
