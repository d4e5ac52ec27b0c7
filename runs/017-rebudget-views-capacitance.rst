=====================================================================
017: input transition limits, the rebudget, and the top's capacitance
=====================================================================

1 Cause of run 016's boundary misses
====================================

Run 016's flat timing showed the ``cfg_*`` inputs of columns 0 and 1 missing
setup by up to 139.3 ps. The path shows that the cause was at the top, not
in the budgets. One INVx4 drove ``cfg_valid`` to all six instances, and the
net reached ``u_partition_0`` after 499 ps of wire with a transition of
1.49 ns:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        6  120.9  333.7   47.2  673.0 ^ _15325_/Y (INVx4_ASAP7_75t_L)
                 1488.7  499.2 1172.2 ^ u_partition_0/hold2734/A (BUFx2_ASAP7_75t_R)
        1    0.5   65.3  220.9 1393.2 ^ u_partition_0/hold2734/Y (BUFx2_ASAP7_75t_R)

The partition's Liberty views carried no transition limit on their inputs,
and their constraints are scalars, so neither the top's repair nor its
sign-off saw the slow edge. ``flow/abstract.tcl`` now puts ``max_transition``
of 80 ps on every data input of each view (commit ``e3440a3``).

2 Top on the new views (run 017a)
=================================

The top was rebuilt from its scan stage on the new views, with run 016's
partition. Placement repair inserted 1,664 buffers on 435 nets (894 on 345
in run 016). The repair at global route left -19.3 ps of setup and -11.3 ps
of hold once its 512 hold buffers were legalized, so the top now repairs a
second time on the new routes (commit ``3221d53``), which gave +3.2 and
+9.9 ps with no overflow. Detailed routing ended with no marker. After
extraction the flow read -72.4 ps of setup and +7.1 ps of hold, with about
60 slew misses on voter nets.

Flat timing of run 017a, with the first set of budgets, is the reference for
the rebudget. Every boundary group of every instance met except
``fp_*`` of columns 0 (-17.0 and -17.8 ps), and ``cfg_*`` rose from -139.3
to +67.9 ps at worst.

.. table:: Worst boundary slack, run 017a (ps)

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    -17.0   81.5    130.6   217.3   340.2   37.0    210.8   12.7    51.7    51.3
   u_partition_1    39.4    217.9   345.1   59.3    340.2   178.7   96.8    9.3     171.3   115.9
   u_partition_2    124.9   139.8   126.3   28.5    172.8   189.6   89.2    21.2    174.0   76.9
   u_partition_3    -17.8   67.9    124.4   211.7   327.2   40.6    221.1   3.5     52.5    75.8
   u_partition_4    64.7    243.4   375.9   47.2    327.2   171.0   79.1    5.9     171.9   116.0
   u_partition_5    123.9   218.1   120.3   26.8    175.5   188.7   88.0    20.0    175.9   93.8
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

3 Rebudget
==========

``flow/flat_timing.tcl`` now reports what the top takes of each port group,
from each instance's mean register clock arrival, and ``flow/rebudget.py``
writes the budgets from it (*Partition Port Budgets*, section 6). The first
derivation, from run 016, was tried on the partition and failed at
-57.7 ps: a 710 ps budget on all ``fp_*`` inputs leaves ``fp_valid`` no time
before the clock-gate enables that it drives, which are clocked about
120 ps before the registers. A run with one group per pin showed why.
``fp_last`` arrives up to 763 ps after the mean clock, but ``fp_valid`` and
``fp_first`` at most 414 ps, so the inputs are now budgeted in seven groups.

The second derivation, from run 017a, was tried on the partition in a
scratch build. It ended at -11.1 ps, and every miss started at
``instance_index``, which the script had given the loosest input budget of
the other groups (360 ps). That input is tied at the top and has no flat
figure, so it keeps the first set's 340 ps (commit ``3c28170``). Every other
boundary path of that trial met by 53 ps or more, and hold by +15.3 ps.

4 Capacitance at global route (run 017b)
========================================

The setup and slew misses after routing sat on nets whose extracted wire
capacitance exceeded the global-route estimate. A sample of one net in seven
of the top's nets above 5 fF, 400 nets, gave these ratios of extracted to
estimated wire capacitance:

.. table:: Extracted over estimated wire capacitance, run 017a

   ======================  =========
   Statistic               Ratio
   ======================  =========
   Median                  1.11
   Upper quartile          1.20
   90th percentile         1.27
   Sum over the sample     1.09
   The 60 slew misses      1.00 to 1.42, mean 1.21
   ======================  =========

The top's slew and setup repair at global route now see the platform's M2
to M7 capacitance times 1.2, the upper quartile. Hold repair sees the
platform's values, since more capacitance would hide hold misses (commit
``6e34837``). The run was restarted from run 017a's tree stage.

.. table:: Top, runs 017a and 017b (flow figures, SS setup and FF hold)

   ===============================  ==========  ==========
   Figure                           Run 017a    Run 017b
   ===============================  ==========  ==========
   Global route, setup              +3.2 ps     +25.8 ps
   Global route, hold               +9.9 ps     +8.0 ps
   Global-route overflow            0           0
   Router markers                   0           0
   Extracted, setup                 -72.4 ps    +11.4 ps
   Extracted, hold                  +7.1 ps     +7.3 ps
   Slew misses, extracted           about 60    21
   Cells                            23,760      23,968
   ===============================  ==========  ==========

Of the 21 slew pins, the worst is ``u_partition_4/fp_last`` at 264 ps against
the view's 80 ps, and the rest are voter pins up to 367 ps against 320 ps.

Flat timing of run 017b (still run 016's partition, first budgets) met
setup and hold across the hierarchy, +4.3 ps and +1.2 ps, with every
boundary group positive:

.. table:: Worst boundary slack, run 017b (ps)

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    109.1   81.3    128.8   228.4   316.7   32.4    216.7   42.3    42.2    43.4
   u_partition_1    149.0   242.6   351.2   62.0    316.7   173.3   100.9   21.3    167.9   115.9
   u_partition_2    114.8   126.6   112.7   61.1    148.8   170.7   65.3    40.7    142.3   48.3
   u_partition_3    108.1   65.5    127.3   222.6   323.8   36.1    223.3   40.2    43.2    84.3
   u_partition_4    148.1   250.0   373.0   49.9    323.8   166.2   82.4    20.7    168.4   113.1
   u_partition_5    113.5   193.8   92.0    59.4    163.1   171.9   61.1    41.2    144.2   67.0
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The clock still misses. The latest register of the hierarchy arrives at
615.2 ps against 595 ps, and the skew across it is 106.5 ps at SS, with the
partition pins at 305.5 to 379.8 ps.

.. figure:: img/top_route_017.png

   Routed top, run 017b: cells blue, partitions grey.

5 Other
=======

Sign-off's ``ir`` check was run again with signoff 1.6d on run 016's top
(``--only ir``). It reads 2.75% on VDD and 2.54% on VSS at the partitions'
strap midpoints, as before, so its ``tool:`` row stands.

6 Not done
==========

Neither trial top was signed off; the release run signs off the top rebuilt
on the partition closed against the revised budgets. The ECO stage was not
worked on, and the top's clock trunk was not changed.
