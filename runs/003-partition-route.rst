===============================================
003: partition clock tree, routing and sign-off
===============================================

1 Run
=====

The partition (``rse_partition``) was taken from the stitched placement
through the clock tree (``flow/cts.tcl``), global and detailed routing,
extraction, GDS and views (``make views-partition``). Each pass was then
judged by ``signoff run signoff/rse_partition.toml``. Setup is at SS and hold
at FF, as sign-off reports them; clock figures are at SS from
``flow/report_targets.tcl``.

The scan chains were stitched on the globally placed database, four chains of
710 and 711 flops, one for each quarter of the core by x. The shift
simulation (``tests/scan/run.sh rse_partition``) passes on every routed
netlist of this run.

2 Passes
========

The table below gives sign-off's result for each pass. Every pass routed with
no violation left (``DRT-0199 Number of violations = 0``), and DRC, LVS,
equivalence, crossings, gate-level simulation and mutants passed in each.

.. table:: Partition sign-off by pass

   ====  ===========  =========  ==========  =========  ======================  ========
   Pass  Setup (ps)   Hold (ps)  Clock skew  IR drop    Electrical              Verdict
   ====  ===========  =========  ==========  =========  ======================  ========
   003a  -11.7        -0.3       116 ps      pass       clock slew 100 ps       FAIL
   003b  0            -5.8       53 ps       0.55%      enable slew 338 ps      FAIL
   003c  -11.7        0          53 ps       0.40%      enable slew 327 ps      FAIL
   003d  +2.7         +10.2      84.5 ps     pass       pass                    PASS [1]_
   ====  ===========  =========  ==========  =========  ======================  ========

.. [1] Every check passed but ``record``, which needs the figures in
   ``runs/signoff.csv``; the run with ``--record`` wrote them.

The clock skew of passes 003a to 003c is from ``report_targets.tcl`` at
``6_cts`` with placement parasitics, and that of 003d at ``8_final`` with the
extracted ones: the same tree reads 53 ps at ``6_cts`` and 84.5 ps after
routing.

2.1 Pass 003a
-------------

The tree builder put the four SRAM clock pins on a macro tree of their own,
so the flow takes them off the clock net before the tree is built and joins
them to a leaf net of the register tree afterwards. The first attempt joined
them to leaves of gated trees, which would stop the SRAMs' clock with a
gate; they now join leaves of the ungated tree only. Sign-off then reported::

   fail port_skew/func/SS/clk: 0.063053 ns (at most 0.0476), request_valid$_SDFF_PN0_/CLK at 0.3209, mean 0.2578; 5 of 501 port registers over
   fail slew/func/TT: 100.43 ps (at most 60), g_transform[2].u_position_1.valid_stage1$_SDFF_PN0_/CLK; 26 of 2842 pins over
   fail setup/func/SS: -0.011689 ns (at least 0), rst_n to u_coefficients.g_staging[3].u_gate_a.u_icg/ENA; 7 of 5980 endpoints miss

Every pin over the slew limit sat on the two leaf nets that also carried the
SRAM pins, whose 25 fF each and 33 to 46 um of wire slowed the leaf. The
skew came from the gates: the tree builder balances their clock pins, not
their registers, and the gates' clock pins arrived from 114 to 215 ps.

2.2 Pass 003b
-------------

Each SRAM pin now gets a leaf buffer of its own. Each clock gate is cloned
into every 50 um square that holds some of its registers (59 clones), and
each gated group more than 12 ps ahead of the 75th percentile of the groups
gets delay buffers ahead of its gate (50 buffers, target 278.9 ps). Skew at
6_cts fell from 116 to 53 ps and the setup miss at the gate's enable went
away, since those gates now receive their clock later. Sign-off reported::

   fail hold/func/FF: -0.005846 ns (at least 0), u_table.write_entry[159]$_SDFF_PP0_/QN to u_table.u_way_3.u_macro/wd_in[6]
   fail slew/func/SS: 6 pins over; worst u_table.u_gate_write.u_icg_region_1/ENA 0.3382 ns (at most 0.32)
   fail drop/VDD: 0.54671 % (at most 0.5), 3.83 mV at _32270_ (28.836, 41.85)

The clones share their gate's enable net, which nobody had repaired since
placement. The added clock buffers raised the power to 43.4 mW, and the
rails ran 5.4 um between M5 straps.

2.3 Pass 003c
-------------

``repair_design`` now runs after the tree, hold is repaired with 20 ps of
margin, and the partition's M5 straps stand 2.7 um apart. Hold and IR drop
passed (0.40% on VDD). Sign-off reported::

   fail setup/func/SS: -0.011729 ns (at least 0), u_table.u_way_3.u_macro/rd_out[50] to u_table.write_entry[42]$_SDFF_PP0_/D; 3 of 6035 endpoints miss
   fail slew/func/SS: 6 pins over; worst u_table.u_gate_write.u_icg_region_1/ENA 0.3275 ns (at most 0.32)

The SRAM's clock arrived at 308 ps against 234 ps at the capturing register.
Its own buffer, fed from the top of the ungated subtree, drives the pin's
25 fF through 46 um of wire (62 ps). The enable nets were repaired to the
limit at placement and gained 7 ps in routing. An ECO pass on the routed
database (``flow/eco.tcl``) resized two cells and did not recover the SRAM
path, because the miss lies in the clock.

2.4 Pass 003d
-------------

Each SRAM buffer is now fed one level further up the tree while its pin
arrives more than 10 ps after the registers' mean (the four pins came to 233
to 256 ps against 249 ps), and ``repair_design`` keeps 10% of slew margin.
Sign-off passed every check but ``record``::

   figures: ... cell_area_um2=3656.3 wire_length_um=1.2846e+05 power_mw=43.727 period_ns=0.952 setup_slack_ns=0.002698 hold_slack_ns=0.010202

An ECO stage (``flow/eco.tcl``) was tried on this pass's routed database. Its
detailed route stopped with ``Error: checkConnectivity break, net
cfg_wdata[20]`` and a segmentation fault, after 235,403 markers in its first
iteration, so the stage stays outside the default chain (``make
eco-partition``) and the final views come from ``7_2_route``.

3 Open
======

The plan's clock targets are missed at the routed partition: insertion at
most 260 ps (311 ps at the latest register, 267 ps mean) and skew at most
60 ps (84.5 ps), both at SS from ``flow/report_targets.tcl``. Sign-off's own
clock checks (port skew within 47.6 ps of the mean, clock slew) pass. The
ECO stage's crash is not diagnosed.
