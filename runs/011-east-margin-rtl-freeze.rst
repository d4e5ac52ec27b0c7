============================================
011: east margin within 12 um, RTL freeze
============================================

1 Changes
=========

The die width is now rounded down to whole sites instead of up, so that the
east margin measures 11.95 um instead of 12.01 um against the 12 um at
most of the specification (commit ``872d031``). Everything else is run
009's RTL and flow. The
top was built from synthesis with ``DROUTE_END_ITER=3 make final-top`` and
signed off with ``--record`` in both modes. The RTL freeze is declared with
this run (*Kohuhu-RSE Specification*, section 1.4).

2 Results
=========

The 54 nm narrower die moved the placement, and the global-route overflow
came out 7,202 higher than in run 009. Run 010 had already shown that run
009's RTL gives the same figures at four and eight threads, so this is the
spread between placements of one netlist, and no figure below is credited
to the margin change.

.. table:: Run 011 against run 009

   ==========================================  ===============  ===============
   Figure                                      Run 009          Run 011
   ==========================================  ===============  ===============
   Top cells, synthesized                      18,330           18,330
   Placed setup / hold, ideal clocks           +0.8 / -10.1 ps  -2.0 / -10.5 ps
   Balance buffers, hold buffers               662, 1,034       838, 118
   Cells after the tree                        22,848           23,063
   Setup / hold after the tree                 -13.1 / +8.6 ps  -20.0 / +6.7 ps
   Top registers / partition pins, mean        600 / 358 ps     604 / 360 ps
   Global-route demand                         704,669          702,543
   Global-route overflow                       40,088           47,290
   Router markers, iterations 0 to 3           24,475           27,304
   East margin                                 12.01 um         11.95 um
   ==========================================  ===============  ===============

The router's lines::

   [INFO DRT-0199]   Number of violations = 168395.
   [INFO DRT-0199]   Number of violations = 57890.
   [INFO DRT-0199]   Number of violations = 36535.
   [INFO DRT-0199]   Number of violations = 27304.
   [INFO DRT-0267] cpu time = 03:44:50, elapsed time = 00:32:05

``signoff run signoff/kohuhu_rse.toml --record`` on the routed database,
both modes::

   SIGNOFF OPEN kohuhu_rse (not signed off): 23 passed; open: routing, ir,
   drc, lvs, slack, electrical

The same 23 checks pass as in run 009, and ``record`` wrote the run's
figures to ``runs/signoff.csv``. Setup misses by 1,239 ps at SS on
``cfg_wdata`` into ``u_partition_4`` and hold by 74 ps at FF on
``fp_first`` into ``u_partition_0``, both on detoured routes. The static
drop is 4.35% on VDD (30.4 mV at a repeater in channel A; this record
first gave 4.07%, a figure carried over from run 008) and 4.49% on VSS, and LVS finds 110 shorts in the
unfinished route. The open items and their figures are in
``signoff/pending``, and ``img/top_route.png`` now shows this run.

3 Own checks
============

``make own-checks`` ran on this run's routed top and the signed-off
partition. The scan shift simulation passes through every chain of both
levels (top: eight chains of 2,648 to 2,650 flops and one of 75), and the
four-state runs pass on the RTL and on both routed netlists. ``make
targets`` reads the four column channels as 12.00, 12.00, 12.00 and
11.95 um, which meets the specification, and the extracted clock arrivals
on the unfinished routing as 737 to 834 ps at the top's registers and 549
to 646 ps at the partition pins. Flat timing gives the following figures.

.. table:: Flat timing of run 011

   =======================================  ===============  ===============
   Figure                                   SS (setup)       FF (hold)
   =======================================  ===============  ===============
   Cells, top and six instances             173,891          173,891
   Worst slack, whole design                -1,976.3 ps      -75.9 ps
   Worst slack, top registers               -427.6 ps        -8.0 ps
   Worst slack, top outputs                 -24.7 ps         -4.3 ps
   Worst boundary slack, instances 0 to 5   -1,976.3 ps      -75.9 ps
   Worst slack inside each instance         +3.2 ps          +10.8 ps
   Skew inside each instance                57.4 ps          38.7 ps
   Skew of the top's clk registers          97.3 ps          63.1 ps
   Skew across the hierarchy                202.8 ps         137.3 ps
   =======================================  ===============  ===============

The boundary misses come from routes that detour around the centre column
(instances 0, 1, 3 and 4 at -1,919 to -1,976 ps, instances 2 and 5 at
-1,195 ps). Skew across the hierarchy is worse than in run 009 (139.1 and
111.5 ps), with the extracted arrivals of the unfinished routing.

4 RTL freeze
============

Four changes aimed at the spine's traffic have now been made or tried:
the byte-serial voter (run 007), the voter built by column (run 008), delay
cells and start positions (run 009), and fingerprint copies and a column
winner (run 010, dropped). None brought the top to a clean route at
12 um, and the spread between placements of one netlist (40,088 and 47,290
here) is as large as most of their effects. The routing miss is therefore
listed in ``signoff/pending`` with its best figure (13,669 markers after
three router passes, run 008) and its cause (run 010, section 3), and the
RTL is frozen at the RTL of commit ``531dd80``. A later RTL change, such
as the recency path that run 010 points to, needs that reason and a record.

5 Not done
==========

The top was not routed to completion, so its DRC, LVS, slack and
electrical figures describe an unfinished route. The partition was not
rebuilt, because nothing in its files changed.
