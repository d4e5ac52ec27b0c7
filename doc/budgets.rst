=======================
Partition port budgets
=======================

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

The budgets are written once from the floorplan and revised once after the
first flat run at the top.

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

The clock plan puts the partition clock pins at 300 ps and the partition
registers at a mean of about 530 ps, while the top's own registers are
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

The budgets above are the first set and have not been revised. The first
flat run (run 004, section 5) timed the top at its clock-tree checkpoint with
placement-estimated parasitics, while the top's clock missed its arrivals by
up to 250 ps. Its worst boundary slacks (setup -153 to -257 ps at SS, hold
+10 to -94 ps at FF) reflect that skew, not the budgets, so it is not taken
as the reference. The revision waits for a flat run on a routed top.
