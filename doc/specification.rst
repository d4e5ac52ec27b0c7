.. ===========================================================================
.. specification.rst: block specification of the sketch engine
.. ===========================================================================

==========================
Kohuhu-RSE Specification
==========================

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller. For each chunk of an incoming byte stream it finds a stored chunk
that is similar enough to serve as the chunk's delta base. One engine takes two
bytes per core cycle at 1.05 GHz on ASAP7, and the controller carries twelve of
them to cover its 200 Gb/s ingest. Everything seen at the ports and registers,
including the bit-exact function, is specified in *Kohuhu-RSE Interface*.


1 Design
========

1.1 Function
------------

The top level takes a valid/ready stream of two-byte beats from the chunker. It
rolls a 32-bit Rabin fingerprint over a 48-byte window at both byte positions of
each beat and broadcasts both fingerprints to six identical partitions, one per
super-feature. Each partition applies ``TRANSFORMS`` transforms of the form
a*fp + b mod 2^32 at both positions and keeps the unsigned maximum of each
transform over the chunk. At the chunk end it folds the maxima into a 32-bit
super-feature and looks it up in a 4-way table of 256 sets held in four
single-port SRAMs. The partition reports every valid way whose tag matches and
then inserts the new chunk into the same set.

The voter at the top counts, for each returned base ID, how many partitions
returned it. It picks the base with the highest count and the newest base on a
tie. The result (chunk ID, base ID and vote count) leaves on a valid/ready port.
The transform coefficients sit behind a four-phase register port in its own
clock domain, and their reset values come from a table indexed by the strapped
instance index, so the engine runs without programming.

1.2 Levels and instances
------------------------

The design has two levels, listed below with their planned cell counts.

=========  =================  ========================================  ============  ==========================
Level      Module             Instances                                 Cells         Macros
=========  =================  ========================================  ============  ==========================
Top        ``kohuhu_rse``     one                                       23,351        none
Partition  ``rse_partition``  ``u_partition_0`` to ``u_partition_5``    26,000 each   four ``fakeram_256x64`` each
Total                                                                   179,351       24
=========  =================  ========================================  ============  ==========================

The partition is hardened once, and all six instances share its netlist and
layout. Its strapped input ``instance_index`` (0 to 5) selects its register
addresses and reset coefficients. The top instantiates it with no parameter
override. The top holds the input stage, the fingerprint, the broadcast and
return pipelines, the voter, the result queue and the register port.

The top was first planned at 15,000 cells. The planned size above is the
measured one of release 1.1 (run 024): 18,324 cells from synthesis and
23,351 after routing. Synthesis gives more than the first plan because the
voter compares the IDs a byte a stage (section 1.4) and keeps each byte's
partial results, and routing adds about 5,000 cells of timing repair and
hold buffers along the 508 um spine, where the clock and data arrive far
apart. The partition stays at its estimate of 26,000 cells (25,176 routed,
run 024), so the measured total of run 024 is 174,407 cells. The
specification's ceiling for the top stays at 30,000 synthesized cells.

1.3 Transforms
--------------

``TRANSFORMS`` is a parameter of ``rse_partition``, and its default
``TRANSFORMS_DEFAULT`` is defined in ``rse_pkg``. The plan set it at 3 and
accepted any value from 2 to 4 after trial synthesis. The value changes the
partition's size, because each transform needs two 32-bit multiply-adds (one per
byte position), but it does not change the throughput, the latency or the ports.

Trial synthesis of the partition with the project's synthesis script gave the
cell counts below, before scan insertion and placement.

==============  ==============  ==============================
``TRANSFORMS``  Multiply-adds   Cells (trial synthesis)
==============  ==============  ==============================
2               4               10,801
3               6               15,250
4               8               19,647
==============  ==============  ==============================

Four transforms come nearest the planned 26,000 cells per partition, so
``TRANSFORMS`` is 4. Every coefficient address of t = 0 to 3 is then in use.

1.4 RTL freeze
--------------

The RTL is frozen at the RTL of commit ``531dd80``, declared with the run
011 record. Later RTL changes need a reason from a report, a review or a
failing test, and are recorded with it. The last changes before the freeze
are the voter built by partition column (section 2.1, findings 15 and 16 of
the design review), the byte-serial voter before it, and the register port
change of finding 13 (*Kohuhu-RSE Interface*, sections 6.1 and 8.1).
Coverage is part of CI.

Release 1.2 changes the RTL in two places and the synthesis in one, each for
a worst path of run 024 (its record, section 3). None changes the behaviour
at the ports of either level, and each is proved equivalent to the released
unit (section 7).

* The partition's synchronous reset reaches its bulk logic from registered
  copies of ``rst_n`` (section 3.3), because ``rst_n`` arrived 360 ps into the
  cycle by its budget and then fanned out through four buffers to a
  clock-gate enable (+3.1 ps).
* The result queue drives ``out_*`` from a head register (section 2.1),
  because the read pointer's 240 loads and the 8:1 read multiplexer sat in
  front of the result port (+20.2 ps).
* The final adder of each multiply-add is kept as a module through synthesis
  and mapped with a delay script, because the flattened mapping made its
  Sklansky tree a 21-cell chain of 788 ps (flat +7.3 ps). The RTL of the
  adder is unchanged.

The first pass through the flow found that the top's logic did not fit the
12 um channels that the requirements allow. Global routing of its tree
stage ended with an overflow of 789,208 (run 004), and with 24 um channels,
which the requirements do not allow, three router passes left 20,154
markers (run 006). Four changes aimed at the spine's traffic followed: the
byte-serial voter brought the overflow of the placed top to 49,038 (run
007), the voter built by column brought it to 38,054 after the tree, with
13,669 markers after three router passes (run 008), delay cells and start
positions left it at 40,088 (run 009), and fingerprint copies in each
column and a column winner at stage 19 did not lower it (45,261 and 40,335,
run 010) and were dropped.

The voter change that run 010 called for was made and tried (run 014). It
kept only the pairwise order of the recency bytes as they were formed and
took the winner's ID from a rotating slice. It raised the global overflow at
every spine width tried, because most of the nets across the centre
column's stretch of the spine are local wiring of the cells packed there
and not traffic along it, and it was reverted. The RTL of commit
``531dd80`` stands.

The top therefore does not route in a 12 um spine, and this stays listed
in ``signoff/pending`` with its best figure and its cause. Its global route
after the tree ends without overflow at a spine of 20 um and with 279 at
19 um (run 014), so the spine is 20 um wide (section 4.2). The channels
between the columns and the west and east margins stay within 12 um.

A sixth attempt set a budget for the spine first (section 4.4) and made the
three changes that it needs: the fingerprint in each column, the ``cfg_``
command on an 11-wire link, and the voter's compares split by column pair,
kept as hierarchy and fenced in the channels at the junctions (run 025,
commit ``b45a0c9``). Its global route after the tree ended with 4,556
overflow at 16 um, 24,328 at 14 um and 229,227 at 12 um, because every
input of a junction's logic still enters it from the spine beside the
junction. No spine of 16 um or narrower ended without overflow, so the
change was reverted and the RTL of commit ``531dd80`` stands.


2 Pipeline
==========

2.1 Stages
----------

The stream never stalls below the issue stage. The stages are listed below, with
cycle 0 as the clock edge that accepts the last beat of a chunk at the chunk
port.

=========  ==========================  ==========================================================
Edge       Level and place             Work
=========  ==========================  ==========================================================
1          top, southwest corner       Skid buffer and issue register
2          top, spine centre           Beat register after the run along the spine
3          top, spine centre           Window shift and fingerprint of both positions, registered
                                       as the broadcast (the ``fp_*`` outputs are flops)
4          partition, port edge        Input register, active coefficients loaded on a first beat
5 to 7     partition                   Multiply-add (radix-4 Booth partial products of a with fp,
                                       b as one more row, 4:2 compressor tree, final adder)
8          partition                   Larger of the two positions per transform
9          partition                   Compare-and-hold against the running maximum
10         partition                   Fold into the super-feature, SRAM address and enable
11         partition, SRAM             Read of all four ways
12         partition                   Tag compare, victim and ages from the read words, new
                                       set registered, ways 0 and 1 on ``match_``
13         partition, SRAM             Write of the set, ways 2 and 3 on ``match_``
13         top, each column            Match capture of ways 0 and 1, beside the partition
14         top, each column            Entry slices loaded: ways 0 and 1 from the capture, ways 2
                                       and 3 from ``match_``
15 to 17   top, each column            240 pairwise ID compares and 24 recency subtracts, one
                                       byte of each ID a stage, the slices shifting by a byte.
                                       Compares between two columns are made in the centre
                                       column, those within a column in that column
18         top, each column            Counts (the centre returns a 3-bit partial count for each
                                       entry of an outer column) and recency order within each
                                       partition's four entries
19         top, each column            Best entry of each partition
20         top, centre column          Best of the six partition winners
21         top, east end               Result queue write or head register load, ``out_valid`` rises
=========  ==========================  ==========================================================

The running maximum at edge 9 is the only loop in the datapath. It holds one
32-bit compare and a multiplexer, because the two positions are already reduced
at edge 8. The multiplier uses the modified Booth recoding of *Selected Topics of
VLSI Design*, section 1.2, and the (4:2)-compressor tree of its section 2.4.2.

2.2 Latency and throughput
--------------------------

The latency from the edge that accepts the last beat to the edge on which
``out_valid`` rises is 21 cycles, against the specification's limit of 22. Two
of the three spare cycles went to the byte-serial compares of stages 15 to 17,
which carry 8 bits of each candidate ID along the spine instead of 24 (section
1.4). The last spare cycle is held for a repeater stage that placement may call
for, and such a stage is added to the stage table above. The exact definition used by
verification is given in *Kohuhu-RSE Interface*, section 5.

The engine accepts one beat per cycle as long as each chunk has three beats or
more, which is two bytes per cycle for chunks of six bytes or more. Chunk ends
are issued at least three cycles apart, so a shorter chunk is held at the issue
stage. Result credits do not limit the rate while ``out_ready`` is high. A
credit is held from the issue of a last beat at edge 1 until one cycle after its
result leaves, 22 cycles in all. At the minimum spacing of three cycles seven
chunks hold credits when the next one issues, and eight are provided. A latency
of 22 would still be served by eight credits, and 23 would lower the rate.

The voter's stages rely on chunk ends at least three cycles apart, which the
issue stage enforces. Each entry slice is loaded at edge 14 and shifted at
edges 15 and 16, and the next chunk's slices load no sooner than edge 17, at
which the last byte's compare is taken.

2.3 Flow control
----------------

The only back-pressure point is a two-entry skid buffer at the chunk port. Its
registered state, together with the stop of the issue stage, drives
``in_ready``. The issue stage issues one beat per cycle from the skid buffer. It holds a beat with ``in_last`` until three cycles have
passed since the previous issued chunk end and until a result credit is free.
The partitions therefore see chunk ends at least three cycles apart, and no ready
signal crosses a partition boundary. The result queue has eight entries and the
issue stage holds eight credits, so the queue cannot overflow while ``out_ready``
is low. A credit returns through a register in the spine when a result leaves
the queue.

Three control paths cross most of the die and are registered once in the spine
to avoid a path of 400 to 520 um in one cycle. They are the credit return from
the result queue to the issue stage (about 520 um), ``cfg_busy`` to ``in_ready``
(about 440 um) and the ``cfg_`` bus from the register port to the partitions
(about 400 um).

2.4 Table entry and replacement
-------------------------------

Each table entry is one 64-bit word in one way's SRAM. It holds a valid bit, a
2-bit age, the 24-bit tag and the 24-bit base ID, and 13 bits are written as
zero. An invalid entry carries age 3. The victim is the lowest-numbered invalid
way, or else the way of age 3. The new entry gets age 0 and every valid way
younger than the victim ages by one, so the ages of a full set always form a
permutation of 0 to 3. The bit layout and the update rule are given in
*Kohuhu-RSE Interface*, section 4.6.

The ``fakeram_256x64`` macro has one port and no write mask. The write at edge 13
therefore rewrites all four ways. The tag compare, the victim and the new ages
are taken from the macro's read words in the cycle after edge 11, and the new set
is registered at edge 12. Reads
happen at edge 11 and writes at edge 13 of each chunk end, and chunk ends are at
least three cycles apart, so the next read sees the previous write and no bypass
is needed. The kit's behavioural model of this macro ORs the write data into the
stored word and drives X on its output while ``ce_in`` is low. The project uses
its own model of the macro, which overwrites the addressed word and holds its
output, and names it as the macro's model at both levels.

2.5 Table clear and sweep
-------------------------

After a core reset, and on a table-clear command, each partition writes all
256 sets invalid in 256 cycles with ``cfg_busy`` high. A clear command first
stops the issue stage and waits until the last issued chunk end has passed its
table write at edge 13, and only then starts the sweep. Chunks whose last beat
was issued up to the edge after the command are looked up in the old table and
inserted, and their entries are then erased by the sweep. Chunks issued later
see an empty table. No beat is issued while a clear is pending or any partition
is busy, and ``in_ready`` stays low until every partition has finished.

The drain is a fixed 15 cycles. It covers a chunk end issued up to one cycle
after the command, whose table write follows twelve cycles later. ``cfg_clear``
is then sent through the spine, and the clear holds the issue stage for seven
more cycles, until the partitions' ``cfg_busy`` has come back through the spine.
From then on ``cfg_busy`` holds it until every sweep has ended. The stop is
registered in the spine and also holds ``in_ready`` low.


3 Clocks, modes and resets
==========================

3.1 Modes
---------

The design has two modes, listed below. Clock uncertainty is 30 ps for setup and
8 ps for hold in both. Timing is closed at SS, 0.63 V, 100 C, with hold also
checked at FF.

=======  ===========  ===============  =========  ===========  ==========================
Mode     clk period   reg_clk period   scan_en    test_mode    Use
=======  ===========  ===============  =========  ===========  ==========================
func     0.952 ns     5.0 ns           0          0            Operation, 1.05 GHz and 200 MHz
shift    10 ns        10 ns            1          1            Scan shift at 100 MHz
=======  ===========  ===============  =========  ===========  ==========================

``reg_clk`` is asynchronous to ``clk``. Each crossing between them goes through
the register port's four-phase handshake and the synchronizer wrapper.

3.2 Clock structure
-------------------

``clk`` enters at the southwest corner. Its tree has two branches. One branch
feeds the six partition ``clk`` pins, which sit at the centre of each
partition's port edge, and it is balanced to the same arrival at all six pins. The
other branch feeds the top's registers along the spine. It is made late on
purpose, so that the top's registers stay within the hierarchy's skew of the
partition registers. ``reg_clk`` enters on the east edge and stays at the east
end with the register port.

The clock plan at the slow corner is listed below, measured from the top
``clk`` pin with the routed and extracted design (flat timing and ``make
targets``). The limits are the specification's. Release 1.4 plans 15 ps of
margin on the insertion and on the skew, since chip integration cannot
absorb a change of its own clock with the 2.5 ps that release 1.3 left (run
028). The plan holds for both grades.

=======================================  ===========  ==================  ==================  ==================  ==================  ==================
Item                                     Limit        Plan                Run 033, 1.05 GHz   Run 039, 1.05 GHz   Run 033, 1.10 GHz   Run 039, 1.10 GHz
=======================================  ===========  ==================  ==================  ==================  ==================  ==================
Partition ``clk`` pins                                325 to 345 ps       318.1 to 331.8 ps   319.1 to 331.6 ps   310.9 to 318.5 ps   312.8 to 331.6 ps
Spread of the partition ``clk`` pins                  at most 8 ps        13.7 ps             12.5 ps             7.6 ps              18.8 ps
Partition clock insertion, partition                  at most 255 ps      253.7 ps            253.7 ps            253.9 ps            253.9 ps
alone
Skew within a partition                               at most 60 ps       33.5 ps             33.5 ps             35.3 ps             35.3 ps
Top registers                                         490 to 575 ps       501.7 to 556.0 ps   487.4 to 545.6 ps   500.8 to 572.3 ps   493.3 to 547.1 ps
Clock insertion from the top pin         595 ps       at most 580 ps      571.6 ps            571.6 ps            572.3 ps            570.4 ps
Skew across the hierarchy, SS            100 ps       at most 85 ps       69.9 ps             84.2 ps             71.5 ps             77.1 ps
Skew across the hierarchy, FF            100 ps       at most 85 ps       74.5 ps             63.1 ps             91.2 ps             64.8 ps
=======================================  ===========  ==================  ==================  ==================  ==================  ==================

Release 1.5's release run (run 039) meets the plan at both grades except
for the pins, which miss the window and the spread at both (*Kohuhu-RSE
Integration Notes*, section 3.1), and for the earliest top register at
1.05 GHz, 487.4 ps against 490 ps, whose tree differs from run 038's from
the tree stage's detailed placement on (design review, finding 77).

The latest register of every instance is a partition register, about 246 ps
after the instance's pin at 1.05 GHz, and the earliest register of the
hierarchy is a top register (run 027 and run 028). The pins' arrival
therefore sets the insertion, and with the top registers' earliest arrival
the skew. Pins at 335 ps within 8 ps and a partition tree of at most 240 ps
below the pin in flat timing (255 ps on the partition alone, where its pin is
driven by a BUFx4) give at most 579 ps.

Moving an instance's pins moves every boundary path between it and the top,
since the partition's port budgets count from its own clock. The budgets of
both grades stay as released (*Partition Port Budgets*, sections 6 and 7).
The bounds below are the worst boundary slack of each instance in flat timing
of the released top of run 028, less the +5 ps that every level keeps at
sign-off. An instance's registers may move against the top's, either way, by
at most the SS bound at SS and the FF bound at FF, because each group holds
inputs and outputs.

=================  ===================  ===================  ===================  ===================
Instance           1.05 GHz, SS (ps)    1.05 GHz, FF (ps)    1.10 GHz, SS (ps)    1.10 GHz, FF (ps)
=================  ===================  ===================  ===================  ===================
``u_partition_0``  22.9 (match)         35.8 (scan)          51.4 (match)         34.8 (match)
``u_partition_1``  131.4 (match)        27.3 (match)         165.5 (rst_n)        20.9 (match)
``u_partition_2``  25.6 (rst_n)         17.2 (scan)          13.9 (rst_n)         23.6 (scan)
``u_partition_3``  23.3 (match)         39.3 (match)         56.1 (match)         32.0 (match)
``u_partition_4``  132.8 (match)        22.8 (match)         164.8 (rst_n)        23.3 (match)
``u_partition_5``  24.0 (rst_n)         17.5 (cfg)           16.7 (rst_n)         30.4 (match)
=================  ===================  ===================  ===================  ===================

The partition pins are planned from the top's registers. The register tree
along the 508 um spine ends about 570 ps from the top ``clk`` pin at its far
taps, and the partition adds its mean insertion of 235.9 ps (run 024), so
the pins are planned at 570 - 235.9 = 334.1 ps, rounded to 335 ps. The partition registers then arrive with the top's registers, inside
their window of 500 to 590 ps. The first plan put the pins at 300 ps, which
the spine's register tree cannot reach. From the ``clk`` port at the southwest corner the farthest
pin, in column 2, lies about 509 um away. Column 0 lies between the port and
the spine's centre and is fed on the way there, and every column is then
padded with delay buffers to the latest column on placement estimates. The
last two BUFx2 of each padding take the Vt pair that lands nearest to the
target, or the last is left out, since a whole BUFx2 (about 23 ps at SS) had
left the middle column 11.7 ps after the others (run 027, run 029). Until
run 020 column 0 was fed through the centre and its pins arrived 64.7 ps
after column 1's, which set an insertion of 610.5 ps (run 018).

All of the top's clock nets run on M6 and M7. On M4 and M5, in the spine's
congestion, the routes of the trunk's long nets had left one half of the
spine taps 31 to 53 ps behind the other (run 021). At FF the pins lie
34.0 ps apart (181.6 to 215.6 ps, run 024), because the column padding is
made of cells and the trunk mostly of wire, which scale differently between
the corners. The flow's input margins for flat timing apply in the ECO stage
alone (run 023); applied from placement on, they changed the tree stage's
hold repair, and run 022 came out with the pins 23.2 ps apart.

The partition's tree is built by the tree builder from its ``clk`` pin.
Ahead of it, each clock gate is cloned into every 50 um square that holds some
of its registers, and a square with more than 40 registers is split by x
into more clones, so that every gated net is local and no gated tree is much
deeper than another. After it, the builder's own delay buffers are removed,
because it balances the branches on its own latency estimate and had put
the ungated registers 70 ps behind the gates. A gate more than 20 um from
its leaf buffer moves to the nearest leaf buffer that is at most half as
far, because the builder had clocked ``u_table.u_gate_upper`` from a leaf
47 um away, beyond SRAM way 1, which set the latest register of release 1.3.
The ungated register tree is hung on the gate tree's level, each SRAM clock
pin gets a leaf buffer of its own fed from the nearest net that drives
gates, and every group (a gate's registers, the ungated tree, an SRAM) more
than 12 ps ahead of the 75th percentile of the groups gets BUFx2 delay
buffers ahead of its driver. Where a whole BUFx2 would take a group past the
latest unpadded group, the last two take the latest Vt pair below it, so
that a padded group never sets the insertion (run 029).

The top's register tree is designed along the spine. A binary tree of buffers
on the spine's centre line, rooted at the spine's centre, ends in eight taps,
one for each eighth of the die's width and each at the same wire length from
the root. Every ``clk`` sink joins the tap of its eighth, the clock gates are
cloned by region as in the partition, and the tree builder builds only the
local trees below the taps and the gates. Every leaf net more than 12 ps ahead
of the 98th percentile of the leaf nets then gets delay buffers ahead of its
driver. The partition trunk is separate: a root buffer at the ``clk`` port,
one at the spine's centre and one for each column, which feeds the column's
south and north partition. Delay buffers behind the port then set the
partition pins and the top's registers to the budgets above. Where the top's
tree is already later than 590 ps, the partition pins are instead delayed to
the top's register arrival less the partition's insertion, so that the two
sets of registers still arrive together, and the budget is reported as missed.

The port budgets of section 6.2 count from the mean clock arrival at the top's
registers, not from the ``clk`` pin. The port registers are therefore clocked
close to that mean, like the other top registers.

3.3 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port's ``reg_clk``
side. Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. ``test_mode`` bypasses both synchronizers, so
scan shift never toggles a reset. The top pipelines the synchronized core reset
through two registers in the spine into the partitions, where it is a
synchronous reset. The synchronizer output itself drives only the skid
buffer, the register port, the gates of ``in_ready`` and ``out_valid``, and
three local copies, one register each for the west end (issue), the centre
(fingerprint and voter) and the east end (result queue and control). The rest
of the top's flops take a synchronous reset from their region's copy, a cycle
after the synchronizer, so that the reset net never spans the die within one
cycle. The synchronizer stages clear asynchronously.

Inside the partition, ``rst_n`` drives only the logic that must react at the
edge that samples it: the acceptance of beats and commands, the sweep and
``cfg_busy``, the memory enables, the read-back and the match return. Three
registers copy ``rst_n`` for the multiply-add datapath, the coefficients and
the table, and the rest of the partition's reset terms come from them, a cycle
later. A valid bit so reset is masked by its copy, and the staging
coefficients are read as their strapped values while the copy is low, so the
partition's ports behave exactly as with one reset (*Kohuhu-RSE Interface*,
section 7.4). ``rst_n`` reaches 17 cell inputs in the synthesized partition,
where it reached 153 in release 1.1's netlist.

A reset of one domain alone leaves the other domain's half of the handshake in a
defined state, and no port accepts a transfer while the logic behind it is in
reset. The behaviour of each reset and its minimum length are given in
*Kohuhu-RSE Interface*, section 8.

3.4 Scan and clock gating
-------------------------

Full scan covers all flops except the synchronizer stages with an
asynchronous clear. The ten flops off the chains are all at the top, and are
listed below.

=============================================  =======  ==============  =============  ======================================
Synchronizer                                   Clock    Clear           Stages off     Reason
=============================================  =======  ==============  =============  ======================================
``u_reset_pipeline.u_reset_synchronizer``      clk      ``rst_n``       first, second  Bypassed by ``test_mode``, so no
                                                                                       output of either stage is seen in test
                                                                                       mode
``u_register_port.u_reset_synchronizer``       reg_clk  ``reg_rst_n``   first, second  Bypassed by ``test_mode``
``u_register_port.u_core_reset_synchronizer``  reg_clk  ``rst_n``       first, second  Bypassed by ``test_mode``
``u_register_port.u_ack_synchronizer``         reg_clk  register reset  first, second  First stage exempt, second stage not
                                                                                       chained (listed miss)
``u_register_port.u_request_synchronizer``     clk      core reset      first, second  First stage exempt, second stage not
                                                                                       chained (listed miss)
=============================================  =======  ==============  =============  ======================================

The two handshake synchronizers take their clears from the synchronized
resets, which follow the reset pins in test mode, so their second stages
could join the chains with the pins held released during shift. That has
not been done.

The core has eight chains on ``clk``, each passing through
top flops and three partition chain slots, and the register port has one chain
on ``reg_clk``. The chains are stitched on the placed database by location. The chain order
is given in *Kohuhu-RSE Integration Notes*, section 4.

Clock gates are ICG cells behind the wrapper ``rse_clock_gate``, and each takes
``scan_en`` as its test enable. Registers are gated per pipeline stage by valid,
and the coefficient, window and voter registers by their enables. Every enable
of a gate whose registers take a reset value includes the reset, because the
resets are synchronous and a closed gate would block them.


4 Floorplan
===========

All coordinates are in micrometres, with the origin at the southwest corner of
the die. The sizes below are a first plan, and the first synthesis sets them
again.

4.1 Partition
-------------

The partition outline is derived from its cell and macro area as follows.

===========================================  ===============================
Quantity                                     Value
===========================================  ===============================
Standard cells                               26,000 at about 0.11 um2
Cell area                                    2,860 um2
SRAMs (``fakeram_256x64``, 16.72 x 42.0 um)  4 at 702 um2, 2,808 um2
Cells and macros                             5,668 um2
Starting utilization                         53%
Core area                                    10,694 um2
Core at 2:1                                  about 146 x 73 um
Partition outline                            148 x 74 um
===========================================  ===============================

The outline is rounded up to 148 x 74 um, which is also the pitch of the top's
grid. All partition ports sit on the north edge, with the broadcast inputs and
the match outputs centred and ``clk`` at the centre. The port count is 211.

The four SRAMs stand upright (42.0 um tall) against the south edge as two
back-to-back pairs, with a channel of at least 20 um between the pairs. The
macro's pins are on one long edge, so the orientation of each SRAM is chosen to
turn its pin edge toward logic. The order from west to east is listed below.

===  ================  ===========  ====================================
Way  Place             Orientation  Pin edge faces
===  ================  ===========  ====================================
0    west pair, outer  R0           west, toward the western multipliers
1    west pair, inner  MY           east, into the centre channel
2    east pair, inner  R0           west, into the centre channel
3    east pair, outer  MY           east, toward the eastern multipliers
===  ================  ===========  ====================================

The lookup logic sits in the centre channel and above the SRAMs, and the
multipliers fill the two sides. Signals and supply use M1 to M6.

4.2 Top
-------

The top die is 508.03 x 180.09 um. Its width is three partition columns of
153.36 um with 12 um channels between them and 12 um margins on the west and
east edges (the east margin is 11.95 um, rounded down to whole sites). Its
height is two rows of 79.92 um around a 20 um spine, rounded up to whole
rows. The spine is wider than the 12 um that the requirements allow for the
top's channels, because the top's logic routes without overflow only from
20 um on (section 1.4), and the die is larger than the 87,500 um2 of the
die-area goal. Both are listed misses. The six instances are placed as
listed below.

=================  ======================  ===========  ========  ========
Instance           Lower-left corner       Orientation  Row       Column
=================  ======================  ===========  ========  ========
``u_partition_0``  (12, 0)                 R0           south     0
``u_partition_1``  (177.36, 0)             R0           south     1
``u_partition_2``  (342.72, 0)             R0           south     2
``u_partition_3``  (12, 99.92)             MX           north     0
``u_partition_4``  (177.36, 99.92)         MX           north     1
``u_partition_5``  (342.72, 99.92)         MX           north     2
=================  ======================  ===========  ========  ========

The north row is mirrored about the x axis, so every port edge faces the spine
(y = 79.92 to 99.92) and the SRAM bands lie along the north and south die edges. The
spine and the channels hold the top logic and route signals on M1 to M7.

``clk``, ``rst_n``, ``in_*`` and the scan ports (67 pins) enter on the west edge
near the southwest corner, on the chunker's side. ``out_*``, ``reg_*`` and
``reg_clk`` (130 pins) leave on the east edge, toward the delta encoder. The
skid buffer and issue stage sit at the southwest corner. The window, the
fingerprint and the broadcast register sit at the spine centre (x = 246), so
only the beat crosses the west half of the spine and the fingerprint fans out
from the centre. In the placed top the fingerprint lands at the spine's west
end instead (x = 0 to 74 um in run 014), near the beat's source, so its
broadcast runs the whole spine. The voter sits over the centre column and
spreads along the spine. The result queue and the register port sit at the east end.

4.3 Spine cut count
-------------------

Every horizontal top-level wire runs in the spine on M2, M4 and M6, because the
partitions block M1 to M6 and M7 is vertical. Each vertical cut of the spine must
therefore carry at most 60% of its usable tracks. The usable tracks of the 12 um
spine are derived below from the ASAP7 technology LEF and the platform's track
file.

=====  ===============================  ===========  =====================================  ========
Layer  Track pitch                      Raw tracks   Subtracted                             Usable
=====  ===============================  ===========  =====================================  ========
M2     7 tracks per 0.270 um row        308          44, on the follow-pin rails            264
M4     0.048 um                         250          20 at stacks, 2 at partition edges     228
M6     0.064 um                         187          20 at stacks, 2 at partition edges     165
Total                                   745                                                 657
=====  ===============================  ===========  =====================================  ========

The spine holds 44 cell rows. The track file places seven M2 tracks in each row,
and one of them lies on the row boundary under the M2 follow-pin rail. The top
has no horizontal supply straps below M8, so the spine's rails are tied to the
M8 straps by vertical M3 straps (section 5.1). Their stacks to M8 stand at the
five heights where an M8 strap crosses the spine's M3 straps (three of VDD and
two of VSS, at y = 81.2, 83.8, 86.5, 89.2 and 91.2 um), and the stacks at each
height block up to four tracks on each of M4 and M6. One track on M4 and one
on M6 is lost next to each partition edge to the spacing from the partition's
obstruction. The 60% limit is 394 tracks, and the remaining 40% is left for the
spine's cells, their pin access and detours.

Tapping each rail with its own stack would cost two M4 and two M6 tracks per
rail and leave 517 usable tracks. Cuts B and C below would then stand at 62.5%
and 63.8% (the first passes of the flow did this, with M5 and M6 straps), so
the M3 straps of section 5.1 are part of the floorplan and not a choice of the
power grid script.

The wire groups that run along the spine are listed below, with the cuts they
cross. Cut A is at x = 12 (west margin to column 0), cut B at x = 166 (channel
between columns 0 and 1), cut C at x = 326 (channel between columns 1 and 2) and
cut D at x = 480 (column 2 to the east margin).

=================================  =====  ====  ====  ====  ====
Group                              Wires  A     B     C     D
=================================  =====  ====  ====  ====  ====
Beat to the spine centre           45     45    45
Broadcast to column 0              93           93
Broadcast to column 2              93                 93
Voter traffic of column 0          158          158
Voter traffic of column 2          158                158
Voter result to the result queue   52                 52    52
``cfg_`` bus                       43           43    43    43
``cfg_rdata`` and ``cfg_busy``     9            9     9     9
Issue control                      3      3     3     3     3
Core reset                         2      2     2     2     2
Scan                               20     20    20    20    20
``clk`` trunks                     6      6     6     6     3
Total                                     76    379   386   132
=================================  =====  ====  ====  ====  ====

The beat is 16 data bits, 2 mask bits, last, the 24-bit ID, valid and first.
Each broadcast branch carries the 93 ``fp_*`` bits (valid, first, last, 2 mask
bits, two 32-bit values and the 24-bit chunk ID), and each partition returns 51
``match_`` bits (valid, 2 hits, 48 ID bits). The voter result is valid, the
chunk and base IDs and the 3-bit count. The ``cfg_`` bus is valid, write, clear,
8 address and 32 data bits. Issue control is the credit return, the issue stop
and the issue report to the register port. The core reset is the top's
synchronized reset and the partition reset pipeline. Scan is the nine chains out
and back, ``scan_en`` and ``test_mode``, and the two ``clk`` trunks are counted
at three tracks each. The voter captures each partition's ``match_`` bits beside
it, so they stay in their column. The traffic of an outer column to the centre
is the low slice byte and hit of its eight entries (72 wires), the centre's
3-bit partial count for each of them (24), the two partition winners' counts
and recency values (54) and the broadcast byte of the chunk ID (8).

The counts against the usable tracks and the 60% limit are listed below.

=====  ===========================  =====  ======  ==========  ===============
Cut    Position                     Wires  Usable  Share       Margin to 60%
=====  ===========================  =====  ======  ==========  ===============
A      x = 12                       76     657     11.6%       318
B      x = 166                      379    657     57.7%       15
C      x = 326                      386    657     58.8%       8
D      x = 480                      132    657     20.1%       262
=====  ===========================  =====  ======  ==========  ===============

The counts are upper bounds for scan and clock. Every scan chain is counted out
and back across each cut, although chains 0 and 4 stay in column 0, and the
``clk`` trunks are counted for a double-width, double-spacing rule. The six
``cfg_rdata`` buses and ``cfg_busy`` signals must be ORed column by column as
they pass along the spine, so that nine wires cross each cut instead of nine per
partition.

Cut C is the busiest of the four because the column 2 broadcast and the voter
traffic of column 2 meet the voter result there. The closer case lies inside
the centre column, where the compares between columns see the bytes and hits
of all 24 entries (216 wires) besides the through traffic (the broadcast branch
to one side, the ``cfg_`` bus and its return, control, reset, scan and clock,
about 176 wires). That cut depends on how the compares are arranged along the
spine, which the placer decides, so it is measured from each top placement
(section 1.4) and not bounded here. The global route of the top must show no
overflow in the spine.

These counts hold in a 12 um spine, and the top still did not route there.
The nets that cross a cut at placement, counted from the placed database,
are far more than the table's through traffic, because the cells packed
where the spine meets a channel wire to each other across it. Of the 1,313
nets across x = 336 um in run 014g, 910 reach less than 20 um to each
side. M2 and M4, which carry that local wiring, held most of the overflow.

The 20 um spine of section 4.2 has the usable tracks listed below. Its
M3 straps rise to M8 at seven heights (y = 81.07, 83.77, 86.47, 89.17,
91.87, 94.57 and 97.27 um), and each blocks up to four tracks on M4 and M6.

=====  ===========  =====================================  ========
Layer  Raw tracks   Subtracted                             Usable
=====  ===========  =====================================  ========
M2     518          74, on the follow-pin rails            444
M4     416          28 at stacks, 2 at partition edges     386
M6     312          28 at stacks, 2 at partition edges     282
Total  1,246                                               1,112
=====  ===========  =====================================  ========

The wire groups above then take 6.8%, 34.1%, 34.7% and 11.9% of the usable
tracks at cuts A to D, against a limit of 667 tracks.


4.4 Budget for a 12 um spine
----------------------------

A 12 um spine needs both less traffic along it and less local wiring at any
one place (section 4.3). Its budget is set before the RTL that would meet it.
No cut may carry more than 40% of the 657 usable tracks (263) in through
traffic, which leaves 60% to the cells of the spine, their pin access and
detours. Traffic that ends at a junction of the spine with a channel counts at
neither side of it.

Three changes are needed for that, and each is kept only because the table
below needs it:

* The fingerprint is computed in each column from the beat, so that the 45
  wires of the beat run along the spine in place of the 93 ``fp_*`` bits.
  Copies of the fingerprint were tried in run 010 without a traffic budget
  and with the compares still in one place, and did not lower the overflow.
  Here they serve the cut table, together with the two changes below.
* The ``cfg_`` command is sent along the spine on 11 wires (nine data bits,
  a frame bit and the clear) in five cycles, and widened beside each column
  before the partitions' ports. The
  register port runs at 200 MHz with a four-phase handshake, so a few core
  cycles more per access cost no throughput.
* The voter's compares between columns are split by column pair. The pair
  of columns 0 and 1 is made where the spine meets the channel between them
  (junction B), the pair of columns 1 and 2 and the final stage where it meets
  the channel between columns 1 and 2 (junction C), and the pair of the outer
  columns in the middle of the spine. Each group is a module instance that
  keeps its hierarchy through synthesis and is fenced at its place, reaching
  into the channel at a junction.

Scan stitched by column is not needed and is not made. The through traffic of
each cut before and after the three changes is listed below, in wires, with
the scan chains and ``clk`` trunks counted as upper bounds as in section 4.3.

=========================================  ======  ======  ======  ======
Group                                      A       B       C       D
=========================================  ======  ======  ======  ======
Released RTL (section 4.3)                 76      379     386     132
Fingerprint in each column                         -93     -48
``cfg_`` command on 11 wires                       -32     -32     -32
Compares and final stage at the junctions          -8      -114
Planned                                    76      246     192     100
Share of 657 usable tracks                 11.6%   37.4%   29.2%   15.2%
=========================================  ======  ======  ======  ======

At cut B the outer column's entry bytes and hits still run to the middle
pair (72 wires), its two partition winners to the final stage (54) and the
middle pair's counts back (16). At cut C only the outer column's bytes and
hits, the counts back and the chunk ID byte remain (96), and the voter
result starts east of it.

The three changes were made and tried in run 025. They did not bring the
global route of a 16 um or narrower spine to zero overflow and were
reverted (section 1.4). The budget stays as the measure for a later
attempt, with the review's recount of cut B (270 wires with the voter's
chunk-ID queue fed from column 0's copy, *Kohuhu-RSE Design Review*,
finding 27).

The local wiring is budgeted per 20 um bin of the spine from the 20 um
spine of run 024, which routes. Its busiest bins hold 229 um2 of cells
(57% of the bin), 3,124 um of M2, 6,150 um of M4 and 4,281 um of M6, which
is 35%, 80% and 76% of the bin's usable tracks. At the same shares a bin of
the 12 um spine may hold 137 um2 of cells, 1,850 um of M2, 3,650 um of M4 and
2,500 um of M6. The spine's bins between x = 160 and 400 um therefore have
to shed about 40% of their cells and wiring into the channels, which the
fences at the junctions give room for (two channel arms of 12 x 80 um at
each junction).


5 Power
=======

5.1 Grid
--------

The partition's grid uses M1 to M6, with follow-pin rails on M1 and M2 and straps
on M5 and M6. Its M6 straps are the supply pins of the abstract. The top's grid
uses M7 to M9 over the whole die and reaches the partitions' M6 straps from its
M7 straps. Its straps are listed below. Each SRAM is assumed to draw 4 mW.

=====  ==========  ============  =============  ==========================================
Layer  Direction   Width         Pitch per net  Use
=====  ==========  ============  =============  ==========================================
M3     vertical    0.162 um      5.4 um         Channels only, ties the rails to M8
M7     vertical    0.544 um      5.4 um         Whole die, joins the partitions' M6 straps
M8     horizontal  1.7 um        5.4 um         Whole die
M9     vertical    3.2 um        10.8 um        Whole die, fed by the bumps
=====  ==========  ============  =============  ==========================================

The channels' rails reach the M8 straps through the M3 straps. Each M3 strap
rises to the M8 strap of its net through one stack of single-row via arrays, so
that in the spine the stacks stand only at the five heights where the M8 straps
cross it (section 4.3). The core grid's straps keep 0.5 um from the partitions,
and the rows 2 um. Where a row in a column channel ends more than 2.7 um from
the last M3 strap of a net, that strap is copied with its vias to the row's end.
M7 and M8 stand at 5.4 um for each net, since a partition's current reaches the
bumps through the M7 straps over it and sideways on M8, the only horizontal
supply layer above it (run 012). M8 takes 1.7 um straps with the 1.0 um spacing
of wide M8. At the 10.8 um pitch of M9 every 16 um bump pad covers at least one
M9 strap of each net.

The chip's bumps are assumed 50 um apart per rail, which gives about 30 bumps of
each rail over the die. Each bump feeds the M9 straps under its 16 um pad at
several points, to avoid a single feed point per bump.

5.2 IR budget
-------------

The static IR limit is 2% per rail in total. The drops of the two levels add, so
the limit is shared between them as listed below, at the 0.63 V of the slow
corner.

=========  ========  =========
Level      Share     Drop
=========  ========  =========
Partition  0.5%      3.15 mV
Top        1.5%      9.45 mV
Total      2.0%      12.6 mV
=========  ========  =========

The 24 SRAMs alone draw 96 mW (152 mA) under the 4 mW assumption. The split is
revised once, from the measured drops of both levels on their final grids
(run 016), as listed below. Sign-off's ``ir`` check reads the partition's
drop on its own. The top's figure is the spread-current stand-in
(``make ir-spread``), because sign-off's check draws each partition's current
at one line through its centre (``signoff/pending``).

=========  ==============  ==============  ===============
Level      Measured, VDD   Measured, VSS   Revised share
=========  ==============  ==============  ===============
Partition  0.351%          0.298%          0.4%
Top        1.558%          1.533%          1.6%
Total      1.909%          1.831%          2.0%
=========  ==============  ==============  ===============

Both rails meet the 2% of the requirements in total, and each level meets its
revised share. The sign-off limits of both levels hold the revised split
(0.4% and 1.6%). On the release run (run 024) the partition reads 0.363% and
0.319% and the top's stand-in 1.117% and 1.190%. The top's worst cells are spine cells near x = 80 to 90 um, fed by
stacks from the M3 straps to M8 whose V5 level has a single cut.


6 Budgets
=========

6.1 Implementation targets
--------------------------

The implementation targets are listed below. They hold at each level unless the
table says otherwise.

================================  =======================================================
Item                              Target
================================  =======================================================
Cells                             26,000 per partition, 23,351 at the top, 179,351 in total (section 1.2)
SLVT share                        at most 25% of the cells of each level
Partition utilization             53% at the start of placement, cells and macros over the core
Partition routing                 M1 to M6
Top routing                       M1 to M7 for signals, M8 and M9 for supply
Top channels                      at most 12 um wide
================================  =======================================================

The multipliers and the compare-and-hold loop are the paths most likely to call
for SLVT cells, and the cap applies to each level separately. Measured cell
counts, SLVT shares and utilization are recorded in the runs.

6.2 Port budgets at the top
---------------------------

The top's port budgets are listed below. Each applies to inputs and outputs of
its group, as input and output delay, in the ``func`` mode.

=============  ===========  =================  ===============
Ports          Clock        Delay (both ways)  Remaining path
=============  ===========  =================  ===============
``in_*``       ``clk``      430 ps             522 ps
``out_*``      ``clk``      380 ps             572 ps
``reg_*``      ``reg_clk``  2.5 ns             2.5 ns
=============  ===========  =================  ===============

The remaining path is the period less the delay, before uncertainty and OCV.
Each delay counts from the mean clock arrival at the top's registers.

6.3 Partition port budgets
--------------------------

Each partition instance sees a different clock arrival and wire length at its
ports, because the clock and the chunk input enter at one corner. A budget taken
from one placement would break another. The partition's port budgets are
therefore written once from the worst of the six placements, and the partition
is closed once against them. They are revised once, per port group, from the
first flat run on a routed top whose boundary nets meet the input transition
limit of the partition's views (run 017). The revision record keeps the old and
new budgets and each instance's worst boundary slack before (run 016, the first
flat run) and after. The derivation and the record are kept in
*Partition Port Budgets*.

The design is complete when flat timing with extracted parasitics, across the
top and all six instances, meets setup at SS and hold at SS and FF on the
revised budgets.


7 Verification
==============

A reference model in Python implements the function bit for bit and generates
the expected results, which the self-checking testbench of the top level
compares against each result. The testbench also checks the handshakes, the
latency and the resets, and it tests the partitions where they stand. Its
workload run streams chunks of even length between 64 and 4096 bytes with
``out_ready`` held high and reports ``FIGURE bytes_per_cycle`` and
``FIGURE latency_cycles`` (the worst latency of the run). The figures are
recorded in the runs.

Sign-off draws mutants of the RTL and runs the testbenches on each. The
partition has a port testbench of its own (``tb/rse_partition_tb.sv``, an
extra bench of its sign-off), which checks every output of the partition
against a model of its table, coefficients and sweep under the rules of
*Kohuhu-RSE Interface*, sections 7 and 8. It catches two mutants that the
top's ports hide: the hit of way 1 stuck at 1 in the table's ID mask (number
23), which puts a missed way's ID into ``match_id``, and the reset of
position 0 stuck inactive (number 110), which lets a command sent during
reset take effect. A second extra bench (``tb/rse_partition_rules_tb.sv``)
checks the edge-exact rules of section 7 of that document against a model of
the same kind, among them the coefficient load against a write, overlapping
reads, the input fields that the partition ignores, ``cfg_busy`` at a reset and
the load of the active coefficients during a reset. A third extra bench
(``tb/rse_partition_reset_tb.sv``) drives the partition's reset at its edges.
The mutants that survive release 1.2's draws (run 027, the same at both
grades) are listed below, with the draw's numbers. Those marked with release
1.1's number are the same mutation as in release 1.1's draw, and each of
those was run beside the unmutated design through all twelve testbench runs
of the top, with every output of the top compared at every clock edge once
it carries data, and none changed a port of the top. That comparison is a
simulation, not a proof, and it was not repeated for the two new survivors.
The top's bench does not reach them. The partition's reset bench, which
sign-off runs only at the partition, catches both.

.. table:: Surviving mutants, run 027

   ================  =============================================  ====================================================
   Mutant            Change                                         Why no port shows it
   ================  =============================================  ====================================================
   top 109           ``rse_control``: bit 0 of the settle count     ``cfg_busy`` from the partitions holds STATUS bit 0,
   (1.1: top 100)    inverted, so the count loads 6 instead of 7    ``issue_stop`` and ``in_ready`` from three edges
                     and ``clear_count`` is left at 1               after the clear until the sweep ends, about 260
                                                                    edges later. The leftover count is read only while
                                                                    ``clear_active`` is set and the next clear
                                                                    overwrites it.
   top 97            ``rse_coefficients``: bit 1 of the read        Only a read cut by a reset of one edge shows it,
                     counter's cleared value inverted               which the partition's reset bench drives and the
                                                                    top's resets of 16 edges or more do not.
   top 103           ``rse_partition``: the datapath reset copy     A beat in the multipliers at a reset edge is
                     stuck at 1                                     carried on. The partition's reset bench shows it
                                                                    with a chunk that follows without a first beat,
                                                                    which the top never sends.
   part. 32          ``rse_coefficients``: the read counter never   The shift register shifts only zeros after the
   (1.1: part. 34)   counts down after a read                       read. Only the read clock gate stays open.
   ================  =============================================  ====================================================

The units changed for release 1.2 are proved equivalent to the released ones
at their boundaries, and each proof is seen to fail on a fault file. The
proofs and a random co-simulation of each unit against its released version
run in CI. They are listed below.

==========================  =============================================  ===========================================
Unit                        Proof                                          Co-simulation
==========================  =============================================  ===========================================
``rse_partition``           ``tests/equiv/partition_reset.sh``: unbounded  ``tests/equiv/partition_reset_cosim.sh``:
(reset copies)              (ABC ``dprove``), SRAM read data shared,       every output every cycle, resets of 1 to
                            ``rst_n`` low for the first 16 edges then      40 edges with commands and beats in reset
                            free, ``scan_en`` at 0                         and at the first edge after it
``rse_result_queue``        ``tests/equiv/result_queue.sh``: unbounded     ``tests/equiv/result_queue_cosim.sh``:
(head register)             (k-induction), ``out_valid`` and               random writes, ``out_ready`` and resets
                            ``credit_return`` every cycle, data while      under the credit rule
                            ``out_valid`` is 1, no write to a full queue
==========================  =============================================  ===========================================

The final adder's RTL is unchanged, and only its synthesis differs.

MIN_VOTES (section 9) has a testbench of its own,
``tb/kohuhu_rse_min_votes_tb.sv``, which the top's sign-off runs at both
grades as an extra bench with case files that the model writes
(``tests/cases/min_votes_*.hex``). The locked testbench and its case files
are unchanged by MIN_VOTES. The bench's runs test the register's reset value
and every data pattern, every threshold from 0 to 7 against results of every
count from 0 to 6, writes around both boundaries of *Kohuhu-RSE Interface*,
section 9 (with requests raised just before a ``reg_clk`` edge, so that the
17-cycle bound is met exactly), each reset alone in mid-traffic with
MIN_VOTES set, writes caught by each reset at seven points of the transfer,
and accesses in the first cycle after each reset. Each run was seen to fail
on a broken copy of the RTL. The bench cannot see a write that lands later
than the RTL's edge but before ``reg_ack``, or a filter applied when the
result reaches the head, because the interface leaves those results free
(design review, finding 39). In release 1.3 the same RTL and benches were
signed off as the ECO'd top (run 028), whose draw left two survivors, both in
partition logic that the top's benches do not reach and both the same
mutations as top 97 and top 103 above: 98 and 104. The MIN_VOTES logic drew
one mutant, which the locked bench catches. Release 1.4's release runs (runs
031 and 033) and release 1.5's (runs 038 and 039) left the same survivors at both
grades: top 98 and 104, and partition 32.


8 Speed grade 1.10 GHz
======================

8.1 Grade
---------

The block is built at two speed grades from the same commit and RTL. The
1.05 GHz grade (``clk`` period 0.952 ns) is the default build. The 1.10 GHz
grade runs ``clk`` at a period of 0.909 ns. Its limits are
``signoff/rse_partition_1100.limits.toml`` and
``signoff/kohuhu_rse_1100.limits.toml``, which differ from the 1.05 GHz
grade's only in that period, and its configurations are
``signoff/rse_partition_1100.toml`` and ``signoff/kohuhu_rse_1100.toml``.
The grade is built by the same scripts with ``GRADE=1100`` into
``build/rse_partition_1100`` and ``build/kohuhu_rse_1100``. The period and
the partition's port budgets (section 8.3) are the only inputs that differ.

8.2 What stays
--------------

Everything else of the 1.05 GHz grade holds at the 1.10 GHz grade unchanged:

* the RTL, the partition's outline (153.36 x 79.92 um) and pins, and the top's
  floorplan with its 20 um spine (section 4);
* both power grids and the IR split of 0.4% in the partition and 1.6% at the
  top (section 5), unless the partition's drop at the grade's power needs more;
* the clock structure (section 3.2) and its limits: insertion at most 595 ps
  from the top's ``clk`` pin to every register of the hierarchy, the partition
  ``clk`` pins at 335 +- 10 ps, skew at most 100 ps across the hierarchy and
  80 ps within a partition;
* the clock uncertainty (30 ps setup, 8 ps hold), ``reg_clk`` at 200 MHz and
  scan shift at 100 MHz;
* the top's port budgets in absolute time: 430 ps on the chunk port, 380 ps on
  the result port and 2.5 ns on the register port (section 6.2), so that the
  remaining path shrinks by 43 ps on the ``clk`` ports;
* the cell ceilings, both outline goals, the throughput of 2 bytes per cycle
  and the latency of at most 22 cycles.

8.3 Partition port budgets
--------------------------

The budgets of the 1.05 GHz grade (section 6.3) give the partition 43 ps less
on every boundary path at 0.909 ns. The grade's budgets are derived instead
from the boundary arrivals of run 024's flat timing (release 1.1), which are
the top's own delays from its registers to each partition pin and from each
pin to its capturing register. They are wire, repeater and logic delays along
the spine and the column channels, set by the floorplan, and do not scale with
the period. Each budget is the worst arrival of the six instances with 20 ps of
setup margin and 10 ps of hold margin, rounded outward to 5 ps, as
``flow/rebudget.py --grade 1100`` derives it from run 024's reports
(``tests/cases/rebudget_run024_ss.txt`` and ``_ff.txt``).

The grade budgets ``match_valid`` apart from the match data (``match_hit``,
``match_id``). The valid bit feeds the top's capture clock-gate enables along
the spine and takes up to 649.7 ps behind the pin, where the data is captured
beside each partition and takes at most 381.0 ps. One group for both gave the
data outputs a window of 126 ps between the setup and hold budgets at
0.909 ns, in which hold repair could not add delay without breaking setup
(section 8.5).

The budgets are written in ``constraints/rse_partition_1100.budgets.sdc`` and
in the grade's configuration. They may be revised once, from the grade's first
flat run. The derivation, each set and each instance's worst boundary slack
before and after are kept in *Partition Port Budgets*, section 7.

The grade's set is listed below beside the 1.05 GHz grade's, as minimum and
maximum delay in ps from the mean clock arrival.

==================================  =========  ===================  ===================
Group                               Direction  1.05 GHz grade       1.10 GHz grade
==================================  =========  ===================  ===================
``fp_control``                      input      15 to 435            55 to 475
``fp_last``                         input      225 to 785           210 to 745
``fp_data``                         input      15 to 605            60 to 555
``cfg_control``                     input      65 to 530            55 to 525
``cfg_data``                        input      65 to 650            50 to 590
``reset``                           input      40 to 360            85 to 315
``scan``                            input      30 to 485            30 to 435
``cfg``                             output     0 to 635             15 to 650
``match_valid``                     output     -65 to 645           -60 to 670
``match_hit``, ``match_id``         output     -65 to 645           -75 to 405
``scan``                            output     -40 to 515           -65 to 545
==================================  =========  ===================  ===================

The ``match_valid`` and ``cfg`` output budgets grow, because run 024's top
takes up to 649.7 and 628.0 ps behind those pins, and the partition's side of
those paths must therefore close in 209 and 229 ps at the grade's period. The
input budgets and the match data's output budget shrink where the top
delivers or captures earlier than the 1.05 GHz grade's budgets allowed.

8.4 SLVT
--------

Synthesis maps every level to LVT cells. Timing repair, at placement, after the
tree, at global route and in the ECO stage, may swap a cell on a failing path
to its SLVT twin, at both levels and at both grades. At most 25% of each
level's cells may be SLVT, counted by ``flow/report_vt.tcl``, which stops a
stage above it, and reported per level by ``make targets``.

8.5 Closure
-----------

The grade is closed as the 1.05 GHz grade is (section 6.3): each level at
SIGNOFF PASS, the top with only the ``ir`` tool row and the die-area goal
open, and flat timing across the top and all six instances, with extracted
parasitics, met on the grade's budgets, setup at SS and hold at SS and FF.

A first set of the grade's budgets, with the match outputs in one group, was
tried on the partition through routing before any closure run. Its data
outputs missed hold by up to 6.3 ps with 10 ps of setup slack left: at SS the
output path takes about 2.5 times its FF delay, so a hold buffer cost more
setup than the window held. The set of section 8.3 replaced it before the
partition was closed. The six multipliers that
feed the compare-and-hold loop every cycle are the grade's known risk. If a
target is not met after three different attempts, each judged at placement or
global route, the target is listed as open with its best figure, the run that
made it and the path that limits it, and the grade is not released as signed
off.


9 Minimum vote count
====================

9.1 Change
----------

The delta encoder behind the engine asks that a weak match not be offered as
a delta base, because a base chosen by one or two super-features often
compresses worse than no base at all. The top has a register for this, in
its RTL from release 1.4:

==========  ==========  ======  =====  ==================================================
Address     Name        Access  Reset  Content
==========  ==========  ======  =====  ==================================================
0x05        MIN_VOTES   RW      0      Bits 2:0 the minimum count. Bits 31:3 read 0, and
                                       writes to them are ignored.
==========  ==========  ======  =====  ==================================================

A result whose chosen count is below MIN_VOTES leaves the engine as a result
with no hit, with ``out_base_id`` and ``out_votes`` at 0 and its
``out_chunk_id`` unchanged. With MIN_VOTES at 0 or 1 every result is as in
release 1.2. Every chunk still gets exactly one result, in order, and is
looked up and inserted into the tables as before. The latency stays 21 cycles
without contention and the throughput 2 bytes per cycle. Which results see a
new value after a write, and what each reset does to the register, are given
in *Kohuhu-RSE Interface*, sections 6.2, 8.1 and 9.

Address 0x05 is reserved in release 1.2, reads 0 and is never written by the
released testbench, so that testbench and its case files pass unchanged on
the changed design. Its register map file keeps 0x05 as reserved.

9.2 Logic
---------

MIN_VOTES is a 3-bit register of the top's command logic (``rse_control``),
written on the ``clk`` edge that completes the access and cleared by the core
reset only. The threshold joins the voter's select of a count of 0, after the
stage-20 register: the count is compared with MIN_VOTES and a count below it
zeroes both fields on their way into the result queue. The compare of the
partition winners, the voter's longest logic, is not touched, and a result
sees MIN_VOTES as it stands at the edge that writes it into the queue.

9.3 Implementation and sign-off
-------------------------------

MIN_VOTES is part of the top's RTL and is built by the flow with the rest of
the top at both grades. The top's sign-off configurations
(``signoff/kohuhu_rse.toml`` and ``signoff/kohuhu_rse_1100.toml``) run its
testbench as an extra bench (section 7), and the top's hand-off views come
from the top's own database.

9.4 Release 1.3
---------------

Release 1.3 made MIN_VOTES as a functional ECO on release 1.2's final routed
top at each grade, and kept release 1.2's RTL and scripts unchanged. The
RTL, model and test change was a patch on a copy of the sources. The cones
of the changed registers were copied from the copy's synthesis into the
routed database, and every partition, pin, power strap and clock-tree cell
stayed in place. The three new flops joined an existing leaf of ``clk`` and
an existing scan chain. At both grades the ECO added 67 cells (the three
flops, 61 cells of the patch and three repair buffers), removed five swept
gates, moved and resized none, and rerouted 150 nets at 1.05 GHz and 157 at
1.10 GHz. Its goals were 90 cells added, none moved and 250 nets rerouted.
The ECO'd top was signed off with configurations of its own, whose
``frozen`` check compared it with release 1.2's routed top, and was handed
off as release 1.3's top (run 028). The ECO flow is kept in release 1.3's
commits: its release run built ``de82d80``, and its records end at
``69136cb``.
