======================================
015: the top routed in a 20 um spine
======================================

1 Run
=====

The frozen RTL and the partition of run 003d were taken through the whole
top flow with the 20 um spine of run 014 (commit ``192695d``, the flow as
committed, eight threads, ``make final-top``). Global route after the tree
ended without overflow (demand 522,346), and detailed routing came down from
9,117 markers after its first pass to 5 after its fourth stubborn-tile pass,
where it stayed until the twentieth.

All five markers sit at the die's west edge, between a VDD strap and the M4
pins there. The row-end strap of the west margin was copied 0.054 um from
the die edge, and its stack's M4 pads (x = 0.073 to 0.197 um) met the pins
(x = 0 to 0.084 um) of ``in_data[5]``, ``in_id[3]``, ``in_id[17]`` and
``scan_out[7]``:

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:in_id[3]
       bbox = (0.0730, 16.2470) - (0.1970, 16.2480) on Layer M4

Copies at the die's west and east edges now start 0.5 um in (commit
``0b21201``). The fix was checked on the grid alone, where the west VDD
copy's pads stand at x = 0.519 to 0.643 um.

2 Sign-off
==========

``signoff run signoff/kohuhu_rse.toml --record`` ended SIGNOFF FAIL, with 21
checks passing. DRC and the port registers' clock spread passed, so their
pending rows were stale, and that is what failed. The open checks are listed
below against run 013.

.. table:: Top sign-off, runs 013 and 015

   ============  ======================================  ==============================================
   Check         Run 013 (12 um spine)                   Run 015 (20 um spine)
   ============  ======================================  ==============================================
   routing       27,364 router markers                   5 markers, 2 shorts (west edge)
   drc           16 rules, 857 V6.S and more             pass
   lvs           112 shorts                              1 short (VDD to two west pins)
   slack         setup -1,235 ps, hold -52 ps            setup -83.8 ps (109 endpoints), outputs -73.3
                                                         ps, hold -15.0 ps (59 endpoints)
   electrical    382 slew pins at SS                     159 slew pins at SS (worst 0.457 ns), 13
                                                         capacitance pins
   clocks        port spread 49.2 ps                     pass (35.1 ps)
   ir            2.64% VDD, 2.56% VSS                    2.75% VDD, 2.55% VSS
   goals         pass                                    die area 91,491 um2 against 87,500
   ============  ======================================  ==============================================

The worst setup path runs from ``valid_15`` to the recency registers of
column 1 across the spine, and the worst output path from the result
queue's read pointer to ``out_base_id``. The worst hold path is a partition
``match_id`` bit into the voter's slice of column 1. The top flow skipped the
repair at global route, because it had stalled in the 12 um spine, and so
none of these had been repaired after the tree.

3 Own checks
============

``make own-checks`` ran on the routed top. Scan shift, the four-state runs
on the RTL and the netlists, and the targets passed or were recorded as
below. The spread-current drop (``make ir-spread``) read 1.505% on VDD and
1.568% on VSS, at spine cells near x = 80 um, and missed 1.5%.

.. table:: Clock and drop figures, run 015 (SS unless stated)

   =======================================  ===============  ============
   Figure                                   Run 015          Target
   =======================================  ===============  ============
   Partition ``clk`` pins                   291.2 to 357.8   290 to 310
   Top registers                            524.2 to 601.8   500 to 590
   Partition registers (flat)               526.4 to 650.5
   Skew across the hierarchy, SS            126.2            100
   Skew across the hierarchy, FF            89.1             100
   Flat setup, worst (partition boundary)   -176.7           0
   Flat hold, worst (top registers, FF)     -20.6            0
   Spread-current drop, VDD and VSS         1.505%, 1.568%   1.5%
   =======================================  ===============  ============

The pins are balanced on placement estimates at the tree stage and come out
67 ps apart after extraction. Column 1's pins arrive first, because the
trunk reaches columns 0 and 2 through the spine's centre.

The flat run gives each instance's worst boundary slack by port group. The
worst setup slack at SS is on the ``cfg_`` ports of columns 0 and 1
(-176.7 ps at ``u_partition_0`` and ``u_partition_3``), and on the ``fp_``
ports of column 2 (-81.1 ps). The worst hold slack at FF is on the
``match_`` ports of column 1 (-18.9 ps). These are on unrepaired routing and
are not the rebudget's reference.

4 Not done
==========

No ECO ran on this database. ``img/top_015_route.png`` shows the routed
top.
