==========================================
001: partition placed with repair at SS
==========================================

1 Run
=====

The partition (``rse_partition``, TRANSFORMS = 4) was taken from RTL through
``make place-partition``: synthesis, scan replacement, floorplan, power grid,
timing-driven global placement, then ``repair_design``, ``repair_timing`` at
SS and detailed placement. Setup is reported at SS and hold at FF, with the
clock still ideal. The whole run took under four minutes on 8 threads.

The netlist holds 19,647 cells after synthesis, of which 2,842 are flops and
4 are table macros. Every flop became a scan flop. The floorplan sized the
core from that netlist, with the scan flops, at 53%, which gives a die of
153.36 by 79.92 um. The same synthesis gives 10,801 cells with two
transforms and 15,250 with three.

The table below gives the figures at the end of each stage that was timed.

.. table:: Partition figures by stage

   ===================  ===========  ==========  ===========  ===========
   Stage                Setup WNS    Setup TNS   Hold WNS     Utilization
                        SS (ps)      SS (ps)     FF (ps)
   ===================  ===========  ==========  ===========  ===========
   Synthesis (no wire)  -276         n/a         n/a          n/a
   Global placement     0 (met)      0           -14.7        54%
   Placed, repaired     +15.4        0           -14.2        54%
   ===================  ===========  ==========  ===========  ===========

The floorplan check (``make check-partition``) passes on the placed
partition: 54.0% utilization, four macros in two back-to-back pairs with a
23.76 um channel, every port on the north edge, nothing above M6 and all
2,842 flops on scan_en. On a copy with one macro turned, one port moved
south and one SE pin cut (``tests/cases/broken_partition.tcl``) it failed
with five findings and exit code 1.

The synthesis figure is from an earlier netlist with three transforms, timed
without wires, whose worst path ran from the SRAM read data through a
98-fanout net into the victim logic. Repair inside the timing-driven global
placement buffered it.

2 Worst paths
=============

The worst setup path is the final adder of the multiply-add, ending at
``g_transform[1].u_position_0.result[31]``::

   _32841_/Y (XNOR2x2_ASAP7_75t_L)          878.6
   library setup time                 -28.0  894.0
   slack (MET)                               15.4

The worst hold paths at FF end at the table macros' data inputs, whose
Liberty asks for 50 ps of hold. They are left for hold repair after the
clock tree, which must also fix the -40 ps output budget. In total 2,556 ps
of hold slack is missing at FF.

3 Fixes during the run
======================

The first global placement showed -490 ps, all of it on ``scan_en``, which
the flow leaves free so that shift paths are timed. ``repair_design`` had
strung its 2,284 SE loads on one buffer chain. scan_en is static within a
mode, so the flow's SDC now excludes its own paths from timing (the sign-off
modes fix it by case analysis instead). The same run showed 1,528 supply pins
of repair buffers off the grid, which ``flow/check_design.tcl`` caught. Both
placement stages now run ``global_connect``.

An input budget of 330 ps left the strap ``instance_index`` into the
coefficient address decode with 9.7 ps. The input and output budgets were
set to 340 and 260 ps from the floorplan (``doc/budgets.rst``). The strap is
a constant at the top, but it keeps the input budget of the other ports,
because the sign-off checks need every input bounded.

4 Not checked
=============

Nothing here has a clock tree, routing or extracted parasitics, and the SRAM
paths rest on its typical-only view with a 10% derate. Clock gating checks
were reported as part of setup but not looked at separately.
