=========================================================
029: clock margin trials of release 1.4, at both grades
=========================================================

1 Changes
=========

Release 1.4 takes MIN_VOTES into the RTL and plans 15 ps of margin on the
clock insertion and on the skew across the hierarchy (*Kohuhu-RSE
Specification*, section 3.2). The trace of run 027 gave two causes of the
1.05 GHz grade's latest register: the gate ``u_table.u_gate_upper`` was
clocked from a leaf 47 um away, and the middle column's pins arrived about
11 ps after the others behind a whole BUFx2 of padding. The trials below
changed the partition's and the top's tree for these, and were judged after
the tree and at global route, with the partitions also routed. They ran in
copies of the flow at six and five threads (trial a) and at four threads
(trials b and c and the top trial), so their figures differ in detail from
a release run at eight and seven threads.

2 Partition trials
==================

Trial a moves a gate more than 20 um from its leaf to the nearest leaf at
most half as far. Three gates moved at 1.05 GHz, ``u_table.u_gate_upper``
from 46.9 um to 8.1 um, and five at 1.10 GHz. The latest insertion fell
from 259.9 ps to 254.9 ps at 1.05 GHz, where ``early_chunk_id`` below
``u_gate_early_id`` became the latest group. At 1.10 GHz it rose to
256.5 ps: the latest group was ``u_coefficients.read_shift`` below the gate
clone ``u_gate_read.u_icg_region_0``, whose one BUFx2 of padding had taken
it past every unpadded group.

.. code-block:: text

   trial a, 1.10 GHz, latest register
     u_coefficients.u_gate_read.u_icg_region_0_delay_02629/Y (BUFx2_ASAP7_75t_L)   27.3  170.6
     u_coefficients.u_gate_read.u_icg_region_0/GCLK (ICGx1_ASAP7_75t_R)           29.3  200.0
     u_coefficients.read_shift[19]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)                   256.5

Trial b gave the last two buffers of each padding the Vt pair that lands
nearest to the group target, or took the last one out. The 1.10 GHz
insertion fell to 251.8 ps, but setup fell from +20.2 to +5.1 ps at
1.05 GHz and from +14.0 to +3.7 ps at 1.10 GHz. The worst paths were
budgeted inputs, such as ``instance_index[0]`` into
``u_coefficients.read_shift[5]``, whose capture group now arrived earlier,
so the later capture that the whole BUFx2 had given was lost. Trial c keeps
the whole BUFx2 unless it takes a group past the latest unpadded group (the
ceiling, on placement parasitics), and then takes the latest Vt pair below
the ceiling. It met the plan at both grades with the setup of trial a.

.. table:: Partition trials, flow reports and ``make targets`` on extracted parasitics

   =====  =====  ===========================  =========  =========  =========  =========  =========
   Trial  Grade  Change                       Latest     Mean       Skew       Setup      Hold
   =====  =====  ===========================  =========  =========  =========  =========  =========
   028p   1050   release 1.3                  259.9 ps   235.5 ps   43.4 ps    +7.6 ps    +13.4 ps
   a      1050   gates to a nearer leaf       254.9 ps   234.8 ps   34.9 ps    +20.2 ps   +16.4 ps
   b      1050   a, padding to the target     255.6 ps   233.7 ps   34.9 ps    +5.1 ps    +16.0 ps
   c      1050   a, padding below a ceiling   253.7 ps   234.0 ps   33.5 ps    +16.1 ps   +15.9 ps
   028q   1100   release 1.3                  251.1 ps   235.9 ps   32.9 ps    +22.4 ps   +12.0 ps
   a      1100   gates to a nearer leaf       256.5 ps   236.0 ps   39.4 ps    +14.0 ps   +9.6 ps
   b      1100   a, padding to the target     251.8 ps   236.0 ps   33.5 ps    +3.7 ps    +11.6 ps
   c      1100   a, padding below a ceiling   253.9 ps   237.4 ps   35.3 ps    +14.3 ps   +11.1 ps
   =====  =====  ===========================  =========  =========  =========  =========  =========

Run 028's slacks are sign-off's, the trials' the flow's final report.

3 Top trials
============

The top was built with the MIN_VOTES RTL on the partitions of trial a
(1.05 GHz, first) and of trial b (both grades), to global route. Its
columns are padded to the latest column's mean arrival. With the last
BUFx2 of the padding given the Vt that lands nearest, the middle column
still came out 5.6 ps late, since one buffer's Vt spans only about 8 ps.
Choosing the Vt of the last two buffers brought it to 2.5 ps, and the pins'
padding ahead of the trunk root landed 0.3 ps from its target. The figures
below are the tree stage's, on placement parasitics, which read the pins
about 35 ps later than the routed top (run 028: 373.1 ps mean against 332.4
to 344.6 ps routed).

.. table:: Column arrivals after the tree, placement parasitics

   ======================================  ===========  ===========  ===========  ===========
   Top                                     x = 89 um    x = 254 um   x = 419 um   Pins, mean
   ======================================  ===========  ===========  ===========  ===========
   Run 028, 1.05 GHz                       328.1 ps     339.8 ps     327.5 ps     373.1 ps
   Last buffer's Vt, 1.05 GHz              327.9 ps     335.5 ps     326.9 ps     367.3 ps
   Last two buffers' Vt, 1.05 GHz          327.9 ps     332.4 ps     326.9 ps     370.3 ps
   Last two buffers' Vt, 1.10 GHz          328.2 ps     332.7 ps     327.2 ps     366.5 ps
   ======================================  ===========  ===========  ===========  ===========

At global route, after repair, the top met setup by +26.0 ps and hold by
+9.5 ps at 1.05 GHz (run 028's top: +29.0 and +10.0 ps), and by +38.2 and
+9.5 ps at 1.10 GHz (+17.8 and +10.0 ps).

Placement now gives the loads of ``fp_last``'s inverter that lie within
60 um of its register a copy of the inverter beside the register (review
finding F3 of release 1.2). In the trial the enable's OR gate took the copy,
and so did ``u_partition_3``'s ``fp_last`` pin, because the distance is
taken to each load cell's origin, and the partition's origin lies 55 um from
the register. ``u_partition_0``, whose origin is 121 um away, stays on the
inverter among the voter's loads. Both are correct copies of one signal, and
their boundary paths are timed by the top's repair and by flat timing.

.. figure:: img/top_029_gr.png

   The 1.05 GHz top of the trial at global route: cells blue, partitions
   grey.

4 Not done
==========

No trial was routed at the top or signed off. The first release run (run
030) was stopped, and the release run is run 031.
