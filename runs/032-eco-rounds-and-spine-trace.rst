=====================================================
032: top ECO rounds and the 1.10 GHz spine, trials
=====================================================

1 Changes
=========

Release run 031 left the 1.05 GHz top at SIGNOFF FAIL on three electrical
pins, and the 1.10 GHz flat timing 2.3 ps short of hold at FF on
``in_data[15]``, with the FF skew across the hierarchy at 91.6 ps against
the 85 ps target. The trials below ran the top's ECO and final stages again
on copies of run 031's routed databases (``7_2_route.odb``) at eight and
seven threads, with run 031's partitions, and read the result with flat
timing (``tests/flat/run.sh``). The skew was traced on run 031's own
databases.

2 Electrical misses
===================

Both nets were read on run 031's routed database, before the ECO, and on
its final database, with the extraction of each. Sign-off's parasitics
give the same slews as the flow's.

.. table:: The three pins of run 031's electrical failure, 1.05 GHz, SS

   ===================================================  ==============  ============  =========
   Pin                                                  Before the ECO  Final         Limit
   ===================================================  ==============  ============  =========
   ``_22891_/C`` (partition output ``cfg_rdata[4]``)    311.0 ps        333.5 ps      320 ps
   ``u_voter...gen_partition[1].slice_id[19]/D``        278.6 ps        327.0 ps      320 ps
   ``_19350_/Y`` (AOI21x1), slew                        272.2 ps        319.2 ps      n/a
   ``slice_id_next[19]`` net, wire capacitance          21.2 fF         25.0 fF       n/a
   ``cfg_rdata[4]`` net, wire capacitance               39.6 fF         42.4 fF       n/a
   ===================================================  ==============  ============  =========

Neither net was edited by the ECO. Their wire capacitance grew by 7 to 18%
with the ECO's new wires beside them. The ECO's slew pass took nets over
300 ps at a load and left nets driven by a partition out, so it saw
neither. The pass now takes nets over 270 ps at the driver or at any load,
and buffers a partition's output beside its pin (52 nets at 1.05 GHz and
47 at 1.10 GHz on run 031's databases, against 19 and 12).

3 ECO rounds
============

The first trial (a) ran one ECO round with the new pass and with 55 ps of
hold margin on every clk input. At 1.05 GHz the electrical misses were
gone and the stage ended at +15.9 ps, but the hold buffers on
``out_ready`` left that path at +2.1 ps in a session of the slow corner.
At 1.10 GHz the top ended at -16.1 ps on the reset to ``u_partition_5``:

.. code-block:: text

   load_slew1685/Y (BUFx16f_ASAP7_75t_R)       31.6  724.0
   eco_slew_464127/Y (BUFx6f_ASAP7_75t_L)      25.1  749.1
   wire4129/Y (BUFx16f_ASAP7_75t_SL)           74.2  823.3
   load_slew1682/Y (BUFx6f_ASAP7_75t_SL)      116.0  939.3
   u_partition_5/rst_n (rse_partition)          0.7  940.0   slack -16.1

The cells stood where run 031 had them. The net from ``wire4129`` (three
loads, 144 um) had global-route guides on M2 and M3 (M2 8, M3 5, M4 1),
where run 031's had M4 to M6 (M4 6, M5 8, M6 3), and its stage read 116 ps
against 62 ps. A second round (trial b) repaired the path to +15.3 ps on
placement estimates, and extraction gave +2.1 ps. Flat timing then failed
the reset groups of ``u_partition_2`` and ``u_partition_5`` (-27.0 and
-29.7 ps), and hold at FF on ``scan_in[3]`` (-3.1 ps), a test input that had
kept 35 ps of margin.

Trial c is commit ``d02ea98``: two rounds, resistance-aware global routes
in the ECO, 25 ps of setup margin at the top, and 55 ps of hold margin on
the chunk and test inputs (35 ps on ``out_ready``).

.. table:: ECO trials on run 031's routed tops, final stage and flat timing

   =====  =====  =================  ==================  ===================  ======================  ===========
   Trial  Grade  Top setup / hold   Flat setup (SS)     Flat hold (FF)       Skew SS / FF            Electrical
   =====  =====  =================  ==================  ===================  ======================  ===========
   031    1050   +15.8 / +10.0 ps   +15.8 ps            +6.7 ps              67.5 / 76.4 ps          3 pins
   b      1050   +15.9 / +10.0 ps   +15.9 ps            +7.6 ps              68.8 / 75.5 ps          none
   c      1050   +26.2 / +9.8 ps    +17.5 ps            +7.8 ps              68.4 / 75.2 ps          none
   031    1100   +16.7 / +10.1 ps   +14.3 ps            -2.3 ps              72.0 / 91.6 ps          none
   a      1100   -16.1 / +10.0 ps   not run             not run              not run                 none
   b      1100   +2.1 / +10.0 ps    -29.7 ps            -3.1 ps              71.1 / 91.4 ps          none
   c      1100   +25.7 / +10.0 ps   +14.3 ps            +6.3 ps              71.5 / 91.2 ps          none
   =====  =====  =================  ==================  ===================  ======================  ===========

Top figures are the flow's final report, and the electrical column is the
flow's slew and capacitance check on the final extraction. The table of
runs lists the trials as 032a to 032c at 1.05 GHz and 032d to 032f at
1.10 GHz. The layouts are run 031's, whose routed clock nets
``img/top_clock_1100.png`` shows. Sign-off did
not run on the trials. Trial c passes flat timing at 1.05 GHz and fails it
at 1.10 GHz on the FF skew alone.

4 Spine of the 1.10 GHz top
===========================

The top's latest registers at FF are leaf groups on the east half of the
spine (voter column 1, gates ``clk_gated_115``, ``clk_gated_30`` and
``clk_gated_36``). Their padding was set on placement parasitics with a
symmetric spine, and the routed spine is not symmetric:

.. table:: Spine taps, run 031, 1.10 GHz, SS, arrival at the buffer output

   ==========================  ==========  ==========================  ==========
   West                        Arrival     East                        Arrival
   ==========================  ==========  ==========================  ==========
   ``clk_tree_1_0``            288.5 ps    ``clk_tree_1_1``            307.1 ps
   ``clk_tree_2_0``            327.4 ps    ``clk_tree_2_2``            352.2 ps
   ``clk_tree_3_1``            351.5 ps    ``clk_tree_3_4``            385.2 ps
   ==========================  ==========  ==========================  ==========

The root net ``clk_tree_root_net`` (254 um, two loads) was routed mostly on
M2 to M4, though the flow gives the top's clock nets M6 and M7
(``set_routing_layers -clock``). Its guides had M2 48, M3 35, M4 17, M5 9
and M6 3 at 1.10 GHz, and M2 to M5 carried most of it at 1.05 GHz too.
Global routes of run 031's tree database (``6_cts.odb``, 1.10 GHz, four
threads) read with global-route parasitics:

.. table:: Global-route trials on run 031's 1.10 GHz tree database

   ===================================  ===========================  =================  =============  ===============  ========  ========
   Global route                         Root net guides              Taps 1_0 / 1_1     Taps 3_1/3_4   Top registers    Setup     Hold
   ===================================  ===========================  =================  =============  ===============  ========  ========
   as in the flow                       M2 18 to M5 17, M6 8, M7 1   306.4 / 299.5 ps   367.6/374.8    547.1 ps mean    -44.9 ps  +19.5 ps
   spine nets set to CLOCK first        as above                     306.4 / 299.5 ps   367.6/374.8    not read         not read  not read
   ``-critical_nets_percentage 10``     as above                     306.4 / 299.5 ps   367.6/374.8    not read         not read  not read
   ``-resistance_aware``                M6 22, M7 8 (pins 3 each)    235.4 / 237.6 ps   295.9/298.9    464.5 ps mean    -9.4 ps   -51.6 ps
   ===================================  ===========================  =================  =============  ===============  ========  ========

A resistance-aware route puts the spine on M6 and M7 and brings its taps
within 3 ps, but the top's registers then arrive 83 ps earlier while the
partition pins move by 1 to 10 ps (285.1 to 328.8 ps, against 275.5 to
327.8 ps), so the tree's targets, set on placement parasitics, no longer
hold and hold fails by 51.6 ps. It needs the top's tree targets to be set
again and is not in this release.

Trimming the padding of the late groups after routing was also weighed on
run 031. At least 81 leaf groups (811 registers) arrive within 10 ps of the
latest at FF, and 13 of them carry no padding, so removing one BUFx2 from
the padded ones lowers the latest by about 7 ps. That would leave about
84 ps of skew with no margin, at the cost of setup at every trimmed group,
and it was not made.

5 Not checked
=============

The trials ran no sign-off, no GDS and no hand-off. Their thread counts
match a release run, but the partitions and the routed tops are run 031's,
so a release run repeats every figure (run 033).
