===========================================
027: release run of release 1.2, two grades
===========================================

1 Run
=====

``make signoff`` (eight threads) and ``make signoff GRADE=1100`` (seven
threads) ran side by side from one clean clone of commit ``8392df4`` with an
empty build folder. Before the tops' sign-off began, the clone was
fast-forwarded to commit ``5925738`` and later to ``84b3de1``, which change
only the top configurations' mutant settings and the top's ECO stage.

The steps and their times (UTC) are listed below. The first top sign-off of
each grade, started at 03:57, found the ECO stage's new slew step at fault at
1.05 GHz (52 pins over 320 ps, from a buffer that took all the loads of a
``scan_en`` branch) and 1 pin 2.9 ps over at 1.10 GHz. The run was stopped
at 04:14, the ECO stage limited to nets of at most four loads (commit
``84b3de1``), and each top was taken again from its routed database through
the ECO and final stages, then signed off, checked and handed off with the
commands of ``tests/release/signoff.sh``. The partitions, their sign-off and
their views are those of the run's first part, whose inputs that commit
does not change.

.. table:: Release run steps, run 027

   ============================  ==============  ==============
   Step                          1.05 GHz        1.10 GHz
   ============================  ==============  ==============
   Partition flow                02:51 to 03:10  02:51 to 03:10
   Partition sign-off            03:10 to 03:57  03:10 to 03:57
   Top flow to routing           03:12 to 03:57  03:12 to 03:57
   Top ECO and final stage       04:15 to 04:25  04:15 to 04:26
   Top sign-off                  04:25 to 04:53  04:26 to 04:56
   Own checks, hand-off, images  04:53 to 05:05  04:56 to 05:08
   ============================  ==============  ==============

Both grades ran side by side on 15 threads of one machine, beside a CI run
at low priority during the first part, so the times are those of a shared
machine. A run of one grade alone, from a clean clone to its hand-off,
therefore takes about 100 minutes (runs 024 and 026).

2 Results
=========

The figures of both grades are listed below. Sign-off's figures are on
extracted parasitics, and the own checks' come from the same databases.

.. list-table:: Release run figures, run 027
   :header-rows: 1

   * - Figure
     - 1.05 GHz grade
     - 1.10 GHz grade
   * - Partition sign-off
     - SIGNOFF PASS, 27 checks pass
     - SIGNOFF PASS, 27 checks pass
   * - Partition setup at SS
     - +7.6 ps
     - +22.4 ps
   * - Partition hold at FF
     - +13.4 ps
     - +12.0 ps
   * - Partition static drop
     - 0.312% on VDD, 0.270% on VSS
     - 0.383% on VDD, 0.313% on VSS
   * - Partition clock insertion
     - 259.9 ps latest, 235.5 ps mean
     - 251.1 ps latest, 235.9 ps mean
   * - Partition skew
     - 43.4 ps
     - 32.9 ps
   * - Partition cells
     - 20,992 synthesized, 26,829 routed
     - 20,992 synthesized, 26,474 routed
   * - Top sign-off
     - SIGNOFF OPEN, 26 checks pass; open: ir, goals
     - SIGNOFF OPEN, 26 checks pass; open: ir, goals
   * - Top setup at SS
     - +17.4 ps
     - +6.5 ps
   * - Top hold at FF
     - +9.6 ps
     - +10.0 ps
   * - Top cells
     - 18,437 synthesized, 23,800 routed
     - 18,437 synthesized, 23,822 routed
   * - SLVT share
     - partition 0.6%, top 5.3%
     - partition 0.5%, top 5.6%
   * - Flat setup at SS
     - +18.0 ps
     - +6.5 ps
   * - Flat hold at FF
     - +9.6 ps
     - +10.0 ps
   * - Latest register from the top's clk pin
     - 592.5 ps
     - 575.2 ps
   * - Skew across the hierarchy
     - 92.7 ps at SS, 68.2 ps at FF
     - 72.3 ps at SS, 66.6 ps at FF
   * - Partition clk pins
     - 332.4 to 344.6 ps, 12.1 ps apart
     - 322.9 to 336.9 ps, 14.1 ps apart
   * - Top register arrival
     - 499.7 to 555.2 ps
     - 502.9 to 558.2 ps
   * - Power at TT, partition
     - 44.2 mW
     - 45.4 mW
   * - Power at TT, top
     - 272.0 mW
     - 279.4 mW

Both partitions are signed off, and each top leaves open only the two items
that the specification lets stand: sign-off's ``ir`` check on its ``tool:``
row, with the stand-in meeting the limit, and the die-area goal of the
20 um spine. Both grades' partitions have the outline of release 1.1
(153.36 x 79.92 um, 12,257 um2), and their pins. Sign-off's own top drop
reads 2.7837% and 2.5754% on VDD and VSS at 1.05 GHz and 2.858% and 2.6441% at
1.10 GHz.

The top's mutant draws leave three survivors at both grades, numbered as
sign-off numbers them: 97, the read counter's clear in
``rse_coefficients`` (line 194), and 103, the datapath reset copy stuck at
1, which the partition's reset bench catches but the top's bench does not
reach, and 109, the settle count of ``rse_control`` (top 100 of release
1.1's draw). The partition's draws leave survivor 32 at both grades, the
read counter that never counts down (partition 34 of release 1.1's draw).

3 Worst paths
=============

The worst setup path at SS and the worst hold path at FF of each level and
of flat timing are given below for each grade, in the ``func`` mode, as
excerpts of sign-off's ``SS/setup.rpt`` and ``FF/hold.rpt`` and of flat
timing's reports. Sign-off reports in ns and flat timing in ps. The
excerpts leave rows out but change none.

None of run 024's three worst paths leads its report any more. The
partition's ``rst_n`` path to the coefficient read gate and the top's path
from the result queue's read pointer to ``out_base_id`` are gone from the
first pages of the reports, and the multiply-add's final adder no longer
sets flat timing. What limits each path now is said below each pair of
excerpts.

3.1 Partition, 1.05 GHz
-----------------------

.. code-block:: text

   Startpoint: instance_index[0] (input port clocked by clk)
   Endpoint: u_coefficients.read_shift[4]$_DFF_P_
                       0.0151    0.0003    0.2357 ^ u_coefficients.active_b[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.3400    0.5757 ^ input external delay
        1    0.7940    0.0139    0.0018    0.5775 ^ instance_index[0] (in)
       18   33.8846    0.1315    0.0403    0.6178 ^ input2417/Y (BUFx3_ASAP7_75t_SL)
        2    2.7281    0.0673    0.0828    0.7006 v _18631_/Y (INVx1_ASAP7_75t_SL)
       12   18.9072    0.0817    0.0597    0.7603 v place2030/Y (BUFx2_ASAP7_75t_SL)
        2    2.9555    0.0648    0.0493    0.8096 ^ _20205_/Y (NAND2x1_ASAP7_75t_L)
       12   25.6777    0.0634    0.0387    0.8483 ^ place2006/Y (BUFx6f_ASAP7_75t_L)
        2    7.7468    0.1039    0.0847    0.9330 v _20352_/Y (OAI21x1_ASAP7_75t_L)
        1    0.7153    0.0213    0.0677    1.0007 v _20626_/Y (AO222x2_ASAP7_75t_L)
        1    0.9492    0.0187    0.0365    1.0372 v _20628_/Y (OR3x1_ASAP7_75t_L)
        1    0.5977    0.0179    0.0362    1.0734 v _20629_/Y (AO221x1_ASAP7_75t_L)
        1    0.6667    0.0148    0.0222    1.0956 v _20630_/Y (OA21x2_ASAP7_75t_L)
                       0.0148    0.0001    1.0957 v u_coefficients.read_shift[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0957   data arrival time
                       0.0209    0.0013    1.1512 ^ u_coefficients.read_shift[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.1212   clock uncertainty
                                 0.0000    1.1212   clock reconvergence pessimism
                                -0.0179    1.1033   library setup time
                                          -1.0957   data arrival time
                                           0.0076   slack (MET)

.. code-block:: text

   Startpoint: fp_value1[6] (input port clocked by clk)
   Endpoint: beat_value1[6]$_DFF_P_
                       0.0094    0.0007    0.1164 ^ u_coefficients.active_a[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0150    0.1314 v input external delay
        1    0.6682    0.0066    0.0006    0.1320 v fp_value1[6] (in)
        1    0.5021    0.0047    0.0119    0.1439 v hold3245/Y (BUFx2_ASAP7_75t_R)
        1    0.4536    0.0042    0.0094    0.1533 v input2413/Y (BUFx2_ASAP7_75t_L)
        1    0.6042    0.0049    0.0113    0.1646 v hold3246/Y (BUFx2_ASAP7_75t_R)
                       0.0049    0.0000    0.1646 v beat_value1[6]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
                                           0.1646   data arrival time
                       0.0110    0.0020    0.1375 ^ beat_value1[6]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                                 0.0080    0.1455   clock uncertainty
                                 0.0000    0.1455   clock reconvergence pessimism
                                 0.0058    0.1512   library hold time
                                          -0.1646   data arrival time
                                           0.0134   slack (MET)

The setup path starts at ``instance_index``, which the top ties to a
constant, through the strapped coefficient table into the read-back shift
register, against the 340 ps budget of the tied inputs. The strapped values
now also feed the staging select of the reset copies, which adds a level to
the path. Flat timing does not see it, since the input is constant at the
top. The hold path is a data input held by two hold buffers against the
``fp_data`` group's 15 ps minimum budget.

3.2 Partition, 1.10 GHz
-----------------------

.. code-block:: text

   Startpoint: u_table.match_valid$_DFF_P_
   Endpoint: match_valid (output port clocked by clk)
                       0.0202    0.0015    0.2301 ^ u_table.match_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    1.9391    0.0365    0.0691    0.2992 v u_table.match_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    5.3685    0.0725    0.0416    0.3408 ^ _18319_/Y (INVx1_ASAP7_75t_L)
        1    0.5776    0.0114    0.0346    0.3754 ^ place1083/Y (BUFx3_ASAP7_75t_L)
        1   10.1897    0.0661    0.0458    0.4212 ^ output2605/Y (BUFx2_ASAP7_75t_L)
                       0.0662    0.0014    0.4226 ^ match_valid (out)
                                           0.4226   data arrival time
                       0.0154    0.0002    1.1450 ^ g_transform[2].u_position_0.stage2_carry[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.1150   clock uncertainty
                                 0.0000    1.1150   clock reconvergence pessimism
                                -0.6700    0.4450   output external delay
                                          -0.4226   data arrival time
                                           0.0224   slack (MET)

.. code-block:: text

   Startpoint: u_table.write_entry[154]$_SDFF_PP0_
   Endpoint: u_table.u_way_3.u_macro
                       0.0095    0.0008    0.1214 ^ u_table.write_entry[154]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2   11.4732    0.0735    0.0489    0.1703 ^ u_table.write_entry[154]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    6.1841    0.0455    0.0260    0.1963 v _18570_/Y (INVx1_ASAP7_75t_L)
                       0.0344    0.0022    0.1984 v u_table.u_way_3.u_macro/wd_in[1] (fakeram_256x64)
                                           0.1984   data arrival time
                                 0.0080    0.1394   clock uncertainty
                                -0.0030    0.1364   clock reconvergence pessimism
                                 0.0500    0.1864   library hold time
                                          -0.1984   data arrival time
                                           0.0120   slack (MET)

The setup path is ``match_valid``, a flop, an inverter and two buffers,
against the 670 ps output budget of the grade's ``match_valid`` group. The
hold path ends at an SRAM data pin, whose typical-only view asks 50 ps of
hold with the 10% derate.

3.3 Top, 1.05 GHz
-----------------

.. code-block:: text

   Startpoint: u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_
   Endpoint: out_valid (output port clocked by clk)
                       0.0171    0.0014    0.5212 ^ u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
        1    1.1273    0.0289    0.0665    0.5877 ^ u_reset_pipeline.u_reset_synchronizer.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
        2   13.8445    0.0952    0.0623    0.6500 ^ _22677_/Y (OA21x2_ASAP7_75t_L)
        2   16.0632    0.0420    0.0432    0.6931 ^ load_slew1603/Y (BUFx6f_ASAP7_75t_L)
        4   37.4911    0.0798    0.0416    0.7347 v _22678_/Y (INVx6_ASAP7_75t_R)
        1   37.1465    0.0294    0.0636    0.7983 v wire364/Y (BUFx16f_ASAP7_75t_R)
        5   27.1250    0.0249    0.0968    0.8951 v wire363/Y (BUFx16f_ASAP7_75t_SL)
        2    6.1516    0.0367    0.1016    0.9967 v _22830_/Y (AND2x2_ASAP7_75t_L)
        1   10.0128    0.0493    0.0536    1.0503 v output187/Y (BUFx2_ASAP7_75t_L)
                       0.0493    0.0006    1.0509 v out_valid (out)
                                           1.0509   data arrival time
                       0.0145    0.0009    1.4782 ^ u_voter.gen_column[2].gen_partition[0].recency_high[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.4482   clock uncertainty
                                 0.0000    1.4482   clock reconvergence pessimism
                                -0.3800    1.0682   output external delay
                                          -1.0509   data arrival time
                                           0.0174   slack (MET)

.. code-block:: text

   Startpoint: u_control.command_wdata[20]$_DFF_P_
   Endpoint: u_result_queue.gen_entry[2].result[39]$_DFF_P_
                       0.0105    0.0013    0.3282 ^ u_control.command_wdata[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    5.3450    0.0347    0.0393    0.3675 v u_control.command_wdata[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0352    0.0022    0.3697 v u_result_queue.gen_entry[2].result[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3697   data arrival time
                       0.0082    0.0002    0.3814 ^ u_result_queue.gen_entry[2].result[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3894   clock uncertainty
                                -0.0329    0.3565   clock reconvergence pessimism
                                 0.0036    0.3601   library hold time
                                          -0.3697   data arrival time
                                           0.0096   slack (MET)

The setup path runs from the core reset synchronizer, whose output gates
``out_valid`` at once when ``rst_n`` falls, through four buffers across the
east end to the result port, against its 380 ps budget. The hold path is a
scan stitch into the result queue at the top's 10 ps hold margin.

3.4 Top, 1.10 GHz
-----------------

.. code-block:: text

   Startpoint: u_fingerprint.fp_last$_SDFF_PN0_
   Endpoint: u_fingerprint.u_control_gate.u_icg
                       0.0221    0.0019    0.5147 ^ u_fingerprint.fp_last$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_SL)
        2   11.9801    0.0644    0.0839    0.5986 v u_fingerprint.fp_last$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_SL)
        1   27.6748    0.0310    0.0609    0.6595 v wire1759/Y (BUFx16f_ASAP7_75t_R)
        1   32.5906    0.0217    0.0639    0.7234 v wire1758/Y (BUFx16f_ASAP7_75t_SL)
        3   26.4783    0.0223    0.0806    0.8040 v wire1757/Y (BUFx16f_ASAP7_75t_SL)
        5    8.5189    0.0508    0.0652    0.8692 ^ _15428_/Y (INVx4_ASAP7_75t_SL)
        3   10.1176    0.0283    0.0348    0.9040 ^ wire1628/Y (BUFx6f_ASAP7_75t_L)
        1   30.4251    0.0338    0.0392    0.9432 ^ wire1627/Y (BUFx16f_ASAP7_75t_R)
        2    8.0716    0.0354    0.0883    1.0315 ^ wire1626/Y (BUFx4f_ASAP7_75t_L)
        2    6.9057    0.0295    0.0355    1.0670 ^ load_slew1625/Y (BUFx3_ASAP7_75t_SL)
        1   31.4926    0.0343    0.0386    1.1056 ^ wire1624/Y (BUFx16f_ASAP7_75t_R)
        3    8.1038    0.0339    0.0802    1.1858 ^ wire1623/Y (BUFx4f_ASAP7_75t_L)
        1    3.6987    0.0510    0.0409    1.2268 ^ _29103_/Y (OR3x1_ASAP7_75t_L)
                       0.0511    0.0014    1.2281 ^ u_fingerprint.u_control_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
                                           1.2281   data arrival time
                       0.0275    0.0047    1.2658 ^ u_fingerprint.u_control_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
                                -0.0300    1.2358   clock uncertainty
                                 0.0410    1.2768   clock reconvergence pessimism
                                -0.0423    1.2346   library setup time
                                          -1.2281   data arrival time
                                           0.0065   slack (MET)

.. code-block:: text

   Startpoint: u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_
   Endpoint: u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_
                       0.0078    0.0001    0.3240 ^ u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.5126    0.0156    0.0307    0.3547 ^ u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7001    0.0072    0.0050    0.3596 v _21029_/Y (INVx1_ASAP7_75t_L)
                       0.0072    0.0001    0.3597 v u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3597   data arrival time
                       0.0122    0.0021    0.3692 ^ u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3772   clock uncertainty
                                -0.0326    0.3446   clock reconvergence pessimism
                                 0.0050    0.3497   library hold time
                                          -0.3597   data arrival time
                                           0.0100   slack (MET)

The setup path carries ``fp_last`` from its register in the fingerprint
stage through ten repeaters of long wire and an OR3 into the fingerprint's
own clock-gate enable, 714 ps from the launching clock pin, with 42 ps of
clock-gate setup. The hold path ends at a voter slice register at the top's
10 ps hold margin.

3.5 Flat, 1.05 GHz
------------------

.. code-block:: text

   Startpoint: u_voter.valid_15$_SDFF_PN0_
   Endpoint: u_voter.gen_column[2].gen_partition[1].borrow[0]$_DFF_P_
      0.00  535.33 ^ u_voter.valid_15$_SDFF_PN0_/CLK (SDFHx2_ASAP7_75t_L)
    112.89  648.22 v u_voter.valid_15$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_L)
     35.48  683.70 ^ _15623_/Y (NAND2x1_ASAP7_75t_L)
     35.52  719.22 ^ _15624_/Y (OA211x2_ASAP7_75t_L)
    111.18  830.40 ^ _15625_/Y (AO21x1_ASAP7_75t_L)
    111.10  941.50 ^ _15626_/Y (BUFx2_ASAP7_75t_L)
    138.84 1080.34 ^ _15687_/Y (BUFx2_ASAP7_75t_L)
     96.16 1176.50 ^ _15689_/Y (AND2x2_ASAP7_75t_L)
     84.07 1260.57 ^ _15690_/Y (BUFx2_ASAP7_75t_L)
    100.20 1360.76 ^ _16483_/Y (AO22x1_ASAP7_75t_L)
     30.11 1390.88 v _16484_/Y (AOI21x1_ASAP7_75t_L)
      0.23 1391.11 v u_voter.gen_column[2].gen_partition[1].borrow[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
           1391.11   data arrival time
    -30.00 1399.08   clock uncertainty
     33.76 1432.84   clock reconvergence pessimism
           1432.84 ^ u_voter.gen_column[2].gen_partition[1].borrow[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -23.75 1409.09   library setup time
           -1391.11   data arrival time
             17.98   slack (MET)

.. code-block:: text

   Startpoint: u_control.command_wdata[20]$_DFF_P_
   Endpoint: u_result_queue.gen_entry[2].result[39]$_DFF_P_
      0.00  328.18 ^ u_control.command_wdata[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     39.31  367.49 v u_control.command_wdata[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      2.18  369.68 v u_result_queue.gen_entry[2].result[39]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
            369.68   data arrival time
      8.00  389.44   clock uncertainty
    -32.90  356.54   clock reconvergence pessimism
            356.54 ^ u_result_queue.gen_entry[2].result[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      3.56  360.10   library hold time
           -369.68   data arrival time
              9.58   slack (MET)

The whole design's worst setup path now lies in the top's voter, from a
stage valid to a recency borrow of column 2, and the multiply-add's final
adder no longer appears among the worst paths. The hold path is the top's
sign-off hold path of section 3.3.

3.6 Flat, 1.10 GHz
------------------

.. code-block:: text

   Startpoint: u_fingerprint.fp_last$_SDFF_PN0_
   Endpoint: u_fingerprint.u_control_gate.u_icg
      0.00  514.65 ^ u_fingerprint.fp_last$_SDFF_PN0_/CLK (SDFHx3_ASAP7_75t_SL)
     83.93  598.58 v u_fingerprint.fp_last$_SDFF_PN0_/QN (SDFHx3_ASAP7_75t_SL)
     60.88  659.46 v wire1759/Y (BUFx16f_ASAP7_75t_R)
     63.91  723.37 v wire1758/Y (BUFx16f_ASAP7_75t_SL)
     80.65  804.02 v wire1757/Y (BUFx16f_ASAP7_75t_SL)
     65.15  869.17 ^ _15428_/Y (INVx4_ASAP7_75t_SL)
     34.83  903.99 ^ wire1628/Y (BUFx6f_ASAP7_75t_L)
     39.18  943.18 ^ wire1627/Y (BUFx16f_ASAP7_75t_R)
     88.31 1031.49 ^ wire1626/Y (BUFx4f_ASAP7_75t_L)
     35.49 1066.97 ^ load_slew1625/Y (BUFx3_ASAP7_75t_SL)
     38.63 1105.60 ^ wire1624/Y (BUFx16f_ASAP7_75t_R)
     80.23 1185.83 ^ wire1623/Y (BUFx4f_ASAP7_75t_L)
     40.93 1226.76 ^ _29103_/Y (OR3x1_ASAP7_75t_L)
      1.36 1228.11 ^ u_fingerprint.u_control_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)
           1228.11   data arrival time
    -30.00 1235.79   clock uncertainty
     41.05 1276.84   clock reconvergence pessimism
           1276.84 ^ u_fingerprint.u_control_gate.u_icg/CLK (ICGx2_ASAP7_75t_SL)
    -42.26 1234.58   library setup time
           -1228.11   data arrival time
              6.47   slack (MET)

.. code-block:: text

   Startpoint: u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_
   Endpoint: u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_
      0.00  323.99 ^ u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     30.68  354.66 ^ u_voter.gen_column[0].gen_partition[0].id_low[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      4.95  359.62 v _21029_/Y (INVx1_ASAP7_75t_L)
      0.07  359.69 v u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
            359.69   data arrival time
      8.00  377.23   clock uncertainty
    -32.59  344.64   clock reconvergence pessimism
            344.64 ^ u_voter.gen_column[0].gen_partition[0].slice_id_top[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      5.04  349.68   library hold time
           -359.69   data arrival time
             10.01   slack (MET)

Both paths are the top's sign-off paths of section 3.4, the ``fp_last``
path to the fingerprint's clock-gate enable and a voter slice register.

4 Own checks and not run
========================

The own checks ran on each grade's routed databases and netlists of this run
(``make own-checks``), and each passed: the scan shift simulation through
every chain of both levels, flat timing at SS and FF, ``make targets``, the
four-state runs on the RTL and on both routed netlists, and ``make
ir-spread``. ``make handoff-grade`` built 20 files for the 1.05 GHz grade
and 22 for the 1.10 GHz grade, and ``make images`` drew the pictures below.
Every boundary group of every instance met in flat timing at both grades,
the worst by 22 ps at 1.05 GHz and by 19 ps at 1.10 GHz (*Partition Port
Budgets*, section 7.3). ``make targets`` reports the plan's clock targets
that are missed in the README's open list.

.. image:: img/top_route.png

The routed top of the 1.05 GHz grade (``make images``), and below that of
the 1.10 GHz grade.

.. image:: img/top_route_1100.png

Not run: the partition's ECO stage, which is outside its chain at both
grades, and the equivalence proofs and co-simulations of the changed units,
which run in CI. The release run's clone had no lock folder beside it, so
sign-off's ``lock`` check was not applicable.
