================================================
024: release run of release 1.1 (commit 8bc19d0)
================================================

1 Run
=====

``make signoff`` ran from a clean clone of commit ``8bc19d0`` with an empty
build folder, at eight threads, from 16:49 to 18:05.

.. code-block:: text

   16:49:33 start partition-flow
   17:36:19 top-flow: PASS
   17:36:19 partition-signoff: SIGNOFF PASS rse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   17:54:57 top-signoff: SIGNOFF OPEN kohuhu_rse (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own-checks: PASS, handoff: PASS, images: PASS
   RELEASE RUN DONE

The clone had no lock folder beside it, so sign-off's ``lock`` check had
nothing to compare at either level.

The run time of 76 minutes is that of one machine, and a repeat from a
fresh clone of commit ``8d5702a`` with an empty build folder took 97
minutes, with every figure of the README unchanged.

2 Results
=========

The partition came out as in runs 018 to 022. The top repeats run 023: the
tree, global-route and ECO stages inserted the same 1,178, 110 and 49 hold
buffers, and flat timing gives the same figures to the tenth of a
picosecond. Sign-off leaves only ``ir`` (``tool:`` row) and the die-area
goal open at the top.

.. table:: Release run figures (sign-off, extracted, unless marked)

   =======================================  ===============  ===============
   Figure                                   Partition        Top
   =======================================  ===============  ===============
   Sign-off                                 PASS, 27         OPEN, 26 pass
   Setup at SS                              +3.1 ps          +20.2 ps
   Hold at FF                               +13.4 ps         +10.0 ps
   Slew and capacitance misses              0                0
   Static drop, sign-off, VDD / VSS         0.363 / 0.319%   2.76 / 2.55%
   Static drop, ``make ir-spread``          n/a              1.117 / 1.190%
   Power at TT                              43.8 mW          269.0 mW
   Cells after routing (``make targets``)   25,176           23,351
   =======================================  ===============  ===============

.. table:: Clock and flat timing, runs 022 and 024

   ====================================  ============  ============  ==========
   Figure                                Run 022       Run 024       Target
   ====================================  ============  ============  ==========
   Partition ``clk`` pins, SS            315.4-338.5   332.4-341.6   300 +- 10
   Top registers, SS                     484.7-568.0   506.6-554.4   500 to 590
   Latest register of the hierarchy, SS  573.8         576.9         595
   Skew across the hierarchy, SS         89.0          70.3          100
   Skew across the hierarchy, FF         80.7          70.4          100
   Flat setup, SS (whole design)         -7.5          +7.3          0
   Flat hold, FF (whole design)          +7.9          +10.0         0
   ====================================  ============  ============  ==========

Every boundary group of every instance met in flat timing; the worst is the
``match_`` hold of ``u_partition_1`` at +12.6 ps. ``make targets`` gives the
pins at 330.6 to 339.9 ps, 9.4 ps apart.

.. image:: img/top_clock.png

The top's routed clock nets of run 024 (``make images``).

3 Worst paths
=============

The worst path of each timing check of the release run is given below, in
the ``func`` mode. Each comes from the run's own reports in its build
folder, which hold every path in full: sign-off's ``SS/setup.rpt`` and
``FF/hold.rpt`` under ``signoff/rse_partition/timing/func/`` and
``signoff/kohuhu_rse/timing/func/``, and flat timing's
``flat/flat_timing_ss.txt`` and ``flat/flat_timing_ff.txt``. The excerpts
leave rows out but change none. Sign-off reports in ns, flat timing in ps.
Flat timing was also re-timed at each corner from run 024's netlists and
SPEF files, with its SDC and Liberty files, and gave the same two paths at
+7.32 and +10.03 ps. The sign-off paths were not re-timed.

The six paths are listed in the table below.

.. table:: Worst paths of run 024, ``func`` mode

   ====================  ===========================================================  =========================================================  ==========
   Check                 Startpoint                                                   Endpoint                                                   Slack (ps)
   ====================  ===========================================================  =========================================================  ==========
   Partition, setup, SS  ``rst_n`` (input)                                            ``u_coefficients.u_gate_read.u_icg_region_0`` (ENA)        +3.1
   Partition, hold, FF   ``g_transform[1].u_position_0.result[25]``                   ``g_transform[2].u_position_0.stage1_carry_low[14]`` (SI)  +13.4
   Top, setup, SS        ``u_result_queue.read_pointer[1]``                           ``out_base_id[21]`` (output)                               +20.2
   Top, hold, FF         ``u_result_queue.valid_q``                                   ``u_control.read_byte[4]`` (SI)                            +10.0
   Flat, setup, SS       ``u_partition_2/g_transform[3].u_position_0.stage2_sum[2]``  ``u_partition_2/g_transform[3].u_position_0.result[31]``   +7.3
   Flat, hold, FF        ``u_result_queue.valid_q``                                   ``u_control.read_byte[4]`` (SI)                            +10.0
   ====================  ===========================================================  =========================================================  ==========

3.1 Partition setup at SS
-------------------------

The first path of the partition's ``setup.rpt``. The input delay of 360 ps
counts from the mean clock arrival, taken at one reference register.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_coefficients.u_gate_read.u_icg_region_0
             (rising clock gating-check end-point clocked by clk)
                       0.0203    0.0010    0.2357 ^ g_transform[2].u_position_1.stage1_carry_high[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.3600    0.5957 v input external delay
        8   22.5374    0.1147    0.0502    0.6475 v input1943/Y (BUFx2_ASAP7_75t_L)
       40   37.7001    0.0403    0.0942    0.7416 v load_slew531/Y (BUFx16f_ASAP7_75t_L)
       27   36.5670    0.0336    0.0542    0.7958 v load_slew530/Y (BUFx16f_ASAP7_75t_R)
       18   21.5112    0.0412    0.1160    0.9118 v load_slew529/Y (BUFx12_ASAP7_75t_R)
                                           0.9787   data arrival time
                       0.0204    0.0005    1.0812 ^ u_coefficients.u_gate_read.u_icg_region_0/CLK (ICGx1_ASAP7_75t_R)
                                -0.0694    0.9818   library setup time
                                           0.9818   data required time
                                           0.0031   slack (MET)

The path is set by the 360 ps budget of the ``reset`` group (*Kohuhu-RSE
Integration Notes*, section 3.3) and by the four buffers that fan ``rst_n``
out as a synchronous reset (315 ps), ahead of a clock-gating check with 69 ps
of setup. A registered copy of the reset inside the partition, driving the
tree from a flop, would take the budget out of the path at the cost of one
``clk`` cycle of reset latency. It is a candidate for a later speed grade and
changes no figure of this release. In flat timing the reset boundary of
every instance meets by 65.6 ps or more, so the budget rather than the top
sets this figure.

3.2 Partition hold at FF
------------------------

The first path of the partition's ``hold.rpt``.

.. code-block:: text

   Startpoint: g_transform[1].u_position_0.result[25]$_DFF_P_
   Endpoint: g_transform[2].u_position_0.stage1_carry_low[14]$_DFF_P_
                       0.0065    0.0002    0.1144 ^ g_transform[1].u_position_0.result[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.2580    0.0193    0.0310    0.1453 v g_transform[1].u_position_0.result[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    2.0639    0.0091    0.0182    0.1635 v hold3846/Y (BUFx2_ASAP7_75t_R)
                       0.0091    0.0004    0.1639 v g_transform[2].u_position_0.stage1_carry_low[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1639   data arrival time
                       0.0234    0.0068    0.1382 ^ g_transform[2].u_position_0.stage1_carry_low[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1462   clock uncertainty
                                -0.0030    0.1432   clock reconvergence pessimism
                                 0.0074    0.1505   library hold time
                                           0.1505   data required time
                                           0.0134   slack (MET)

The path is a scan stitch between two clock-gate branches
(``u_clock_gate_result`` at launch, ``u_clock_gate_stage1`` at capture,
24 ps apart), held by one buffer that the partition's 20 ps hold repair
margin placed, and it needs no further work.

3.3 Top setup at SS
-------------------

The first path of group ``clk`` in the top's ``setup.rpt``, the worst of
all groups (``asynchronous`` +403.0 ps, ``path delay`` +535.5 ps,
``reg_clk`` +1,934.7 ps). The output delay of 380 ps counts from the mean
clock arrival, taken at one reference register, which the report shows as
the capture clock.

.. code-block:: text

   Startpoint: u_result_queue.read_pointer[1]$_SDFF_PN0_
   Endpoint: out_base_id[21] (output port clocked by clk)
                       0.0169    0.0014    0.5255 ^ u_result_queue.read_pointer[1]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
        2    3.2359    0.0214    0.0457    0.5712 v u_result_queue.read_pointer[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
       34   32.1375    0.0278    0.0280    0.5992 v load_slew1677/Y (BUFx16f_ASAP7_75t_SL)
       38   35.5175    0.0397    0.0533    0.6525 v load_slew1676/Y (BUFx16f_ASAP7_75t_R)
       38   33.7984    0.0308    0.0461    0.8876 v load_slew1669/Y (BUFx16f_ASAP7_75t_SL)
        1    1.0834    0.0151    0.0267    1.0070 ^ _17661_/Y (OA21x2_ASAP7_75t_L)
        1   10.0126    0.0649    0.0471    1.0541 ^ output152/Y (BUFx2_ASAP7_75t_L)
                                           1.0547   data arrival time
                       0.0155    0.0009    1.4849 ^ u_voter.gen_column[1].gen_partition[1].hit_17[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.3800    1.0749   output external delay
                                           1.0749   data required time
                                           0.0202   slack (MET)

The read pointer selects the result queue's read multiplexer and fans out
to some 240 loads through seven BUFx16f buffers (316 ps), ahead of four
levels of multiplexer and the output buffer, against the 380 ps budget of
the result port. A head register in the result queue, so that the result
port is driven by a flop, would take the tree and the multiplexer out of
the port path. It is a candidate for a later speed grade and changes no
figure of this release.

3.4 Top hold at FF
------------------

The first path of group ``clk`` in the top's ``hold.rpt``, the worst of all
groups (``reg_clk`` +11.2 ps, ``asynchronous`` +22.6 ps). The next path,
from ``u_result_queue.gen_entry[5].base_id[5]`` to
``u_result_queue.gen_entry[1].base_id[5]``, also shows +0.0100 ns.

.. code-block:: text

   Startpoint: u_result_queue.valid_q$_SDFF_PN0_
   Endpoint: u_control.read_byte[4]$_SDFF_PN0_
                       0.0107    0.0009    0.3297 ^ u_result_queue.valid_q$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.0870    0.0184    0.0313    0.3610 v u_result_queue.valid_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                       0.0184    0.0002    0.3612 v u_control.read_byte[4]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3612   data arrival time
                       0.0109    0.0010    0.3738 ^ u_control.read_byte[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3818   clock uncertainty
                                -0.0355    0.3463   clock reconvergence pessimism
                                 0.0049    0.3512   library hold time
                                           0.3512   data required time
                                           0.0100   slack (MET)

The path is a direct scan stitch whose capture clock arrives 44 ps later,
35.5 ps of which is common-path pessimism given back. It sits at the top's
10 ps hold repair margin and needs no further work.

3.5 Flat setup at SS
--------------------

Section "Worst setup path, whole design" of ``flat_timing_ss.txt``.

.. code-block:: text

   Startpoint: u_partition_2/g_transform[3].u_position_0.stage2_sum[2]$_DFF_P_
   Endpoint: u_partition_2/g_transform[3].u_position_0.result[31]$_DFF_P_
    564.20  564.20   clock network delay (propagated)
     53.53  617.73 v u_partition_2/g_transform[3].u_position_0.stage2_sum[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     48.48  734.63 v u_partition_2/_33234_/Y (OR4x1_ASAP7_75t_L)
     64.99  931.66 v u_partition_2/_33276_/Y (OR5x1_ASAP7_75t_L)
     44.26 1195.90 v u_partition_2/_33291_/Y (AO221x1_ASAP7_75t_L)
     33.41 1405.85 ^ u_partition_2/_33300_/Y (XNOR2x2_ASAP7_75t_L)
           1405.88   data arrival time
    470.08 1422.08   clock network delay (propagated)
     45.78 1437.86   clock reconvergence pessimism
    -24.66 1413.20   library setup time
           1413.20   data required time
              7.32   slack (MET)

The path runs through the final adder of a multiply-add stage, 21 cells
and 788 ps, and is launched on the stage-2 clock-gate branch 94 ps after
the capture clock, of which 46 ps is common-path pessimism given back.
Every instance has the same path at +7.32 ps, and the partition's own
sign-off lists it fourth (+7.3 ps). The RTL describes that adder as a
Sklansky tree of five prefix levels, so a synthesis that keeps the tree
would be tried next, again for a later speed grade.

3.6 Flat hold at FF
-------------------

Section "Worst hold path, whole design" of ``flat_timing_ff.txt``.

.. code-block:: text

   Startpoint: u_result_queue.valid_q$_SDFF_PN0_
   Endpoint: u_control.read_byte[4]$_SDFF_PN0_
    329.70  329.70   clock network delay (propagated)
     31.35  361.04 v u_result_queue.valid_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      0.20  361.24 v u_control.read_byte[4]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
            361.24   data arrival time
    373.81  373.81   clock network delay (propagated)
      8.00  381.81   clock uncertainty
    -35.50  346.31   clock reconvergence pessimism
      4.90  351.21   library hold time
            351.21   data required time
             10.03   slack (MET)

This is the top's sign-off hold path of section 3.4, with the same clock
arrivals to the hundredth of a picosecond, and it needs no further work.

3.7 Input without delay
-----------------------

Flat timing counts one input without delay at both corners
(``inputs_without_delay 1``), and its ``check_setup`` listing names it as
``rst_n``. The port has no input delay by design. The core reset section of
``constraints/kohuhu_rse.shared.sdc`` bounds its paths to one core period
from the pin (``set_max_delay 952 -ignore_clock_latency``) and removes its
hold check, because it is asserted asynchronously and released through the
core reset synchronizers (*Kohuhu-RSE Integration Notes*, sections 3.2 and
3.5). Flat timing reads that bound, since ``constraints/kohuhu_rse.func.sdc``
sources the shared file. The re-timing at SS times ``rst_n`` in the ``path
delay`` group, worst at the recovery check of
``u_register_port.u_core_reset_synchronizer`` with +535.5 ps, as sign-off
does. No constraint is missing. ``flow/flat_timing.tcl`` now names each such
input in its report (``design kohuhu_rse input_without_delay rst_n``) and
fails when ``check_setup`` names fewer inputs than it counts. Run again on
run 024's files, it gives every other figure of both reports unchanged.

4 Not run
=========

The partition's port testbench was added after commit ``8bc19d0`` and is
not part of this run; CI runs it. Nothing else of the release run was left
out.
