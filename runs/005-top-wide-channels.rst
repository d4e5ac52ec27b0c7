=====================================
005: top with 24 um channels, trial
=====================================

1 Run
=====

Run 004 stopped at global routing with the spine full. To judge the
floorplan side of the choice, the same RTL, partition views and scripts
(commit ``953cf65``) were taken from the floorplan to global routing with
one change: ``set channel 24.0`` in ``flow/floorplan_top.tcl`` in place of
12.0, which widens the spine, the two inner channels and the margins. The
change is a trial and is not committed; the plan's floorplan and the
specification's spine cut table still give 12 um.

2 Result
========

The die grows from 508.09 x 171.99 um to 556.09 x 183.87 um (15% more
area). The table below compares the two runs at each stage; setup at SS,
hold at FF, with ideal clocks at placement and estimated parasitics after
the tree.

.. table:: Channels of 12 and 24 um

   ==============================  ===================  ===================
   Figure                          12 um (run 004)      24 um (run 005)
   ==============================  ===================  ===================
   Placed setup / hold             -7.0 / -11.1 ps      +6.0 / -9.2 ps
   Leaf nets after balancing       719 to 738 ps        727 to 745 ps
   Balance buffers                 1,546                1,900
   Setup / hold after the tree     -373.3 / -316.0 ps   -84.4 / +3.9 ps
   Global-route overflow           789,208              62,401
   M2 usage                        147.6%               28.6%
   ==============================  ===================  ===================

The router's final congestion report for 24 um channels::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              584253        167014           28.59%             8 /  1 / 30867
   M4              932407        241909           25.94%             9 /  1 / 18260
   M6              594338        123325           20.75%             6 /  1 / 6507
   Total          4586610        904535           19.72%            27 / 21 / 62401

With room to legalize beside their drivers, the balance buffers no longer
scatter, and the tree's skew stops deciding setup and hold. Average usage
is below 30% on every layer, so the remaining overflow sits in local hot
spots, which were not located in this run.

3 Next
======

Wider channels remove most of the overflow at a 15% larger die; they do not
bring the top's clock arrivals to the plan (registers at 772 ps mean). The
floorplan change, the overflow's hot spots and the clock trunk are the
first items of the closure pass, with the specification's floorplan and
spine cut table revised to match.
