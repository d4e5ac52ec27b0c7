.. ===========================================================================
.. interface.rst: ports, registers and function of the sketch engine
.. ===========================================================================

======================
Kohuhu-RSE Interface
======================

Kohuhu-RSE takes chunks as a stream of two-byte beats on its chunk port and
returns, for each chunk, the stored chunk that most of its six super-features
match. This document gives everything seen at the ports and registers of the
top level ``kohuhu_rse``, and the partition's ports for integration. The design
itself is described in *Kohuhu-RSE Specification*.


1 Ports
=======

The top-level ports are listed below in the order of the module header. Port
names and prefixes are fixed, because the sign-off limits match on them.

================  ===  =====  ===========  =======================================================
Port              Dir  Width  Clock        Function
================  ===  =====  ===========  =======================================================
``clk``           in   1                   Core clock, 0.952 ns (``func``), 10 ns (``shift``)
``rst_n``         in   1      async        Core reset, active low
``reg_clk``       in   1                   Register port clock, 5 ns (``func``), 10 ns (``shift``)
``reg_rst_n``     in   1      async        Register port reset, active low
``in_valid``      in   1      ``clk``      Chunk beat offered
``in_ready``      out  1      ``clk``      Chunk beat can be accepted
``in_data``       in   16     ``clk``      Two bytes, bits 7:0 the earlier byte
``in_mask``       in   2      ``clk``      Byte mask of a last beat
``in_last``       in   1      ``clk``      Last beat of a chunk
``in_id``         in   24     ``clk``      Chunk ID, sampled with ``in_last``
``out_valid``     out  1      ``clk``      Result offered
``out_ready``     in   1      ``clk``      Result can be taken
``out_chunk_id``  out  24     ``clk``      Chunk ID of the result
``out_base_id``   out  24     ``clk``      Chosen base, 0 when ``out_votes`` is 0
``out_votes``     out  3      ``clk``      Count of the chosen base, 0 to 6 (section 3)
``reg_req``       in   1      ``reg_clk``  Register request
``reg_ack``       out  1      ``reg_clk``  Register acknowledge
``reg_write``     in   1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``      in   8      ``reg_clk``  Word address
``reg_wdata``     in   32     ``reg_clk``  Write data
``reg_rdata``     out  32     ``reg_clk``  Read data
``scan_en``       in   1                   Scan shift enable
``test_mode``     in   1                   Test mode, bypasses the reset synchronizers
``scan_in``       in   9                   Chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
``scan_out``      out  9                   Chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``
================  ===  =====  ===========  =======================================================

In the ``func`` mode ``scan_en`` and ``test_mode`` are 0. All other inputs are
sampled on the rising edge of their clock, and all outputs change after it.
The exceptions are ``in_ready`` and ``out_valid``, which also fall at once when
``rst_n`` is asserted, and ``reg_ack``, which does so when ``reg_rst_n`` is
asserted (section 8.1).


2 Chunk port
============

A beat is transferred on a rising ``clk`` edge at which ``in_valid`` and
``in_ready`` are both 1. ``in_ready`` never depends on ``in_valid`` in the same
cycle, and the engine places no rule on ``in_valid``. The fields of a beat are
listed below.

=============  ===========================================================================
Field          Rule
=============  ===========================================================================
``in_data``    Bits 7:0 carry the earlier byte, bits 15:8 the later byte
``in_last``    1 on the last beat of a chunk. The next beat accepted starts a new chunk.
``in_mask``    Read only on a last beat. 01 means that the beat carries only bits 7:0 (a
               chunk of odd length). Any other value means two bytes. Ignored on other
               beats, which always carry two bytes.
``in_id``      Read only on a last beat. The chunk's ID, returned as ``out_chunk_id``.
=============  ===========================================================================

A chunk holds at least one byte. The first beat accepted after a reset, and the
first beat accepted after a last beat, start a chunk. The chunker issues chunk
IDs in increasing order modulo 2^24, and the engine relies on this only for the
tie rule of section 4.7.

``in_ready`` is registered and gated only by the core reset. It is 1 when the
two-entry skid buffer is not full and the issue stage is not stopped. The stop
covers a table clear from its drain to the end of its sweep, and every cycle in
which a partition is busy. ``in_ready`` is therefore 0 in the following cases:

* while ``rst_n`` is asserted, from the moment of assertion,
* after a core reset, until every partition has finished its sweep (section 8.1),
* during a table clear, from before the acknowledge of the write to CONTROL
  until every partition has finished its sweep,
* while the skid buffer is full.

Beats that wait in the skid buffer during a clear are issued after the sweep
and see the empty table (section 9).


3 Result port
=============

A result is transferred on a rising ``clk`` edge at which ``out_valid`` and
``out_ready`` are both 1. ``out_valid`` does not depend on ``out_ready``. Once
``out_valid`` is 1 it stays 1, with the result unchanged, until the result is
taken. Every chunk gives exactly one result, and results leave in the order in
which their chunks ended. The fields are listed below.

================  ============================================================================
Field             Content
================  ============================================================================
``out_chunk_id``  ``in_id`` of the chunk's last beat
``out_base_id``   The chosen base (section 4.7), or 0 when no way matched or the count is
                  below MIN_VOTES
``out_votes``     The count of the chosen base, 1 to 6, or 0 when no way matched or the count
                  is below MIN_VOTES
================  ============================================================================

A result whose count is below MIN_VOTES (section 6.2) leaves as a result with no
hit, with ``out_base_id`` and ``out_votes`` at 0 and ``out_chunk_id`` unchanged.
The filter acts on the result alone. The chunk is looked up and inserted into
the tables as any other, and the latency and throughput of section 5 still
hold. With MIN_VOTES at 0 or 1 no result is changed. A result is filtered with
MIN_VOTES as it stands at the ``clk`` edge that writes it into the result queue.
For a chunk that meets no contention this is edge 21 of section 5, the edge on
which ``out_valid`` rises with the result when the queue is empty. Otherwise it
is later by the cycles that the last beat waits at the issue stage. MIN_VOTES
is part of the RTL from release 1.4. Release 1.3 added it to the routed top as
an ECO, and release 1.2 has no MIN_VOTES. Its address 0x05 is reserved there,
and its results are those of later releases with MIN_VOTES at 0.

The result queue holds eight results, and the engine never produces a ninth
while eight wait (section 5). Queued results are lost at a core reset.

``out_valid`` is driven by one AND gate from two ``clk`` flops, the valid flop
of the result queue and the output of the core reset synchronizer. It is
therefore 0 from the moment ``rst_n`` is asserted, without waiting for a ``clk``
edge. A flop alone cannot do this, because the ASAP7 library has no scan flop
with an asynchronous clear. The output timing of the port, this gate included, is
given in *Kohuhu-RSE Integration Notes*, section 3.2.


4 Function
==========

4.1 Bytes and beats
-------------------

The bytes of a chunk of length L are d_0 to d_(L-1). Beat k carries
d_(2k) in ``in_data[7:0]`` and d_(2k+1) in ``in_data[15:8]``. The last beat of a
chunk of odd length carries d_(L-1) alone and has ``in_mask`` = 01.

4.2 Fingerprint
---------------

The fingerprint is a Rabin fingerprint over GF(2) with the irreducible polynomial
P(x) = x^32 + 0x04C11DB7, where bit i of the constant is the coefficient of x^i.
A byte d stands for the polynomial with coefficient d[k] at x^k. For each
position i of a chunk,

    fp_i = ( sum over j = 0 to 47 of d_(i-j)(x) * x^(8j) ) mod P(x),

with d_m = 0 for m < 0. The window therefore covers the last 48 bytes, and it is
cleared at the first beat of each chunk, so the first 47 positions see a window
padded with zero bytes. The same value is reached by the rolling form

    fp_i = ( fp_(i-1) * x^8 + d_i + d_(i-48) * x^384 ) mod P(x),  fp_(-1) = 0.

As a 32-bit integer, bit k of fp_i is the coefficient of x^k. Beat k yields
fp_(2k) and, when it carries two bytes, fp_(2k+1).

4.3 Transforms
--------------

Partition p (0 to 5) applies ``TRANSFORMS`` transforms, t = 0 to
``TRANSFORMS`` - 1, to each position of the chunk:

    T_t(i) = ( a_t * fp_i + b_t ) mod 2^32, as unsigned integers,

and keeps M_t, the largest T_t(i) over all positions i of the chunk. Every a_t
is odd, so each transform is a bijection of 32-bit values. ``TRANSFORMS`` is
read from the CONFIG register (section 6.2).

4.4 Fold, index and tag
-----------------------

The super-feature of partition p is

    SF = XOR over t of rotl32( M_t, (11 * t) mod 32 ),

where rotl32 rotates a 32-bit value left. The rotations are 0, 11, 22 and 1 bits
for t = 0 to 3. The set index is SF[7:0] and the tag is SF[31:8].

4.5 Coefficient sets
--------------------

Each partition holds a staging copy and an active copy of its coefficients.
Register writes go to the staging copy, and reads return it. The active copy is
loaded from the staging copy when the first beat of a chunk enters the
partitions, so every chunk is hashed with exactly one coefficient set, the
staged set at that moment. The outcome at the ports is given in section 9.

4.6 Table entry and replacement
-------------------------------

Each partition holds a 4-way table of 256 sets, one way per SRAM. The fields of
an entry are listed below.

=======  ==========  ========================================================
Bits     Field       Content
=======  ==========  ========================================================
23:0     base ID     Chunk ID of the inserted chunk
47:24    tag         SF[31:8] of the inserted chunk
49:48    age         0 for the newest entry of a full set, 3 for the oldest
50       valid       1 for a stored chunk
63:51    zero        Written as 0
=======  ==========  ========================================================

An invalid entry has valid = 0, age = 3 and every other bit 0
(0x0003_0000_0000_0000). At a chunk end the partition reads set SF[7:0]. Way w
hits when it is valid and its tag equals SF[31:8]. The partition then writes the
set as follows:

* The victim is the lowest-numbered invalid way, or else the way of age 3.
* The victim receives valid = 1, age = 0, the tag and the chunk ID.
* Every other valid way whose age is less than the victim's old age gains one.
* Invalid ways and the remaining valid ways are unchanged.

The ages of a full set therefore stay a permutation of 0 to 3. A hit does not
change the victim, and two entries with the same tag can coexist. A chunk is
always inserted after its lookup, so it cannot match itself.

4.7 Voter
---------

The voter receives, for each partition p and way w, the hit flag hit[p][w] and
the base ID id[p][w]. For each hit (p, w) the count is the number of partitions
q (p included) with at least one hit way whose ID equals id[p][w]. A partition
counts once even if two of its ways hold that ID. The winner is the hit with the
highest count. A tie between different IDs goes to the newest base, the one with
the smallest (chunk ID - base ID) mod 2^24, where the chunk ID is the current
chunk's ``in_id``. The result carries the winner's ID as ``out_base_id`` and its
count as ``out_votes``. With no hit at all, both are 0. They are 0 as well when
the winner's count is below MIN_VOTES (section 3).

4.8 Chunk-ID wrap
-----------------

Chunk IDs wrap at 2^24. An entry that has stayed in its set for 2^24 chunks or
more gives a key (chunk ID - base ID) mod 2^24 that aliases a newer chunk's, and
it ranks wrongly on a tie. The engine does not detect this case, because the
controller validates every base by content before it encodes a delta. The count
and the ID returned are still those of a stored entry.


5 Latency and throughput
========================

The latency of a chunk is the number of ``clk`` cycles from the edge that accepts
its last beat (edge 0) to the edge on which ``out_valid`` rises with its result.
It is 21 cycles, against the specification's limit of 22, when the chunk meets
no contention. A chunk meets no contention when the skid buffer is empty as its
last beat arrives, the previous chunk end was accepted at least three cycles
earlier, a result credit is free and the result queue is empty. Otherwise the
latency grows by the cycles the last beat waits at the issue stage and the
cycles the result waits in the queue.

The engine accepts one beat per cycle while each chunk has three beats or more
and ``out_ready`` is high, which is two bytes per cycle for chunks of even length
of six bytes or more. A chunk end is issued no sooner than three cycles after the
previous one, so chunks of one or two beats are held at the issue stage and the
rate falls to one chunk per three cycles. The issue stage holds eight result
credits. A credit is taken when a last beat issues and returned one cycle after
its result leaves. With ``out_ready`` low, at most eight results wait, and the
ninth chunk's last beat waits for a credit.


6 Register port
===============

6.1 Protocol
------------

The register port uses a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. It holds them stable while ``reg_req`` is high,
   except while ``reg_rst_n`` is asserted (section 8.1).
2. The engine performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The engine lowers ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

The ``reg_clk`` side passes a request to the ``clk`` side as a level, which it
lowers on the edge after the one that raises ``reg_ack``. ``reg_ack`` falls at
the first ``reg_clk`` edge that samples ``reg_req`` low once that level has
fallen, so it stays high for at least two cycles. The ``reg_clk`` side takes
the next request only once the ``clk`` side's acknowledge, seen through its
synchronizer, is low, so a request raised at once after ``reg_ack`` falls can
wait a few ``reg_clk`` cycles longer.

Every request is acknowledged, including writes to read-only or reserved
addresses, which are ignored. The number of cycles to the acknowledge is not
fixed, because the request crosses into the ``clk`` domain and back. Once the
``clk`` side has taken a request, a write or a read of 0x00 to 0x0F completes one
``clk`` cycle later, and a read of 0x10 or above takes 8 cycles, because it
collects four bytes from the partitions. Every access sends exactly one command
on the partitions' ``cfg_`` bus, and only the owner of the address acts on it.
An access starts only after the partitions have left reset. ``reg_rdata`` is not
reset. It loads only when the acknowledge of a read rises and holds its value
until the next read.

6.2 Register map
----------------

The register map uses word addresses and 32-bit data, as listed below. p is the
partition (0 to 5) and t the transform (0 to ``TRANSFORMS`` - 1).

==================  ==============  ======  ==============  ==============================================
Address             Name            Access  Reset           Content
==================  ==============  ======  ==============  ==============================================
0x00                IDENT           RO      0x4B52_5345     Identification (ASCII "KRSE")
0x01                CONFIG          RO      0x0000_0064     Bits 3:0 ``TRANSFORMS`` (4), bits 7:4 the
                                                            partition count (6), others 0
0x02                CONTROL         WO      0               Writing bit 0 = 1 issues a table clear.
                                                            The write is ignored while STATUS bit 0
                                                            is 1. Reads 0.
0x03                STATUS          RO      1, then 0       Bit 0 is 1 while a table clear or the
                                                            post-reset sweep is in progress
0x04                reserved                0               Read 0, writes ignored
0x05                MIN_VOTES       RW      0               Bits 2:0 the minimum count of a result
                                                            (section 3). Bits 31:3 read 0, and writes
                                                            to them are ignored.
0x06 to 0x0F        reserved                0               Read 0, writes ignored
0x10*(p+1) + 2t     COEF_A[p][t]    RW      a_t(p)          Staged a_t of partition p. Bit 0 is forced to
                                                            1 and always reads 1.
0x10*(p+1) + 2t+1   COEF_B[p][t]    RW      b_t(p)          Staged b_t of partition p
other               reserved                0               Read 0, writes ignored
==================  ==============  ======  ==============  ==============================================

Partition p owns the addresses 0x10*(p+1) to 0x10*(p+1) + 0xF. The offsets at and
above 2 * ``TRANSFORMS`` are reserved, as are the addresses from 0x70 up.
STATUS bit 0 reads 1 in each read performed after the acknowledge of a table
clear until its sweep has finished, and 1 after a core reset until the sweep
that follows it has finished. Counting the ``clk`` edge that completes the
write to CONTROL as edge 0, ``reg_ack`` rises at the third ``reg_clk`` edge
after it (the fourth if the synchronizer's first stage resolves late).
``in_ready`` falls after edge 2. A read of STATUS taken by the ``clk`` side at
edge 276 or later returns 0, and ``in_ready`` rises after edge 278.

MIN_VOTES is held in the top's command logic in the ``clk`` domain and is
cleared only by the core reset. A write changes it at the ``clk`` edge that
completes the access, the edge at which the acknowledge level of the register
port's ``clk`` side rises, and ``reg_ack`` rises no earlier than the third
``reg_clk`` edge after it (two synchronizer stages, then the acknowledge flop). The results that see the old or the new value are given in section 9.

6.3 Coefficient reset values
----------------------------

The reset value of each coefficient comes from a table indexed by the strapped
``instance_index`` p, so that the engine runs without programming. With
n = 4p + t + 1,

    a_t(p) = ( (0x9E3779B9 * n) mod 2^32 ) OR 1,

    b_t(p) = (0x7F4A7C15 * n) mod 2^32.

The values for the six partitions are listed below. With ``TRANSFORMS`` = 4,
every row is in use.

=========  ===  ====  =========  ===============  =========  ===============
Partition  t    n     Address    a_t (reset)      Address    b_t (reset)
=========  ===  ====  =========  ===============  =========  ===============
0          0    1     0x10       0x9E37_79B9      0x11       0x7F4A_7C15
0          1    2     0x12       0x3C6E_F373      0x13       0xFE94_F82A
0          2    3     0x14       0xDAA6_6D2B      0x15       0x7DDF_743F
0          3    4     0x16       0x78DD_E6E5      0x17       0xFD29_F054
1          0    5     0x20       0x1715_609D      0x21       0x7C74_6C69
1          1    6     0x22       0xB54C_DA57      0x23       0xFBBE_E87E
1          2    7     0x24       0x5384_540F      0x25       0x7B09_6493
1          3    8     0x26       0xF1BB_CDC9      0x27       0xFA53_E0A8
2          0    9     0x30       0x8FF3_4781      0x31       0x799E_5CBD
2          1    10    0x32       0x2E2A_C13B      0x33       0xF8E8_D8D2
2          2    11    0x34       0xCC62_3AF3      0x35       0x7833_54E7
2          3    12    0x36       0x6A99_B4AD      0x37       0xF77D_D0FC
3          0    13    0x40       0x08D1_2E65      0x41       0x76C8_4D11
3          1    14    0x42       0xA708_A81F      0x43       0xF612_C926
3          2    15    0x44       0x4540_21D7      0x45       0x755D_453B
3          3    16    0x46       0xE377_9B91      0x47       0xF4A7_C150
4          0    17    0x50       0x81AF_1549      0x51       0x73F2_3D65
4          1    18    0x52       0x1FE6_8F03      0x53       0xF33C_B97A
4          2    19    0x54       0xBE1E_08BB      0x55       0x7287_358F
4          3    20    0x56       0x5C55_8275      0x57       0xF1D1_B1A4
5          0    21    0x60       0xFA8C_FC2D      0x61       0x711C_2DB9
5          1    22    0x62       0x98C4_75E7      0x63       0xF066_A9CE
5          2    23    0x64       0x36FB_EF9F      0x65       0x6FB1_25E3
5          3    24    0x66       0xD533_6959      0x67       0xEEFB_A1F8
=========  ===  ====  =========  ===============  =========  ===============

The table holds entries for p = 6 and 7 as well, but those values are never
strapped, and a partition with such an index owns no register address.


7 Partition ports
=================

The partition ``rse_partition`` is seen only inside the top. Its ports are
listed below for integration, in the order of the module header. All of them
sit on the partition's north edge.

==================  ====  =====  ============================================================
Port                Dir   Width  Function
==================  ====  =====  ============================================================
``clk``             in    1      Core clock
``rst_n``           in    1      Synchronous reset, active low, from the top's reset pipeline
``instance_index``  in    3      Strapped partition index, 0 to 5
``fp_valid``        in    1      Broadcast beat valid
``fp_first``        in    1      First beat of a chunk
``fp_last``         in    1      Last beat of a chunk
``fp_mask``         in    2      11 for two positions, 01 for position 0 only (last beat
                                 only)
``fp_value0``       in    32     Fingerprint at the beat's first position
``fp_value1``       in    32     Fingerprint at the beat's second position
``fp_chunk_id``     in    24     Chunk ID of a last beat
``cfg_valid``       in    1      Register command pulse
``cfg_write``       in    1      1 for a write, 0 for a read
``cfg_clear``       in    1      Table clear pulse
``cfg_addr``        in    8      Word address
``cfg_wdata``       in    32     Write data
``cfg_rdata``       out   8      Read data, one byte per cycle
``cfg_busy``        out   1      Sweep or reset in progress
``match_valid``     out   1      Lookup result valid
``match_hit``       out   2      Hits of two ways
``match_id``        out   48     Base IDs of two ways, the higher way in bits 47:24
``scan_en``         in    1      Scan shift enable
``test_mode``       in    1      Test mode
``scan_in``         in    4      Partition scan chains
``scan_out``        out   4      Partition scan chains
==================  ====  =====  ============================================================

Every output is driven directly by a flop, and every input other than ``rst_n``
and ``instance_index`` is captured by a flop before any logic. The only
exception is the enable of three clock gates. ``fp_valid`` gates the input
register, ``cfg_valid`` the request register, and ``fp_valid`` with ``fp_first``
the load of the active coefficients. The partition
sees one broadcast beat per cycle while ``fp_valid`` is 1, with chunk ends at
least three cycles apart and no back-pressure. The top does not send
``cfg_clear`` while a chunk end lies between the partition's input register and
its table write, and issues no beat while any ``cfg_busy`` is 1.

7.1 Input fields
----------------

Each input field is read only at the edges listed below. At every other edge the
partition ignores it, and any value may be driven. The top drives ``fp_mask`` = 11
and ``fp_chunk_id`` = 0 when they are not read, but the partition does not depend
on this. ``fp_valid``, ``cfg_valid`` and ``cfg_clear`` must be 0 at every edge
that is to carry no beat or command.

=================  ================================================================
Field              Read at an edge that samples
=================  ================================================================
``fp_valid``       Every edge
``fp_first``       ``fp_valid`` = 1, also while ``rst_n`` is low (section 7.2)
``fp_last``        ``fp_valid`` = 1 and ``rst_n`` = 1
``fp_mask``        ``fp_valid`` = 1 and ``rst_n`` = 1. Only bit 1 is read, and it must
                   be 1 on every beat other than a last beat with one position.
``fp_value0``      ``fp_valid`` = 1 and ``rst_n`` = 1
``fp_value1``      ``fp_valid`` = 1, ``fp_mask[1]`` = 1 and ``rst_n`` = 1
``fp_chunk_id``    ``fp_valid`` = 1, ``fp_last`` = 1 and ``rst_n`` = 1
``cfg_valid``      ``rst_n`` = 1
``cfg_clear``      ``rst_n`` = 1. It is a command of its own and is not qualified by
                   ``cfg_valid``.
``cfg_write``      ``cfg_valid`` = 1 and ``rst_n`` = 1
``cfg_addr``       ``cfg_valid`` = 1 and ``rst_n`` = 1
``cfg_wdata``      ``cfg_valid`` = 1, ``cfg_write`` = 1 and ``rst_n`` = 1, on the partition
                   that owns ``cfg_addr``
=================  ================================================================

7.2 Coefficients
----------------

A ``cfg_`` write is a one-cycle pulse of ``cfg_valid`` and ``cfg_write``. If the
pulse is sampled at edge n, the partition that owns the address writes its
staging copy at edge n+1. The active copy is loaded at every edge that samples
``fp_valid`` and ``fp_first`` at 1, from the staging copy as it stood before that
edge, and every beat of the chunk is hashed with the loaded set. For a first beat
sampled at edge m, the chunk uses the old or the new value as listed below.

==========  ================================================================
m - n       Value used by the chunk
==========  ================================================================
-1 or less  Old. The write lands during or after the chunk and does not
            change it.
0           Old
1           Old. The staging copy changes on the edge that loads the active
            copy.
2 or more   New
==========  ================================================================

The load of the active copy has no reset term. A first beat sampled while
``rst_n`` is low loads it as well, and the beat itself is dropped. At the first
edge that samples ``rst_n`` low the load takes the staging value from before the
reset, and at every later edge of the reset the reset value. Because every chunk
begins with a first beat, which loads the active copy again, only beats that
follow the reset without a first beat can show this load. Such beats are
combined with undefined maxima. The top never sends a first beat while a
partition's ``rst_n`` is low (section 8.1). The active copy
itself has no reset value and is undefined after power-up until the first beat
with ``fp_first`` = 1.

7.3 Read-back
-------------

A read is a one-cycle pulse of ``cfg_valid`` with ``cfg_write`` = 0. If the pulse
is sampled at edge n, the owner drives byte k of the 32-bit staging value (least
significant byte first) on ``cfg_rdata`` after edge n+1+k, for k = 0 to 3. The
value includes every write sampled before edge n. At all other times, and on
each partition that does not own the address, ``cfg_rdata`` is 0, and the top ORs
the six buses.

A second command sampled at edge n+j, with j from 1 to 3, meets bytes of the
first read that are still to be driven. Its effect on the first read's owner is
listed below. From j = 4 on, the bytes of two reads follow each other without
loss.

=======================================  =============================================
Second command at edge n+j               ``cfg_rdata`` of the first read's owner
=======================================  =============================================
Read of the same partition               Bytes 0 to j-1 of the first value after edges
                                         n+1 to n+j, then the four bytes of the second
                                         value after edges n+j+1 to n+j+4. The other
                                         bytes of the first value are lost.
Read of a reserved offset of the same    As above, with 0 as the second value
partition
Read of another partition                The four bytes of the first value, unchanged.
                                         The other partition drives its bytes after
                                         edges n+j+1 to n+j+4, so the ORed bus would
                                         carry both.
Write                                    The four bytes of the first value, unchanged,
                                         also when the write is to the word being read
=======================================  =============================================

The top never sends a second command while the bytes of a read are driven. Its
register port starts one access at a time, because ``access_start`` in
``rse_register_port`` waits until ``access_busy`` is clear, and ``access_busy``
clears only with ``access_done``, which ``rse_control`` raises for a partition
read once the fourth byte has been collected. A read sampled by the partitions at
edge n is therefore followed by no ``cfg_valid`` before edge n+9.

7.4 Sweep and reset
-------------------

A ``cfg_clear`` pulse starts a 256-cycle sweep that writes every set invalid. If
the pulse is sampled at edge n, ``cfg_busy`` rises after edge n+1, and the sweep's
writes are issued at edges n+2 to n+257, so ``cfg_busy`` falls after edge n+258.
A pulse sampled during a sweep starts the sweep again. A sweep leaves the
running maxima of a chunk in progress unchanged.

``rst_n`` is a synchronous reset. Every edge that samples it low sets ``cfg_busy``
and restarts the sweep, and no command or beat sampled at such an edge takes
effect, apart from the load of the active copy (section 7.2). After each such
edge ``cfg_rdata`` and the ``match_`` outputs are 0. Until the first edge that
samples ``rst_n`` low, ``cfg_busy`` keeps its value, so it is still 0 in the cycle
in which ``rst_n`` falls if no sweep was running, and it is undefined after
power-up. If ``rst_n`` is first sampled high at edge R, ``cfg_busy`` falls after
edge R+256. The timing of a core reset at the top is given in section 8.1.

7.5 Match return
----------------

For a chunk end sampled at the partition input at edge 4, ``match_valid`` is 1
after edges 12 and 13. After edge 12, ``match_hit`` = {hit1, hit0} and
``match_id`` = {id1, id0}. After edge 13 they carry ways 3 and 2 in the same way.
The ID of a way without a hit is 0, and outside these two cycles all ``match_``
outputs are 0.


8 Resets
========

8.1 Behaviour
-------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. The effect of each reset on the ports and the
state is listed below.

=========================  ==================================================================
Reset                      Effect
=========================  ==================================================================
``rst_n`` alone            All core state is cleared, including the skid buffer, the
                           pipelines, the result queue, the credits, the command state and
                           every partition. Chunks in flight and queued results are lost, and
                           the next beat accepted starts a chunk. The staging coefficients
                           return to their reset values, which the first chunk after the
                           reset loads into the active copy. MIN_VOTES returns to 0.
                           ``in_ready`` and ``out_valid`` fall at once, and the partitions
                           enter reset two ``clk`` cycles later. Counting the first ``clk``
                           edge after the assertion as edge 1, the partitions first sample
                           their reset low at edge 3, and their ``cfg_busy`` rises after
                           that edge. The read data registers of the register port are not
                           reset, and its ``reg_clk`` side keeps its state, ``reg_ack``
                           included. Counting the first ``clk`` edge after the release as
                           edge 1, the partitions leave reset at edge 5, their sweeps end at
                           edge 261 and ``in_ready`` rises after edge 264.
``reg_rst_n`` alone        ``reg_ack`` falls at once. The ``reg_clk`` side registers the
                           reset at its first edge after the assertion, and its request and
                           acknowledge flops clear at the second. The holding registers load
                           at the first edge only with a request captured there, and not
                           again during the reset. ``reg_rdata`` keeps its value, except in
                           the one case given below. The chunk and result ports, the
                           coefficients, MIN_VOTES and the table are not affected.
Both                       Both effects above.
=========================  ==================================================================

A register transfer interrupted by either reset takes effect with its own address
and data, or not at all, as follows:

* ``reg_rst_n`` alone. The request flop holds a captured request for at least
  one ``reg_clk`` cycle, which spans several ``clk`` edges, so the ``clk`` side
  always sees it. A request that the first ``reg_clk`` edge after the assertion
  would capture without the reset is still captured there, with its own address
  and data. A captured write completes with its held address and data. A
  captured read is performed but not acknowledged, and neither is any access
  whose request fell before it finished. A request not captured by the first
  edge has no effect. The ``clk`` side then sees the request fall and clears its
  acknowledge. If ``reg_rst_n`` falls within the setup window of the edge that
  takes a read's acknowledge, the acknowledge flop can still take it while the
  reset already holds ``reg_ack`` low, and ``reg_rdata`` then shows that read's
  own word from that edge on.
* ``rst_n`` alone. The request synchronizer of the ``clk`` side clears at once,
  and the access state and the acknowledge clear at the next ``clk`` edge. The
  ``reg_clk`` side takes no acknowledge while the core reset, synchronized into
  ``reg_clk``, is asserted. A reset asserted within the setup window of the edge
  that would take an acknowledge either blocks it, or lets it be taken with the
  access's own read data and the request lowered at the next edge. A request
  that was acknowledged before the reset is finished. Its ``reg_ack`` stays high
  until ``reg_req`` falls, and the access is not performed again. A request that
  was not yet acknowledged stays pending, and is performed once after the
  partitions have left reset, with the held address and data. Its read data is
  then read after the reset. A write to MIN_VOTES that was acknowledged before
  the reset is thus overwritten with 0, and a pending one sets MIN_VOTES to its
  data after the reset.
* Both. The request is forgotten on both sides. A write that reached the
  coefficient registers or MIN_VOTES before ``rst_n`` was asserted is
  overwritten with the reset value.

After ``reg_rst_n``, alone or with ``rst_n``, a request that is still high is
taken as a new request and performed once, with the address and data then on
the port. It is captured at the first ``reg_clk`` edge after the synchronizer
and the register behind it have released, at which the ``clk`` side's
acknowledge, seen through its synchronizer, is low. That is the fourth edge
after the release at the earliest.

The held address and data are taken at the ``reg_clk`` edge that captures the
request, into registers without reset. Each reset that is asserted
asynchronously is read at a ``reg_clk`` edge by one flop only. The synchronized
``reg_rst_n`` is registered, and that register resets the request flop, gates
the load of the holding registers and clears the acknowledge synchronizer, so
these agree at every edge. The acknowledge flop alone reads both synchronized
resets. The request flop falls and the read data move to ``reg_rdata`` as that
flop directs, so the acknowledge and its read data never part.

No port accepts a transfer while the logic behind it is in reset. ``in_ready``
and ``out_valid`` are 0 from the assertion of ``rst_n`` until after its release.
Apart from an acknowledge taken at an edge that ``rst_n`` meets within its setup
window (above), no ``reg_ack`` rises while either reset is asserted or either
synchronizer has not yet released, so the earliest edge that can raise it is the
third ``reg_clk`` edge after the release. A ``reg_ack`` that is high when
``rst_n`` asserts falls as in section 6.1, at the first ``reg_clk`` edge after
``reg_req`` falls and no earlier than the second edge after it rose, during the
reset too. A request raised in the first cycle after a reset ends is captured
once its domain has left reset and is then completed normally. A beat offered in
the first cycle after ``rst_n`` ends waits until ``in_ready`` rises after the
sweep.

No beat reaches a partition while its reset is asserted. The fingerprint register
that drives ``fp_valid`` takes its reset from the centre copy, one register behind
the synchronizer, while the partitions' reset passes two registers. The
fingerprint register therefore enters reset one edge before the partitions.
After the release the issue register and the fingerprint register leave reset
at the same edge, one edge before the partitions, and the first value that the
fingerprint register takes is the issue register's reset value. ``fp_valid`` is
thus 0 at every edge at which a partition samples its reset low. In addition,
``in_ready`` stays 0 and the issue stage stays stopped after a core reset until
every sweep has ended (section 2). This holds from the first core reset on, and
before it the state of the top is undefined.

8.2 Minimum lengths
-------------------

Each reset must last long enough to clear the clocks, pipelines and handshakes
behind it, with the clocks running. The paths that ``rst_n`` must clear are
listed below, in ``clk`` cycles of 0.952 ns from its assertion.

+----------------------------------------------------------------+----------------+
| Path                                                           | Needs          |
+================================================================+================+
| Reset synchronizer, cleared asynchronously                     | 0              |
+----------------------------------------------------------------+----------------+
| Request synchronizer, cleared asynchronously                   | 0              |
+----------------------------------------------------------------+----------------+
| Top flops, synchronous reset from a local copy of the          | 2 edges        |
| synchronizer output (one register for each spine region)       |                |
+----------------------------------------------------------------+----------------+
| Clock gates, opened by the reset term of their enable          | 1 edge         |
+----------------------------------------------------------------+----------------+
| Two reset pipeline stages in the spine, then the partition     | 3 edges        |
| flops                                                          |                |
+----------------------------------------------------------------+----------------+
| Core reset synchronizer in ``reg_clk``, cleared asynchronously | 0              |
| (no acknowledge is taken from then on)                         |                |
+----------------------------------------------------------------+----------------+
| Acknowledge flop cleared (1 ``clk``), then seen low through    | 11.5 cycles    |
| the two-flop acknowledge synchronizer in ``reg_clk`` (2        |                |
| ``reg_clk``), 10.95 ns in all                                  |                |
+----------------------------------------------------------------+----------------+

The handshake is the longest path, because the acknowledge synchronizer must
hold no old acknowledge when the core reset synchronizer in ``reg_clk``
releases. ``rst_n`` must therefore stay asserted for at least **16** ``clk``
cycles, which leaves four cycles of margin over 12. When a register transfer
may be in progress, ``reg_clk`` must also run, and two of its cycles fit within
16 ``clk`` cycles in both modes.

The paths that ``reg_rst_n`` must clear are listed below. The ``clk`` side must
see the request fall and clear its acknowledge before the ``reg_clk`` side
leaves reset, so that a new request does not meet the old acknowledge.

+----------------------------------------------------------------+--------------------+
| Path                                                           | Needs              |
+================================================================+====================+
| Reset synchronizer, cleared asynchronously (``reg_ack`` falls  | 0                  |
| at once)                                                       |                    |
+----------------------------------------------------------------+--------------------+
| Registered reset, which clears the acknowledge synchronizer,   | 2 ``reg_clk``      |
| then the request flop, synchronous reset                       | edges              |
+----------------------------------------------------------------+--------------------+
| Request seen low through the two-flop synchronizer in ``clk``  | 3 ``clk`` edges    |
| (two stages and one cycle of phase)                            |                    |
+----------------------------------------------------------------+--------------------+
| Acknowledge flop cleared in ``clk``                            | 1 ``clk`` edge     |
+----------------------------------------------------------------+--------------------+
| Total at the ``func`` clocks (10 ns plus 4 x 0.952 ns)         | 13.8 ns            |
+----------------------------------------------------------------+--------------------+

``reg_rst_n`` must therefore stay asserted for at least **4** ``reg_clk`` cycles
and at least **16** ``clk`` cycles, with both clocks running. Together the two
figures cover two ``reg_clk`` edges followed by four ``clk`` edges at any ratio
of the two clocks, since these take at most half and a quarter of the reset
(20 ns against 13.8 ns at the ``func`` clocks).

After release, each domain leaves reset two edges of its clock later, when
its synchronizer releases. ``test_mode`` bypasses both synchronizers, so in the
``shift`` mode a reset follows its pin directly.


9 Requests that meet
====================

Requests that can meet on one address or resource, and their outcomes, are
listed below. Where the table says that the order is free, either outcome is
correct and a testbench must accept both.

+------------------------------------+--------------------------------------------------------------------+
| Case                               | Outcome                                                            |
+====================================+====================================================================+
| Coefficient write while a chunk is | The chunk uses the set staged when its first beat enters the       |
| in flight                          | partitions. A chunk whose first beat is accepted after ``reg_ack`` |
|                                    | rises uses the new value. A chunk whose first beat was accepted at |
|                                    | least 16 ``clk`` cycles before ``reg_req`` rose, with              |
|                                    | ``out_ready`` high from that acceptance until ``reg_req`` rose and |
|                                    | no clear or sweep in progress since, uses the old value. Otherwise |
|                                    | the order is free.                                                 |
+------------------------------------+--------------------------------------------------------------------+
| Table clear while chunks are in    | Chunks whose last beat was issued up to the edge after the command |
| flight or parked on credits        | are looked up in the old table and inserted, and their entries are |
|                                    | then erased by the sweep. Chunks issued later see an empty table.  |
|                                    | A chunk whose last beat is accepted after ``reg_ack`` rises sees   |
|                                    | the empty table. A chunk whose last beat was accepted at least 8   |
|                                    | ``clk`` cycles before ``reg_req`` rose, with a result credit free, |
|                                    | is looked up in the old table. Otherwise the order is free.        |
+------------------------------------+--------------------------------------------------------------------+
| Table clear with ``out_ready`` low | Eight results stay queued and the ninth chunk's last beat waits    |
| and eight results queued           | for a credit, so the ninth chunk sees the empty table.             |
+------------------------------------+--------------------------------------------------------------------+
| Table clear during a clear         | A clear written while STATUS bit 0 is 1, which includes the sweep  |
|                                    | after a core reset, is ignored. No chunk is issued before the      |
|                                    | running sweep ends, so the table is empty afterwards.              |
+------------------------------------+--------------------------------------------------------------------+
| MIN_VOTES write while results are  | A result is filtered with the value held at the edge that writes   |
| in flight                          | it into the result queue (section 3). A chunk whose last beat is   |
|                                    | accepted after ``reg_ack`` rises, with no core reset since, is     |
|                                    | filtered with the new value. A chunk whose last beat was accepted  |
|                                    | at least 17 ``clk`` cycles before ``reg_req`` rose, and that met   |
|                                    | no contention (section 5), is filtered with the old value, as is   |
|                                    | every result presented with ``out_valid`` high before ``reg_req``  |
|                                    | rose. Otherwise the order is free.                                 |
+------------------------------------+--------------------------------------------------------------------+
| Chunk ends fewer than three cycles | The issue stage holds the later last beat until three cycles have  |
| apart                              | passed. Results leave in chunk order, and ``in_ready`` falls if    |
|                                    | the skid buffer fills.                                             |
+------------------------------------+--------------------------------------------------------------------+
| ``out_ready`` held low             | Eight results queue. The ninth chunk's last beat then waits at the |
|                                    | issue stage, and ``in_ready`` falls once the skid buffer fills     |
|                                    | behind it. No result is lost.                                      |
+------------------------------------+--------------------------------------------------------------------+
| Register read or write racing a    | Under ``rst_n`` alone, an access acknowledged before the reset is  |
| reset                              | finished and is not performed again, and any other is performed    |
|                                    | once after the reset. An acknowledge taken at the edge that meets  |
|                                    | the reset carries the access's own read data. Under ``reg_rst_n``  |
|                                    | an interrupted write takes effect with its own address and data,   |
|                                    | or not at all (section 8.1). No ``reg_ack`` rises while either     |
|                                    | domain is in reset.                                                |
+------------------------------------+--------------------------------------------------------------------+
| Register request during a core     | No ``reg_ack`` rises until the core has left reset. The request is |
| reset                              | then performed once, after the partitions have left reset.         |
+------------------------------------+--------------------------------------------------------------------+
| MIN_VOTES and a core reset         | A write acknowledged before ``rst_n`` is asserted is overwritten   |
|                                    | with 0. A write not yet acknowledged stays pending and is          |
|                                    | performed once after the partitions have left reset, so MIN_VOTES  |
|                                    | then holds its data (section 8.1). ``reg_rst_n`` alone leaves      |
|                                    | MIN_VOTES unchanged.                                               |
+------------------------------------+--------------------------------------------------------------------+
| Read and write of one address      | Requests are served one at a time in the order of the handshake,   |
|                                    | so a read returns the last value written.                          |
+------------------------------------+--------------------------------------------------------------------+
| Coefficient read after a write     | Returns the staged value, even before any chunk has used it.       |
+------------------------------------+--------------------------------------------------------------------+
| Coefficient write during a sweep   | Takes effect in the staging copy. The sweep is not affected.       |
+------------------------------------+--------------------------------------------------------------------+
| Core reset during a sweep          | The sweep is abandoned and starts again at the release.            |
+------------------------------------+--------------------------------------------------------------------+
| Two ways of one partition hold the | The partition counts once toward that ID (section 4.7).            |
| same ID                            |                                                                    |
+------------------------------------+--------------------------------------------------------------------+

The bound of 17 cycles for a MIN_VOTES write follows from its shortest path.
The request is first taken into the request flop at a ``reg_clk`` edge at or
after the rise of ``reg_req``. Counting the first ``clk`` edge after that as
edge e, the write is made no earlier than edge e + 3. Edges e and e + 1 pass
the request through the two stages of the request synchronizer, edge e + 2
loads the command register and edge e + 3 completes the access, which writes
MIN_VOTES. A last beat
accepted at edge a without contention is written into the result queue at
edge a + 21, which is at or before edge e + 3 when ``reg_req`` rises at least
17 cycles after edge a. A result written into the queue at the edge that writes
MIN_VOTES sees the old value.
