.. ===========================================================================
.. integration.rst: hand-off views and hook-up of the sketch engine
.. ===========================================================================

==============================
Kohuhu-RSE Integration Notes
==============================

Kohuhu-RSE is delivered as a hardened top level ``kohuhu_rse`` that contains six
placements of the hardened partition ``rse_partition``. The chip places the top
as one block of 508.09 x 171.99 um, with the chunk input and clock on its west edge and
the result and register ports on its east edge. Its function and ports are given
in *Kohuhu-RSE Specification* and *Kohuhu-RSE Interface*.


1 Hand-off views
================

The views handed to chip integration are listed below. Figures that rest on an
abstract or on a typical-only SRAM model are marked as estimates where they are
reported.

============  =========  ================================================================================
View          Level      Content
============  =========  ================================================================================
Abstract LEF  partition  Outline 153.36 x 79.92 um, pins on the north edge, M1 to M6 blocked, supply pins on M6
Liberty, SS   partition  Timing model at 0.63 V, 100 C, for setup and hold
Liberty, TT   partition  Timing model at the typical corner, for power
Liberty, FF   partition  Timing model at the fast corner, for hold
Netlist       both       Gate-level Verilog of the final layout
SPEF          both       Extracted parasitics at each corner
GDS           both       Partition layout, and the top layout with six partition placements
SDC           both       One file per mode (``func``, ``shift``)
Budget set    partition  Port budgets with their revision record
============  =========  ================================================================================

The partition's Liberty views are written in one session per corner, so that
each view carries the delays of its corner, from the routed database with its
extracted parasitics and an SDC without a driving cell. ``make views-partition``
collects the partition's views in ``build/rse_partition/views``. The budget set records the budgets
written from the worst of the six placements, the revision after the first flat
run, and each instance's worst boundary slack before and after the revision.
Its derivation is kept in *Partition Port Budgets*.


2 Placement and straps
======================

The six instances form two rows of three around a 20 um spine of top logic, at
the positions of *Kohuhu-RSE Specification*, section 4.2. The south row is
placed in R0 and the north row mirrored about the x axis (MX), so every port edge
faces the spine. Each instance's ``instance_index`` is tied to a constant at the
top, as listed below.

=================  ==================  ==================  ===================
Instance           ``instance_index``  Register addresses  Place
=================  ==================  ==================  ===================
``u_partition_0``  0                   0x10 to 0x1F        south row, column 0
``u_partition_1``  1                   0x20 to 0x2F        south row, column 1
``u_partition_2``  2                   0x30 to 0x3F        south row, column 2
``u_partition_3``  3                   0x40 to 0x4F        north row, column 0
``u_partition_4``  4                   0x50 to 0x5F        north row, column 1
``u_partition_5``  5                   0x60 to 0x6F        north row, column 2
=================  ==================  ==================  ===================

``instance_index`` selects the register addresses and the reset coefficients, so
an instance strapped wrongly answers at another partition's addresses and hashes
with another partition's coefficients. Values 6 and 7 are never strapped. The
partition has no parameter override at the top, and its ``TRANSFORMS`` value
is read from the CONFIG register.


3 Clock and reset hook-up
=========================

``clk`` enters at the southwest corner of the top. At the slow corner the top's
tree drives the six partition ``clk`` pins at 314 to 385 ps and the top's
registers at 519 to 578 ps, and the partition's tree adds 219 to 251 ps (run
016, extracted). The latest register of the hierarchy therefore arrives at
623 ps, against the 595 ps of the requirements, and the skew across the
hierarchy is 103 ps at SS and 71 ps at FF. Both are open items. The chip drives the top's ``clk`` pin only, and the clock budgets of
*Kohuhu-RSE Specification*, section 3.2, hold from that pin. ``reg_clk`` enters
on the east edge and is asynchronous to ``clk``.

The input and output delays of the chunk and result ports (*Kohuhu-RSE
Specification*, section 6.2) count from the mean clock arrival at the top's
registers, not from the ``clk`` pin. Each run reports that arrival as
``mean_register_latency_ps`` in ``reports/clock_latency.txt``. The chip's clock
to the chunker and to the result consumer must arrive that much after the
top's ``clk`` pin, or their budgets move by the difference. The register port
is timed in the same way from the mean arrival of ``reg_clk`` at its
registers.

``rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs. Each is
released through a two-flop synchronizer in its domain, and the core reset
reaches the partitions through two register stages in the spine as a synchronous
reset. The chip must hold each reset for its minimum length with the clocks
running (*Kohuhu-RSE Interface*, section 8.2). ``test_mode`` bypasses both
synchronizers, so the chip's test controller drives the resets directly during
scan.


4 Scan chains
=============

The top has nine chains. Chains 0 to 7 run on ``clk`` and pass through the top's
flops and then three of the 24 partition chains, in the order listed below, and
end at one more top flop. Chain 8 runs on ``reg_clk`` through the register
port's flops. All chains enter and leave on the west edge, so each core chain
starts and ends at a flop near that edge.

=====  ===========  ===================================================================
Chain  Clock        Path from ``scan_in[k]`` to ``scan_out[k]``
=====  ===========  ===================================================================
0      ``clk``      top flops, ``u_partition_0`` chains 0, 1, 2
1      ``clk``      top flops, ``u_partition_0`` chain 3, ``u_partition_1`` chains 0, 1
2      ``clk``      top flops, ``u_partition_1`` chains 2, 3, ``u_partition_2`` chain 0
3      ``clk``      top flops, ``u_partition_2`` chains 1, 2, 3
4      ``clk``      top flops, ``u_partition_3`` chains 0, 1, 2
5      ``clk``      top flops, ``u_partition_3`` chain 3, ``u_partition_4`` chains 0, 1
6      ``clk``      top flops, ``u_partition_4`` chains 2, 3, ``u_partition_5`` chain 0
7      ``clk``      top flops, ``u_partition_5`` chains 1, 2, 3
8      ``reg_clk``  register port flops only
=====  ===========  ===================================================================

Partition chain slot s (0 to 23) is chain s mod 4 of ``u_partition_(s/4)``, and
top chain k takes slots 3k to 3k+2. The chains are stitched by
``flow/scan_stitch.tcl`` on the placed database, by location: the partition's
four chains each serve a quarter of its core by x, and each core chain's top
flops lie over the column of the partition that the chain enters. The
stitcher writes the order of every chain to ``reports/scan_order.txt`` and the
lengths to ``reports/scan_chains.txt`` of each level, and
``tests/scan/run.sh`` shifts a pattern through every chain of a level's
netlist. In the ``shift`` mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns. All flops are on a chain except
the first stages of the synchronizers. Clock gates take ``scan_en`` as their
test enable, so gated registers shift.


5 Power hook-up
===============

The partition's grid uses M1 to M6, and its supply pins are its M6 straps. The
top's grid uses M7 to M9 over the whole die and reaches the partitions from its
M7 straps, and the channels' rails through vertical M3 straps. The chip's bumps are
assumed 50 um apart per rail, each feeding the M9 straps under its 16 um pad at
several points. The static IR limit of 2% per rail is shared as 0.4% in the
partition and 1.6% at the top, revised once from the measured drops of run 016
(0.35% and 1.56% on VDD, *Kohuhu-RSE Specification*, section 5.2), with each
SRAM assumed to draw 4 mW. The sign-off limits still hold the first split of
0.5% and 1.5%.


6 Known rules
=============

The rules below hold at the chip level and are not checked by the engine.

* Chunk IDs wrap at 2^24. An entry that has stayed in its set for 2^24 chunks or
  more ranks wrongly on a tie, and the controller validates every base by
  content (*Kohuhu-RSE Interface*, section 4.8).
* The chunker issues chunk IDs in increasing order modulo 2^24. The tie rule
  depends on it.
* A simulation of the chip must use the project's model of ``fakeram_256x64``,
  which overwrites the addressed word. The kit's behavioural model ORs the write
  data into the stored word and drives X while ``ce_in`` is low, so it gives
  wrong lookups.
* After a core reset the engine is not ready until each partition has swept its
  table, and ``in_ready`` shows when it is. A table clear is issued through the
  CONTROL register and its end is read from STATUS.
* Coefficient writes take effect for chunks whose first beat enters the
  partitions after the write. Every chunk is hashed with one coefficient set.
