.. ===========================================================================
.. budgets.rst: partition port budgets and their revision record
.. ===========================================================================

========================
Partition Port Budgets
========================

1 Design
========

Every copy of ``rse_partition`` is closed against one set of port budgets,
given in ``constraints/rse_partition.shared.sdc``. A budget counts from the
mean clock arrival at the partition's own registers, taken by
``at_mean_arrival clk`` once the clock tree is built, and before that from the
ideal clock. The same numbers hold for all six placements at the top, so each
one is taken from the placement that is worst for it.

Every partition input is captured by a register next to the port, and every
output is driven by a register, so the partition needs little of the cycle at
its boundary. The budgets therefore give the top nearly all of it. The top
launches the broadcast from the register at the spine centre, and it captures
the lookup result and the configuration read-back in registers in the spine.

The budgets were written once from the floorplan (sections 2 to 4) and
revised once, per port group, from the first flat run on a routed top
(section 6). The revised set is the one in force at the 1.05 GHz grade. The
1.10 GHz grade has a set of its own (section 7).

2 Geometry
==========

The partition measures 153.36 by 79.92 um with its ports on the north edge,
and the top places three columns at x = 12, 177.36 and 342.72 um with a
spine between the rows (12 um in the first plan, 20 um since run 014, which
adds about 4 um to each wire below). The spine centre is at x = 254.04 um. The table below
gives, for each port group, the farthest port from the spine register that
serves it, with wires taken along the spine.

.. table:: Longest boundary wire per port group

   ============================  ===================  ===============  =========
   Port group                    Register at the top  Worst copies     Wire (um)
   ============================  ===================  ===============  =========
   ``fp_*`` inputs               broadcast, centre    0 and 3          207
   ``cfg_*`` inputs, ``rst_n``   spine, centre        0 and 3          221
   ``match_*`` outputs           match capture        2 and 5          185
   ``cfg_rdata``, ``cfg_busy``   spine, centre        0 and 3          221
   ============================  ===================  ===============  =========

The nearest ports are those of copies 1 and 4, about 8 um from the spine
registers.

3 Delays
========

The figures below are from the kit's LVT Liberty at the slow corner (SS,
0.63 V, 100 C) and the fast corner (FF), with the 5% derate applied. A
repeated wire on M4 and M6 with BUFx4 repeaters every 70 um costs about
0.96 ps/um at SS and half of that at FF.

.. table:: Cell and wire delays used in the budgets

   ===================================  ========  ========
   Item                                 SS (ps)   FF (ps)
   ===================================  ========  ========
   DFFHQNx1 clock to output             63        28
   DFFHQNx1 setup                       18        14
   DFFHQNx1 hold                        9         9
   Repeated wire, per 100 um            96        48
   ===================================  ========  ========

The first clock plan, from which these budgets were derived, put the
partition clock pins at 300 ps and the partition registers at a mean of
about 530 ps (the plan now puts the pins at 335 ps, *Kohuhu-RSE
Specification*, section 3.2), while the top's own registers are
clocked between 500 and 590 ps. A top register can therefore launch up to
60 ps after, and capture up to 30 ps before, the partition's mean. At FF
these offsets scale to 31 and 16 ps.

4 Budgets
=========

An input budget is the top's launch offset, clock to output and wire. An
output budget is the wire, the capture register's setup and its early
capture. The minimum budgets use the nearest copy at FF, with the offsets in
the direction that shortens the path.

.. table:: Derivation of the budgets

   ============  =================================  ==========  ===========
   Budget        Sum                                Total (ps)  Set (ps)
   ============  =================================  ==========  ===========
   Input, max    60 + 63 + 212                      335         340
   Input, min    -16 + 28 + 2                       14          10
   Output, max   212 + 18 + 30                      260         260
   Output, min   2 - 9 - 31                         -38         -40
   ============  =================================  ==========  ===========

The inputs are every ``fp_*`` and ``cfg_*`` input, ``rst_n`` and the test
inputs. The outputs are ``cfg_rdata``, ``cfg_busy``, every ``match_*`` output
and ``scan_out``. ``instance_index`` is tied to a constant at the top, so its
paths are not timed. The negative minimum output budget means that each
partition output must reach its port at least 40 ps after the mean clock
arrival at FF, which the flow's hold repair provides.

5 Caveats
=========

The wire figure is an estimate from the Liberty tables and the platform's
layer resistance and capacitance, not from extracted layouts. The SRAM has
only a typical view, so paths through it carry a 10% derate. The budgets are
to be checked against the first flat run at both corners and then revised
once, with the old and new values and each copy's worst boundary slack kept
in ``runs/``.

6 Revision record
=================

6.1 Reference run
-----------------

The first flat run on a top that routes clean was run 016. It showed the
``cfg_*`` inputs of columns 0 and 1 missing setup by up to 139.3 ps, but
the cause was at the top. The ``cfg_valid`` net, one INVx4 driving all six
instances, reached ``u_partition_0`` with a transition of 1.49 ns after
499 ps of wire, because the partition's views carried no transition limit
on their inputs and the top's repair did not buffer such nets. A partition
trial against budgets derived from run 016 ended at -57.7 ps, because a
710 ps budget on ``fp_valid`` leaves no time before the clock-gate enable
that it drives. Run 016 is therefore kept as the slack before the revision,
and the budgets are derived from run 017.

In run 017 every data input of the partition's views carries a limit of
80 ps (``flow/abstract.tcl``), which adds at most 17 ps into the first cell
at SS. The top was rebuilt on these views with run 016's partition, routed
without a marker, and timed flat with extracted parasitics, setup at SS and
hold at FF.

6.2 Method
----------

For every instance and port group ``flow/flat_timing.tcl`` reports what the
top takes of the cycle, counted like the budgets from the mean clock arrival
at that instance's registers (midway between early and late). An input's
figure is its data arrival just inside the pin, latest at SS and earliest at
FF. An output's figure is the delay that the top needs after the pin, taken
from the required time at the cell that drives the pin.

``flow/rebudget.py`` reads the two reports and takes each budget from the
instance that is worst for it. The maximum budgets get 20 ps of setup
margin and the minimum budgets 10 ps of hold margin, which covers the 4 to
6 ps by which hold inside an instance reads worse in flat timing than
alone. Values are rounded outwards to 5 ps. The script writes the set
between the markers of ``constraints/rse_partition.shared.sdc`` and the
matching entries of ``signoff/rse_partition.toml``, whose ``*`` entry is
the loosest of the groups. ``instance_index``, which has no figure,
keeps the budget that the SDC holds. The script's input is kept in
``tests/cases/rebudget_run017_ss.txt`` and ``rebudget_run017_ff.txt``, and
``make rebudget-check`` confirms that the committed set follows from it.

The first set gave one budget to every input. Run 017 shows that the
inputs differ too much for that. ``fp_last`` arrives up to 763 ps after the
mean clock where ``fp_valid`` and ``fp_first`` take at most 414 ps, and
``fp_valid`` drives clock-gate enables, which are clocked about 120 ps
before the registers. The inputs are therefore budgeted in seven groups.

6.3 Old and new budgets
-----------------------

The table below gives both sets in ps, with the worst instance's figure in
run 017 that each new value comes from.

.. table:: Budget revision, from run 017

   ==================================  ========  ========  ============  ========  ========  ============
   Port group                          Min, old  Min, new  Worst FF      Max, old  Max, new  Worst SS
   ==================================  ========  ========  ============  ========  ========  ============
   ``fp_valid``, ``fp_first``          10        15        25.2 (0)      340       435       413.6 (5)
   ``fp_last``                         10        225       236.5 (2)     340       785       763.4 (3)
   ``fp_value*``, ``fp_mask``,         10        15        27.5 (3)      340       605       583.7 (5)
   ``fp_chunk_id``
   ``cfg_valid``, ``cfg_write``,       10        65        77.4 (5)      340       530       507.3 (3)
   ``cfg_clear``
   ``cfg_addr``, ``cfg_wdata``         10        65        75.1 (5)      340       650       626.7 (3)
   ``rst_n``                           10        40        51.1 (0)      340       360       336.7 (5)
   ``scan_in``, ``scan_en``,           10        30        44.7 (0)      340       485       463.1 (4)
   ``test_mode``
   ``cfg_rdata``, ``cfg_busy``         -40       0         11.0 (2)      260       635       613.2 (3)
   ``match_*``                         -40       -65       -53.7 (1)     260       645       624.5 (5)
   ``scan_out``                        -40       -40       -28.1 (0)     260       515       492.5 (2)
   ``instance_index`` (tied)           10        10        none          340       340       none
   ==================================  ========  ========  ============  ========  ========  ============

The reasons for the changes are these.

* Every maximum input budget grows because the top's broadcast and
  configuration registers sit in the spine and their nets reach the
  partitions of columns 0 and 2 through 200 um or more of repeated wire.
  ``fp_last`` is the latest, at 475 to 763 ps.
* The maximum output budgets grow because the top's capture registers for
  ``match_*`` and the read-back sit in the spine, up to 220 um from the
  pins. The partition's outputs are driven by registers, so it meets the
  new budgets with the same logic.
* The minimum input budgets rise because no input reaches any instance
  less than 25 ps after its mean clock at FF, and ``fp_last`` and the
  configuration inputs not less than 75 ps. The partition then needs less
  hold padding on those inputs, which gives their setup paths back the
  padding's delay.
* The minimum budget of ``match_*`` falls because the top holds the
  results of column 1 until 54 ps after that partition's mean clock at
  FF, where the first set allowed 40 ps.
* ``instance_index`` is tied to a constant at the top, so flat timing has
  no figure for it, and it keeps the first set. A trial that gave it the
  loosest input budget of the other groups (360 ps) missed by 11.1 ps on
  its paths into the coefficient clock-gate enables.

6.4 Boundary slack before and after
-----------------------------------

Each instance's worst boundary slack by port group before the revision is
listed below in ps, from run 016 with the first set of budgets.

.. table:: Worst boundary slack before the revision, run 016

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    46.8    -139.3  84.8    228.0   295.2   0.9     259.1   33.1    18.9    16.0
   u_partition_1    -5.6    -105.4  324.0   39.7    295.2   135.9   138.3   21.5    153.9   116.1
   u_partition_2    -56.5   113.2   115.4   29.3    128.4   188.6   146.2   38.1    145.0   26.0
   u_partition_3    46.0    -139.2  86.0    222.3   303.0   -1.9    266.4   33.5    19.6    114.4
   u_partition_4    -22.0   -114.8  335.6   36.1    303.0   137.3   120.7   21.2    154.0   115.9
   u_partition_5    -56.1   186.9   111.7   28.6    149.4   191.0   151.6   36.6    145.5   40.5
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The reference run 017, still with the partition closed against the first
set, gave the figures below.

.. table:: Worst boundary slack, run 017 (first set of budgets)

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

After the revision the partition was closed against the new set and the
top rebuilt on its views in the release run (run 018), and flat timing met
at both corners: setup +7.3 ps at SS and hold +5.5 ps at FF, both inside
the partitions. Every boundary group of every instance met, as listed below
in ps.

.. table:: Worst boundary slack after the revision, release run (run 018)

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    112.4   137.3   70.3    209.5   373.8   16.1    184.9   48.4    52.8    18.1
   u_partition_1    180.9   296.7   311.1   105.1   342.3   146.9   102.5   11.5    147.4   94.4
   u_partition_2    138.3   155.2   79.5    42.5    171.2   169.2   51.6    17.3    177.6   40.2
   u_partition_3    111.6   123.2   54.6    208.8   378.3   13.5    185.5   49.0    53.5    100.5
   u_partition_4    205.4   296.2   304.4   104.4   352.6   137.6   84.1    9.1     148.1   94.5
   u_partition_5    137.2   227.7   62.9    40.9    157.7   168.0   42.5    17.5    179.3   57.2
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======


6.5 Boundary slack of release 1.3
---------------------------------

The set has not been revised since run 018. Flat timing of the top released
in release 1.3 (run 028, the top with its MIN_VOTES change, at 0.952 ns) met
at both corners, with every boundary group of every instance met, as listed
below in ps. *Kohuhu-RSE Specification*, section 3.2, derives from these figures how far
each instance's registers may move against the top's.

.. table:: Worst boundary slack at 0.952 ns, run 028

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan  
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    170.0   182.3   27.9    309.8   485.7   49.2    171.4   47.2    88.7    40.8  
   u_partition_1    254.2   307.9   136.4   262.7   292.2   105.7   129.4   32.3    118.5   73.6  
   u_partition_2    143.7   186.5   215.3   30.6    148.8   156.7   27.9    39.0    240.3   22.2  
   u_partition_3    168.5   181.6   28.3    309.1   411.6   53.5    187.4   44.3    89.3    72.2  
   u_partition_4    252.7   340.8   137.8   228.6   338.4   107.8   116.9   27.8    134.6   77.7  
   u_partition_5    142.7   270.6   209.8   29.0    144.7   150.4   22.5    38.1    242.0   41.9  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

7 Speed grade 1.10 GHz
======================

7.1 Derivation
--------------

At the 1.10 GHz grade (``clk`` at 0.909 ns) the budgets of section 6 give the
partition 43 ps less on every boundary path. The top's part of each path is
its own wire, repeater and logic delay along the spine and the column
channels, which the floorplan sets and the period does not. The grade's
budgets are therefore derived from the top's arrivals of release 1.1 (run 024)
by the method of section 6.2, with the same margins of 20 ps for setup and
10 ps for hold, rounded outward to 5 ps. Flat timing was run again on run
024's netlists and SPEF files to report ``match_valid`` apart from the match
data, and gave every other figure unchanged. The script's input is kept in
``tests/cases/rebudget_run024_ss.txt`` and ``rebudget_run024_ff.txt``, the set
in ``constraints/rse_partition_1100.budgets.sdc`` and
``signoff/rse_partition_1100.toml``, and ``make rebudget-check`` confirms that
the set follows from the input (``flow/rebudget.py --grade 1100``).

The grade's first set kept one group for the match outputs, as section 6 does.
Its maximum came from ``match_valid``, which the top gates into its capture
clock-gate enables along the spine (649.7 ps behind the pin of
``u_partition_5``), and its minimum from the match data, which the top captures
beside each partition and holds until 61.6 ps after the mean clock at FF. A
partition trial through routing against that set, before any closure run,
left the data outputs 6.3 ps short of hold with 10 ps of setup slack, because
at SS the output path takes about 2.5 times its FF delay and a hold buffer
costs more setup than the 126 ps window held. The set in force budgets
``match_valid`` and the data apart. It was written before the grade's
partition was closed, and it has not been revised.

7.2 Budgets
-----------

The grade's budgets are listed below in ps, with the worst instance's figure
in run 024 that each comes from.

.. table:: Budgets of the 1.10 GHz grade, from run 024

   ==================================  ========  ============  ========  ============
   Port group                          Min       Worst FF      Max       Worst SS
   ==================================  ========  ============  ========  ============
   ``fp_valid``, ``fp_first``          55        65.5 (0)      475       451.2 (5)
   ``fp_last``                         210       222.5 (2)     745       722.1 (3)
   ``fp_value*``, ``fp_mask``,         60        70.8 (3)      555       531.5 (5)
   ``fp_chunk_id``
   ``cfg_valid``, ``cfg_write``,       55        66.1 (5)      525       504.9 (3)
   ``cfg_clear``
   ``cfg_addr``, ``cfg_wdata``         50        62.4 (5)      590       568.8 (3)
   ``rst_n``                           85        96.9 (0)      315       294.5 (5)
   ``scan_in``, ``scan_en``,           30        42.7 (2)      435       413.7 (2)
   ``test_mode``
   ``cfg_rdata``, ``cfg_busy``         15        29.3 (2)      650       628.0 (2)
   ``match_valid``                     -60       -48.7 (1)     670       649.7 (5)
   ``match_hit``, ``match_id``         -75       -61.6 (4)     405       381.0 (0)
   ``scan_out``                        -65       -51.8 (0)     545       521.9 (2)
   ``instance_index`` (tied)           10        none          340       none
   ==================================  ========  ============  ========  ============

7.3 Boundary slack
------------------

The grade's first flat run on this set was that of run 026, whose 1.10 GHz
partition missed only a clock slew limit at sign-off. Every boundary group
of every instance met, as listed below in ps, with setup at SS and hold at
FF. The whole design met by +1.3 ps at SS, on a path from ``out_ready`` into
the result queue's head register at the top, and by +10.0 ps at FF.

.. table:: Worst boundary slack at 0.909 ns, run 026

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan  
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    143.3   161.7   131.4   264.7   366.1   34.6    169.0   29.3    87.6    52.6  
   u_partition_1    264.6   281.8   240.0   200.6   262.3   85.8    121.4   15.3    125.8   110.0 
   u_partition_2    176.8   161.7   301.7   65.1    95.1    132.2   52.1    26.5    201.3   55.7  
   u_partition_3    142.8   153.4   128.4   264.3   374.2   35.0    172.3   14.7    88.0    72.8  
   u_partition_4    286.8   281.1   242.8   199.9   281.4   85.0    102.5   13.8    126.5   109.9 
   u_partition_5    176.2   229.8   294.7   63.7    108.6   131.1   42.1    25.7    202.8   63.9  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

No boundary group needed more of the cycle than the set gives it, so the set
was not revised. The release run (run 027) gave the figures below.

.. table:: Worst boundary slack at 0.909 ns, run 027

   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Instance         fp      cfg     match   rst_n   scan    fp      cfg     match   rst_n   scan  
                    setup   setup   setup   setup   setup   hold    hold    hold    hold    hold  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
   u_partition_0    115.0   158.1   56.4    224.9   395.7   41.2    179.9   39.8    112.7   44.9  
   u_partition_1    232.6   289.1   182.1   170.5   311.7   84.9    134.3   25.9    139.9   81.8  
   u_partition_2    129.7   155.1   269.8   19.0    133.6   139.3   49.6    35.3    226.9   28.6  
   u_partition_3    114.5   154.0   61.1    224.2   360.4   41.1    172.4   37.0    113.4   48.9  
   u_partition_4    231.6   288.1   183.0   169.8   335.7   88.2    114.8   28.3    140.6   96.7  
   u_partition_5    128.6   228.5   265.3   21.8    165.5   140.2   42.2    35.4    226.7   47.0  
   ===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
