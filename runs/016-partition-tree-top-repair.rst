===========================================================
016: partition tree rebuilt, the top routed clean at 20 um
===========================================================

1 Partition
===========

The partition's insertion was 311 ps latest with 84.5 ps of skew after
routing. The skew was not made by routing: the tree stage of run 003d,
measured again on its own database, already read 320.6 ps and 86.8 ps. The
tree builder had balanced the gated branches on its own latency estimate. It
put a BUFx12 ahead of 78 of the 107 clock gates and a chain of seven ahead
of the 26 ungated registers, which then set the maximum:

.. code-block:: text

   sinks 2846 min 226.4 max 311.0 mean 267.4
   u_maximum.maximum_valid$_SDFF_PN0_/CLK 304.8
       delaybuf_17_clk BUFx12 14.1 45.5  ... delaybuf_22_clk BUFx12 142.0 169.8

The flow now removes the builder's delay buffers, splits every gate region
of more than 40 registers, hangs the ungated tree at the gates' level, feeds
each SRAM buffer from the nearest net that drives gates, and pads every
group, the ungated tree and the SRAMs included, on propagated arrivals
(commit ``384eb66``). Clock nets on a non-default rule were not needed,
since routing moved every group by only 5 to 15 ps. The partition was
rebuilt from its tree stage with ``make views-partition``.

.. table:: Partition, runs 003d and 016 (SS, extracted)

   ===========================  ==========  ==========
   Figure                       Run 003d    Run 016
   ===========================  ==========  ==========
   Insertion, latest            311.0 ps    251.0 ps
   Insertion, mean              267.4 ps    236.5 ps
   Skew                         84.5 ps     32.0 ps
   Setup, sign-off              +2.7 ps     +4.2 ps
   Hold, sign-off               +10.2 ps    +14.4 ps
   Static drop, VDD and VSS     0.40% VDD   0.351%, 0.298%
   Cells after routing          25,134      24,983
   Router markers               0           0
   Sign-off                     PASS, 27    PASS, 28
   ===========================  ==========  ==========

``signoff run signoff/rse_partition.toml --record`` gave SIGNOFF PASS with 28
checks. Its timing views were written at SS, TT and FF, each in a session of
its own.

2 Top
=====

The top was built from its scan stage on the new views, with two changes
(commits ``0b21201`` and ``0d1e645``): the row-end straps at the die's west
and east edges start 0.5 um in (run 015's five markers), and the top repairs
slew, setup and hold on global-route parasitics, as the partition does,
with a 10 ps hold margin. At 20 ps of margin a trial on run 015's tree stage
put a buffer on some 2,500 endpoints. The repair added 209 hold buffers and
took setup at global route from -80.6 to -5.8 ps. Global route ended
without overflow, and detailed routing ended with no marker after its
fourth pass.

``signoff run signoff/kohuhu_rse.toml --record`` left setup, electrical, ir
and the die-area goal open. Routing, DRC, LVS, clocks and hold passed, and
their pending rows were stale, which made the verdict SIGNOFF FAIL. The
rows were removed, and the database was judged again after the ECO trial of
section 4 (run 016f, section 5).

.. table:: Top sign-off, runs 015 and 016

   ============  ==========================  ==========================================
   Check         Run 015                     Run 016
   ============  ==========================  ==========================================
   routing       5 markers, 2 shorts         pass
   lvs           1 short                     pass
   slack         setup -83.8 ps, hold -15.0  setup -64.7 ps (37 endpoints, -710 ps);
                 ps, outputs -73.3 ps        hold and outputs pass
   electrical    159 slew, 13 capacitance    141 slew (worst 0.45 ns), 17 capacitance
   ir            2.75%, 2.55%                2.75%, 2.54% (``tool:`` item)
   ============  ==========================  ==========================================

The worst setup path is still ``u_voter.valid_15`` to the recency registers
of column 1, a control register that fans out across the spine.

3 Own checks and flat timing
============================

Scan shift and the four-state runs passed on both routed netlists.
``make ir-spread`` read 1.558% on VDD and 1.533% on VSS, worst at the spine
repeater ``wire358`` (x = 88.6 um). With the partition's own drop the rails
total 1.909% and 1.831% against the 2% of the requirements, and the split is
revised to 0.4% and 1.6% (specification, section 5.2). A trial that rebuilt
the top's grid on the routed database, to try stacks with more cuts, was not
completed: the rebuilt grid was not in one piece for sign-off's check.

.. table:: Clock figures, run 016 (extracted)

   ===========================================  ===============  ============
   Figure                                       Run 016          Target
   ===========================================  ===============  ============
   Partition ``clk`` pins (SS)                  314.3 to 385.2   trunk
   Top registers (SS)                           519.2 to 577.5   500 to 590
   Partition registers (SS)                     519.6 to 622.6
   Latest register of the hierarchy (SS)        622.6            595
   Skew across the hierarchy, SS                103.4            100
   Skew across the hierarchy, FF                70.7             100
   ===========================================  ===============  ============

This is the first flat run on a top that routes clean. Each instance's worst
boundary slack by port group is listed below, setup at SS and hold at FF in
ps. It is the reference for the rebudget.

.. table:: Worst boundary slack by instance and port group, run 016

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

The ``cfg_`` inputs of columns 0 and 1 and the ``fp_`` inputs of column 2
miss setup inside the partitions, which sign-off's Liberty views do not
show. The partition budgets are the first set.

The pins were balanced on placement estimates and come out 70.9 ps apart,
column 1 first, because the trunk reaches columns 0 and 2 through the
spine's centre. A trial trunk that feeds column 0 from the west end (not
kept) balanced the pins to 18 ps at the tree stage, but to only 40.6 ps at
global route, and the top registers came 37 ps later there. Neither the
estimates at placement nor those at global route see a wide-wire rule, so
a faster trunk needs balancing on routed parasitics.

4 ECO
=====

The ECO stage no longer crashes. Extraction rewrote the wires of the
database that the router then read back (2,657 broken nets and a
segmentation fault in run 003d), and it now runs in a session of its own
(commit ``66240ea``). On run 016 it resized 77 cells, added 100 and rerouted
364 nets with no router marker, and took setup from -64.7 to -35.0 ps and
the slew misses from 141 pins to 19. Sign-off then found 31 of the rerouted
nets open, for example ``net3038``, whose M1 pin access at ``_23366_/A``
does not reach ``_15312_/A``. The router does not report such nets. The
stage was taken out of the top's default chain again, and the top's final
stage was rebuilt from ``7_2_route`` (run 016f). On the partition of run
003d the same stage cost 23 ps of setup by rerouting a 21-pin net after one
resize, so it stays out of both chains.

5 Run 016f
==========

The top's final stage was rebuilt from run 016's ``7_2_route`` after the ECO
trial (commit ``c701f44``), with the stale pending rows removed.
``signoff run signoff/kohuhu_rse.toml --record`` gave SIGNOFF OPEN with 25
checks passing, and ir, slack, electrical and the die-area goal open, each
on its pending row. Its figures are run 016's: setup -64.7 ps at SS, hold
+4.6 ps at FF, 268 mW. The own checks gave run 016's figures again.

6 Not done
==========

A trial that repaired the top at global route with margins (60 ps of setup,
30% of slew and 20% of capacitance), so that routing would not undo the
repair, ended global route at -71.7 ps against -5.8 ps without them, after
130 buffers, and was stopped before detailed routing. The margins were not
kept.

The second round of repair that the ECO stage would need, and a check that
fails it on open nets, were not written. The top's trunk was not rebuilt. The rebudget was not
started.
