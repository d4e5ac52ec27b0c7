======================================================================
026: the 1.10 GHz grade's trials and the first release run of 1.2
======================================================================

1 Changes
=========

Release 1.2 makes the three changes of run 024's worst-path report
(*Kohuhu-RSE Specification*, section 1.4) and adds the 1.10 GHz grade
(section 8): the partition's reset from registered copies of ``rst_n``,
the result port from a head register, and the multiply-add's final adder
mapped as a module of its own. SLVT is allowed in repair at both levels,
and synthesis stays LVT. The trials below were run in copies of the flow,
at seven threads for the 1.10 GHz grade and eight for the 1.05 GHz grade
unless stated.

2 Partition trials
==================

The first trials ran on the released partition RTL. Flattened with its
stage, the final adder came out as a 24-cell chain of MAJ, AO and OA cells,
855 ps from ``stage2_carry[2]`` to ``result[31]`` at placement, +0.9 ps at
0.909 ns (trial a). ABC's default script gives the adder alone the same
chain (838 ps) even at a target of 250 ps, and the top's delay script maps
it in 296 ps. With the adders mapped apart the placed partition met by
+23.9 ps at 0.909 ns with no SLVT cell, and the worst path moved to
``cfg_busy`` (trial b).

.. code-block:: text

   trial a   g_transform[1].u_position_0.result[31]$_DFF_P_/D   856.25  855.38    0.88 (MET)
   trial b   cfg_busy (output)                                  229.00  205.06   23.94 (MET)

Routed against the grade's first set of budgets, which had one group for
the match outputs, the partition met setup by +1.8 ps and missed hold by
6.3 ps on ``match_id`` (trial c). Hold repair, at the tree, at global route
and in an ECO round, added no cell: every buffer would have broken setup
on the same outputs, which had 10 ps left. The group's maximum came from
``match_valid`` and its minimum from the match data, a window of 126 ps,
and at SS the output path takes about 2.5 times its FF delay. With
``match_valid`` budgeted apart (section 7 of *Partition Port Budgets*) the
routed partition met by +16.3 ps and +12.9 ps (trial d). The 1.05 GHz
partition with the adders mapped apart met by +59.2 ps at placement and by
+9.4 ps and +11.3 ps routed, where its worst path after the tree was still
the ``rst_n`` path of run 024 (trial e).

.. table:: Partition trials, flow reports with extracted parasitics once routed

   =====  =====  ==========================================  =========  =========  ===========  ======
   Trial  Grade  Change                                      Setup      Hold       Cells        SLVT
   =====  =====  ==========================================  =========  =========  ===========  ======
   a      1100   release 1.1 synthesis, placed               +0.9 ps    n/a        21,301       0.1%
   b      1100   adders mapped apart, placed                 +23.9 ps   n/a        21,958       0%
   c      1100   b, routed, first budget set                 +1.8 ps    -6.3 ps    26,161       0.4%
   d      1100   b, routed, match_valid apart                +16.3 ps   +12.9 ps   26,008       0.3%
   e      1050   b, routed                                   +9.4 ps    +11.3 ps   26,350       0.3%
   =====  =====  ==========================================  =========  =========  ===========  ======

3 Top trials
============

Two trials took the top at 0.909 ns to global route on the released top RTL
and then with the head register, each on a 1.10 GHz partition of trial d's
kind with the released partition RTL. Both overflowed at global route (447
and 373), at the spine's centre beside the voter of columns 0 and 1, and the
flow stopped with EST-0005, which the flow meets only after a global route
that leaves overflow. Both were built with a synthesis script that had lost
its line keeping the RTL's kept registers (review finding 33), so the top's
three regional reset copies were one flop. The release run's tops, with the
copies kept and the new partition, ended global route without overflow at
both grades. The cause of the trials' overflow was not isolated further.

4 First release run
===================

``make signoff`` and ``make signoff GRADE=1100`` ran side by side from a
clean clone of commit ``1e25744`` (eight and seven threads). The 1.05 GHz
partition signed off, and the 1.10 GHz partition failed one item.

.. code-block:: text

   rse_partition       SIGNOFF PASS: 27 passed        setup +15.1 ps  hold +15.3 ps
   rse_partition_1100  SIGNOFF FAIL: failed: clocks   setup +20.6 ps  hold +7.7 ps
     fail slew/func/TT: 72.249 ps (at most 60), coefficients_copy_n$_DFF_P_/CLK; 4 of 2845 pins over

The four pins are ungated registers near the partition's north edge, on a
leaf net (``clknet_2_1_0_clk_regs``) whose buffer the tree builder placed
up to 85 um away in the middle of the partition, 84 ps of slew at SS after
the tree. The partition's ungated registers are few and lie all over it.
The CTS stage now moves such sinks onto a buffer of their own at their
centre, fed from the net above (commit ``1b4e4c2``). On the same placement
they come out at 26.5 ps of slew at SS and 258.5 ps of latency (258.2
before), and the 1.05 GHz partition has no such net. The release was run
again from a commit with the fix (run 027).

Both tops ended global route without overflow (setup +23.9 ps and +22.6 ps,
hold +8.7 ps and +9.4 ps after repair) and the ECO stage took them to
+11.6 ps and +10.4 ps of setup with 10 ps of hold in the flow's own
report. Their sign-off found three more faults.

.. code-block:: text

   kohuhu_rse       SIGNOFF FAIL: failed: electrical; open: ir, goals
     fail slew/func/SS: 4 pins over; worst _19667_/C 0.3393 ns (at most 0.32), _19673_/A 0.3392 ns (at most 0.32)
   kohuhu_rse_1100  SIGNOFF FAIL: failed: mutants, levels; open: ir, goals
     error run: with no mutant on, run test=transfer,reset=core,seed=7,... of kohuhu_rse_tb does not pass
       on the RTL as Yosys reads it: in_ready or out_valid not low at once when rst_n falls

* The 1.05 GHz top's net ``_03873_`` runs 87 um from an SDFHx1 in the voter
  to two loads and reads 339 ps of slew from the extracted layout, where the
  ECO stage's repair saw 249 ps from placement estimates. The ECO stage now
  reads the extracted slew of every net and buffers each one over 300 ps
  beside its driver before the estimates take over (commit ``15ce19c``): 19
  nets at 1.05 GHz and 20 at 1.10 GHz on these databases.
* In the drawn netlist of the mutant runs the core reset synchronizer's
  asynchronous reset is ``rst_n`` ORed with a mutant select, and the
  Verilator model missed that edge twice in the unmutated run at 0.909 ns.
  The bench passes on the RTL and at gate level, and the same run passes
  with the OR removed by hand. Both top configurations now keep
  ``rse_reset_synchronizer`` as written in the mutant runs (commit
  ``5925738``).
* ``levels`` failed because the 1.10 GHz partition had.

The partition's outline had also come out one 2.16 um step wider than
release 1.1's (155.52 x 79.92 um), because the floorplan sized the core from
the netlist's cell area, which the final adders raised by 1.7%, and the
top's die grew with it to 92,658 um2. The outline is now fixed at release
1.1's 153.36 x 79.92 um (commit ``8392df4``), at 54.0% utilization.

The own checks of this run were left to run at a low priority beside the
next release run and are not counted. Flat timing at 1.05 GHz met by
+11.6 ps at SS and +5.1 ps at FF, and at 1.10 GHz by +1.3 ps at SS, where
the worst path ran from ``out_ready`` into the result queue's head register.
The release was run again from commit ``8392df4`` (run 027).
