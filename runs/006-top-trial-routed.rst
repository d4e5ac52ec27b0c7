==========================================
006: top trial with 24 um channels, routed
==========================================

1 Run
=====

The requirements allow top channels of 12 um at most, and run 004 showed
that the top does not route in them. To see every other class of violation
at the top while the RTL can still change, the top was taken to GDS and
through sign-off as a trial with 24 um channels (``TOP_CHANNEL=24``). The
committed floorplan keeps 12 um. The RTL is that of commit ``2fea69b`` (the
register port change of review finding 13), and the partition views are
those of run 003d.

Stages 5 to 7_1 of the trial ran with six threads, the rest with eight.

2 Why 12 um does not route
==========================

The clock-tree database of run 004 (12 um channels) was routed globally
again and its placed nets were measured::

   M2              310576        437629          140.91%            19 /  2 / 293950
   M4              490000        423057           86.34%            15 /  2 / 202284
   Total          2417442       1867686           77.26%            49 / 43 / 872772

By half-perimeter its nets hold 603,000 um of horizontal wire, of which nets
30 to 100 um long carry 317,000 um. The spine offers 681 usable horizontal
tracks over 508 um, or 346,000 um, and 208,000 um at the 60% that the
specification allows a cut. Most of the listed overflow lies over the
partitions, where the router detoured nets that found no room in the spine.
The voter holds 19,242 of the top's 25,815 synthesized cells. The horizontal
wire has to fall to about a third, more than a placement setting can be
expected to give, so the top's logic itself must change (*Kohuhu-RSE Specification*, section 1.4).

3 Placement and global route
============================

The die is 556.09 x 183.87 um, and the channels hold 4,224 um2 of cells in
24,682 um2 of rows (17.1%) after the floorplan. Global routing at the
placement density of run 004 (0.65) left its overflow at the spine centre,
where the voter sits (x = 250 to 350 um). A density of 0.45 spread the voter
and halved the overflow, for a worse setup figure after the tree. The table
gives setup at SS and hold at FF, ideal clocks at placement and estimated
parasitics after the tree.

.. table:: Placement density of the trial

   ===============================  ==================  ==================
   Figure                           Density 0.65        Density 0.45
   ===============================  ==================  ==================
   Placed setup / hold              +2.8 / -8.0 ps      +2.1 / -11.3 ps
   Balance buffers                  1,299               2,440
   Top registers, mean              748.8 ps            820.3 ps
   Setup / hold after the tree      -41.8 / -7.8 ps     -224.2 / +12.3 ps
   Cells after the tree             34,482              36,723
   Global-route overflow            51,429              27,791
   M2 overflow                      28,366              12,489
   ===============================  ==================  ==================

The trial continued at 0.45, which ``flow/place_global.tcl`` now uses at the
top. Two faults of the flow showed on the way. At the top, repair under
incremental global routing routed each new buffer again at once, and one
``repair_design`` ran for more than 30 minutes in the spine. Without that
pass, ``repair_antennas``, which finds no diode cell in the kit, dropped the
global routes (EST-0005). The top now keeps the repair of its tree stage
and skips both. Detailed routing then stopped at the fill (DPL-0050, no
SLVT fill), since the top uses SLVT cells; the fill list now has them.

4 Detailed route
================

Detailed routing ran for 16 minutes before its first optimization pass. The
violations fell as follows, at about 13 minutes a pass::

   [INFO DRT-0199]   Number of violations = 86351.
   [INFO DRT-0199]   Number of violations = 41055.
   [INFO DRT-0199]   Number of violations = 33311.
   [INFO DRT-0199]   Number of violations = 20154.

The trial stopped after three passes (``DROUTE_END_ITER=3``), since the
default of 20 would have taken four hours. Of the 20,154 markers, 13,522
lie in the spine and 6,631 over the partitions, all between x = 150 and
400 um: 7,947 shorts, 6,908 end-of-line keep-outs, 2,157 cut spacings and
1,501 metal spacings, spread over M2 to M7.

5 Results
=========

Extracted at the end of the flow (``8_final``), setup is -863.2 ps at SS and
hold -172.8 ps at FF, with 36,723 cells. ``flow/report_targets.tcl`` gives
the following.

.. code-block:: text

   cells                                     36723   15000 planned          recorded
   partition_clk_pin_min_ps                  474.0   290 to 310             missed
   partition_clk_pin_max_ps                  548.5   290 to 310             missed
   top_register_arrival_min_ps               864.6   500 to 590             missed
   top_register_arrival_max_ps              1049.9   500 to 590             missed
   top_register_skew_ps                      185.3   none                   recorded
   column_channels_um                   24.00/24.00/24.00/24.01   12 at most             missed
   spine_um                                  24.00   12 at most             missed

Its channel check had compared the narrowest channel with 12 um as a floor
and called the trial's channels met. It now takes the widest against 12 um
as a ceiling.

The flat timing script (``tests/flat/run.sh ss ff``) on both extracted
netlists gives the table below.

.. table:: Flat timing of the trial

   ===============================  ==============  ==============
   Figure                           SS              FF
   ===============================  ==============  ==============
   Worst slack, whole design        -1,418.0 ps     -177.4 ps
   Top registers                    -305.1 ps       -177.4 ps
   Worst partition boundary         -1,418.0 ps     -177.4 ps
   Inside each partition            +3.2 ps         +10.5 ps
   Skew inside a partition          57.5 ps         38.9 ps
   Skew across the hierarchy        337.8 ps        263.6 ps
   Partition clk pins               476 to 551 ps   n/a
   ===============================  ==============  ==============

The worst path runs from ``u_control.cfg_addr[2]`` to partition 1, with
1,866 ps on one net of the ``cfg_`` bus. The nets that detoured or shorted
in the crowded spine came out of extraction far longer than at global
routing, where they had been repaired. The partition boundaries of
columns 0 and 1 miss by about 1.4 ns and those of column 2 by 0.77 ns.

The scan shift simulation passes on all nine chains of the trial's placed
netlist (``tests/scan/run.sh kohuhu_rse 5_2_place``).

6 Sign-off
==========

``signoff run signoff/kohuhu_rse.toml --record`` ran on the trial in 27
minutes, with feed points regenerated by ``make bumps`` from the trial's
grid (the committed file keeps the 12 um die's), and ended::

   SIGNOFF FAIL kohuhu_rse (not signed off): 15 passed; failed: power, corners, parasitics, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The checks listed as failed passed on the routed trial, and failed only
because ``signoff/pending`` still held rows for them from run 004c. Those
rows are removed. Both modes (``func`` and ``shift``) were timed. The open
checks failed on the lines below, which are now the pending rows::

   fail setup/func/SS: -0.86318 ns (at least 0), u_control.cfg_addr[2]$_DFF_P_/QN to u_partition_1/cfg_addr[2]; 773 of 8616 endpoints miss
   fail hold/func/FF: -0.17276 ns (at least 0), u_partition_1/match_id[15] to u_voter.id_high[63]$_DFF_P_/D; 803 of 8540 endpoints miss
   fail hold/shift/FF: -0.17276 ns (at least 0), u_partition_1/match_id[15] to u_voter.id_high[63]$_DFF_P_/D; 803 of 8536 endpoints miss
   fail port_skew/func/SS/clk: 0.054592 ns (at most 0.0476), u_input_buffer.gen_entry[0].data[2]$_DFF_P_/CLK at 0.823, mean 0.8776; 37 of 506 port registers over
   fail slew/func/SS: 293 pins over; worst wire2036/A 0.896 ns (at most 0.32), u_voter.recency_15[8]$_DFF_P_/SI 0.8565 ns (at most 0.32)
   fail capacitance/func/SS: 55 pins over; worst _32695_/Y 119.2 fF (at most 92.16), _32706_/Y 115.2 fF (at most 92.16)
   fail shorts: 272 shorts: VDD to VSS to _00064_ to _00065_, _03789_ to _08288_ to _09747_ to net726, ...
   fail drop/VDD: 11.854 % (at most 1.5), 83 mV at u_partition_1 (278.046, 38.157)
   fail drop/VSS: 13.325 % (at most 1.5), 93.3 mV at u_partition_0 (100.68, 37.773)
   fail rule/M4.S.2: 730 of 'Min. horizontal spacing between M4 : 40nm' at (283.64, 95.77) in kohuhu_rse, ...
   fail rse_partition: build/signoff/rse_partition/report.json says PASS, but changed since: rtl/rse_register_port.sv

The output-setup miss of ``out_valid`` (-7.3 ps) comes from the core reset
synchronizer's gate. The size check passes, since it counts the 25,809
synthesized cells against the ceiling of 30,000. Power is 269 mW at TT,
with each partition at the 43.73 mW of its own run. The static IR drop of
11.9% and 13.3% is the first figure for review finding 7. The worst points
are the partitions' supply, and a top cell in the spine reads 7.7% on VDD.
The top's supply mesh is M8 and M9 at a 21.6 um pitch with one 1.6 um strap
of each rail, about 7% of each layer for each rail, which sign-off takes at
0.401 ohm a square (0.25 ohm for each um of strap). The share of the drop
that the mesh, the M7 straps and the vias each take is not yet analysed, so
the IR split is not revised. The ``levels`` miss is the partition's own run folder, older than
the register port change. The partition's sign-off was run again for it
and gave SIGNOFF PASS with 27 checks and unchanged figures, after which
``signoff run signoff/kohuhu_rse.toml --only levels`` passes.

7 Not done
==========

The 12 um floorplan, which the requirements set, does not route, and the
trial is no design point. The RTL change that section 2 calls for is not
made. Detailed routing ran three of its passes. The top's clock misses its
arrivals by about 300 ps, and the timing misses above are not repaired.
