.. ===========================================================================
.. design_review.rst: findings of the architecture review and their fixes
.. ===========================================================================

=============================
Kohuhu-RSE Design Review
=============================

The architecture was reviewed against the requirements before any design work.
The review worked concrete cases through the plan (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards), recomputed its budgets and kept only faults
that it could show with a failing case. Every fault was fixed in the plan, or
stated as a rule where no fix is needed, before the specification was written.


1 Findings
==========

The findings are listed below with the fix and the testbench run or flow stage
that covers each. Testbench runs are selected with ``+test=NAME``, and the
register transfer run also takes ``+reset=KIND``.

+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| No. | Failing case                                 | Severity | Fix, or reason for none                      | Test or run                        |
+=====+==============================================+==========+==============================================+====================================+
| 1   | The kit's behavioural model of               | serious  | The project's own model of the macro         | ``+test=overflow`` (sweeps after   |
|     | ``fakeram_256x64`` ORs the write data into   |          | overwrites the addressed word and holds its  | reset and by command, eviction of  |
|     | the stored word, starts at X and drives X    |          | output, and it is named as the macro's model | full sets, checked against the     |
|     | while ``ce_in`` is low. The sweep writes 0   |          | at both levels. The write of edge 13 takes   | reference model). Four-state       |
|     | into X and the word stays X, so the first    |          | all four ways from the read words, through   | Icarus run (no unknown control     |
|     | lookup returns X. An eviction stores the OR  |          | the new set registered at edge 12.           | output after reset).               |
|     | of the old and new tags, and ages only grow. |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 2   | A sweep that writes invalid entries with age | serious  | Invalid entries carry age 3. The victim is   | ``+test=overflow`` (more than four |
|     | 0 leaves a set with ages 0, 0, 0, 0 after    |          | the lowest invalid way, or else the way of   | inserts into one set, victim order |
|     | four inserts. Every later insert evicts way  |          | age 3, so the ages of a full set stay a      | and ages checked against the       |
|     | 0 and ways 1 to 3 go stale, so a base 256    |          | permutation of 0 to 3 (*Kohuhu-RSE           | reference model).                  |
|     | chunks old is found 37% of the time instead  |          | Interface*, section 4.6).                    |                                    |
|     | of about 98%.                                |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 3   | A table clear that only lowers ``in_ready``  | serious  | A clear stops the issue stage and drains     | ``+test=clear`` (clears with chunk |
|     | lets a chunk end already issued, or parked   |          | until the last issued chunk end has written  | ends in flight and with a last     |
|     | on a credit, read at edge 11 and write at    |          | at edge 13, and only then sweeps. Chunks     | beat parked on credits while       |
|     | edge 13 while the sweep writes sets. A sweep |          | issued before the command are inserted, and  | ``out_ready`` is low).             |
|     | write or the insert is lost.                 |          | later ones see an empty table (*Kohuhu-RSE   |                                    |
|     |                                              |          | Interface*, section 9).                      |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 4   | The partition reset is synchronous, but the  | serious  | Every enable of a gate whose registers take  | Four-state Icarus run.             |
|     | coefficient registers sit behind             |          | a reset value includes the reset term.       | ``+test=workload``,                |
|     | enable-gated clocks that stay closed during  |          |                                              | ``+test=registers`` and            |
|     | reset. The coefficients keep their power-up  |          |                                              | ``+test=resets`` (the first chunks |
|     | values and the first chunk's set index is    |          |                                              | after each reset use the strapped  |
|     | unknown.                                     |          |                                              | coefficients).                     |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 5   | ``reg_rst_n`` asserts just after ``reg_req`` | serious  | Address, data and write are held in          | ``+test=transfer`` with            |
|     | is captured. The ``clk`` side still sees the |          | ``reg_clk`` registers without reset, loaded  | ``+reset=core``,                   |
|     | synchronized request and samples             |          | at the edge that captures the request, and   | ``+reset=register`` and            |
|     | ``reg_addr``, ``reg_wdata`` and              |          | the ``clk`` side reads only them. Read data  | ``+reset=both`` (each reset in     |
|     | ``reg_write`` while the master changes them, |          | sits in a register that ``rst_n`` does not   | every cycle of a register write    |
|     | so a random coefficient or a spurious clear  |          | clear. An interrupted transfer completes     | and read, coefficients read back). |
|     | is written.                                  |          | with its own data or has no effect           |                                    |
|     |                                              |          | (*Kohuhu-RSE Interface*, section 8.1).       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 6   | The 12 um spine carries every horizontal top | serious  | Match returns take two cycles on 51 wires,   | Cut count of the specification.    |
|     | wire on M2, M4 and M6. With 101-wire match   |          | read-back is 8 bits wide, and the window and | Global route of the top with no    |
|     | returns, a fingerprint sent east and back    |          | fingerprint sit at the spine centre, so only | overflow in the spine.             |
|     | west and 32-bit read-back from every         |          | the beat runs west to east. Every cut        | ``+test=workload`` (worst          |
|     | partition, the cut between columns 0 and 1   |          | carries at most 60% of its usable tracks,    | latency).                          |
|     | needs about 500 of about 520 usable tracks.  |          | and the latency becomes 19 cycles. The count |                                    |
|     |                                              |          | is in *Kohuhu-RSE Specification*, section    |                                    |
|     |                                              |          | 4.3, and the cut inside the voter is counted |                                    |
|     |                                              |          | again from the first top placement.          |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 7   | With the IR split of 0.5% and 1.5% and one   | serious  | Each bump feeds the M9 straps under its 16   | Static IR run of the top with the  |
|     | feed point per bump 50 um apart, the 24      |          | um pad at several points, M8 and M9 are      | stated feed points, recorded in    |
|     | SRAMs alone (96 mW) give about 2% at the     |          | denser over the SRAM bands, and the split is | the runs.                          |
|     | top.                                         |          | revised once after the first top-level       |                                    |
|     |                                              |          | analysis.                                    |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 8   | A 300 ps top tree and a 250 ps partition     | serious  | Partition ``clk`` pins at 300 ps within 10   | Flat timing script at both corners |
|     | tree clock the top's registers about 250 ps  |          | ps, partition insertion at most 260 ps with  | (insertion, skew within each       |
|     | before the partition registers, against 100  |          | 60 ps of skew, and top registers clocked at  | partition and across the           |
|     | ps of skew across the hierarchy.             |          | 500 to 590 ps (*Kohuhu-RSE Specification*,   | hierarchy).                        |
|     |                                              |          | section 3.2).                                |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 9   | Chunk IDs wrap at 2^24, so an entry left in  | minor    | None in hardware, because the controller     | ``+test=overflow`` (recency tie    |
|     | its set for 2^24 chunks or more ranks as the |          | validates every base by content. The rule is | across the chunk-ID wrap, checked  |
|     | newest on a tie.                             |          | stated in *Kohuhu-RSE Interface*, section    | against the reference model).      |
|     |                                              |          | 4.8.                                         |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 10  | Reset synchronizer stages on the scan chains | minor    | ``test_mode`` bypasses both reset            | Scan shift simulation through      |
|     | would toggle the resets during shift.        |          | synchronizers, so shifting never changes a   | every chain with the resets held.  |
|     |                                              |          | reset.                                       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 11  | The credit return (about 520 um),            | minor    | Each of the three paths is registered once   | Timing of the placed top at the    |
|     | ``cfg_busy`` to ``in_ready`` (about 440 um)  |          | in the spine (*Kohuhu-RSE Specification*,    | slow corner. Flat timing script.   |
|     | and the ``cfg_`` bus (about 400 um) are      |          | section 2.3).                                |                                    |
|     | longer than the 320 um that the plan allowed |          |                                              |                                    |
|     | for its longest path.                        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 12  | Port delays taken from the ``clk`` pin       | serious  | The port delays count from the mean clock    | Port paths of the top after the    |
|     | cannot be met: ``in_ready`` leaves a         |          | arrival at the top's registers (*Kohuhu-RSE  | tree and at sign-off, with         |
|     | register clocked 500 to 590 ps after the pin |          | Specification*, sections 3.2 and 6.2), taken | propagated clocks (run 006).       |
|     | and must reach its port by 492 ps (952 less  |          | by ``at_mean_arrival`` in the constraints,   |                                    |
|     | 30 and 430), and ``out_*`` by 542 ps.        |          | so the late tree drops out of the port       |                                    |
|     |                                              |          | paths. The chip clocks the chunker and the   |                                    |
|     |                                              |          | result consumer at that arrival              |                                    |
|     |                                              |          | (*Kohuhu-RSE Integration Notes*, section 3). |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 13  | A write finishes and ``reg_ack`` is high     | serious  | The ``reg_clk`` side lowers its request to   | ``+test=held`` (``reg_req`` held 0 |
|     | while the master still holds ``reg_req``.    |          | the ``clk`` side when it takes the           | to 10 cycles after the             |
|     | ``rst_n`` alone is pulsed. ``reg_ack`` falls |          | acknowledge, holds ``reg_ack`` until         | acknowledge, ``rst_n`` pulsed at   |
|     | with the request high, and after the release |          | ``reg_req`` falls, and takes a new request   | 16 to 80 cycles).                  |
|     | the ``clk`` side sees the request as new,    |          | only when the synchronized acknowledge is    | ``+test=transfer +reset=core``     |
|     | writes the coefficient again over its reset  |          | low. An acknowledged access is never         | with a held request. The old port  |
|     | value and acknowledges a second time.        |          | repeated (*Kohuhu-RSE Interface*, sections   | fails both                         |
|     |                                              |          | 6.1 and 8.1).                                | (``tests/bench/selftest.sh``).     |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 14  | A read's word is complete and its            | serious  | The ``clk``-side read word has no reset and  | ``+test=race`` (a read raced by    |
|     | acknowledge sits in the ``reg_clk``          |          | loads only when the access completes, before | ``rst_n`` in steps of one ``clk``  |
|     | synchronizer when ``rst_n`` asserts. A reset |          | its acknowledge rises, so it holds through a | cycle, shifted by a quarter cycle  |
|     | that clears the word lets the acknowledge    |          | core reset. The ``reg_clk`` side takes no    | in four runs, against a value that |
|     | through with zero or changing data.          |          | acknowledge while the synchronized core      | differs from the reset value in    |
|     |                                              |          | reset is asserted, and a read not yet        | every byte).                       |
|     |                                              |          | acknowledged is performed again after the    |                                    |
|     |                                              |          | reset (*Kohuhu-RSE Interface*, section 8.1). |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 15  | The first column build of the voter formed   | serious  | Each column takes its stage valids and gates | Tree stage of run 008 (setup       |
|     | its stage valids and clock-gate enables once |          | from its own two partitions'                 | +1.4 ps). A check bound into the   |
|     | from all six ``match_valid`` bits and drove  |          | ``match_valid`` (*Kohuhu-RSE Specification*, | voter that all six bits agree, in  |
|     | them to gates in all three columns. After    |          | section 2.1). This relies on all six         | the twelve bench runs of           |
|     | the top's tree the enables missed setup by   |          | partitions raising ``match_valid`` in the    | ``tests/bench/selftest.sh``, seen  |
|     | up to 227 ps.                                |          | same cycles, which is checked on every edge. | to fail on                         |
|     |                                              |          | The copies carry ``keep``, because synthesis | ``match_valid_fault.sv``. Three    |
|     |                                              |          | merges equal registers.                      | copies of each column control      |
|     |                                              |          |                                              | register in the synthesized top.   |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 16  | With the voter split by column, a fault in   | serious  | The contest case plants bases that one       | ``+test=contest``. Sign-off's      |
|     | one column's slice, compare or count logic   |          | column's logic alone decides. Its generator  | mutants check.                     |
|     | changes a result only for a base that this   |          | refuses to write the case unless each of 36  |                                    |
|     | column alone decides. The contest case held  |          | modelled voter faults changes a result       |                                    |
|     | no such base, and three mutants of the first |          | (*Testbench case files*, section 4).         |                                    |
|     | column build survived.                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 17  | The top's grid tied every channel rail to M8 | serious  | Vertical M3 straps tie the rails to M8 at    | Spine cut count (*Kohuhu-RSE       |
|     | through M5 and M6 straps with a via stack on |          | two heights of the spine, and M8 and M9 run  | Specification*, section 4.3).      |
|     | each rail. The stacks took a track near      |          | at a 10.8 um pitch, so that every bump pad   | Sign-off's ``ir`` check with the   |
|     | every rail on M4 and M6, which put cuts B    |          | covers a strap of each net (*Kohuhu-RSE      | bump feed model (run 008).         |
|     | and C of the spine at 62.5% and 63.8% of     |          | Specification*, sections 4.3 and 5.1).       |                                    |
|     | their tracks, and the static drop with the   |          |                                              |                                    |
|     | bump feed model was 11.9% on VDD and 13.3%   |          |                                              |                                    |
|     | on VSS (run 006).                            |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 18  | The voter change of run 014 (order bits      | minor    | The change was recorded with its reason (run | Run 014 record. Commits 8d77352    |
|     | formed a byte a stage, the winner's ID from  |          | 010, section 3) and its trial (run 014), and | and 245688a.                       |
|     | a rotating slice) came without its reason in |          | reverted for its routing figures. Section    |                                    |
|     | the specification, whose section 1.4 still   |          | 1.4 of *Kohuhu-RSE Specification* gives      |                                    |
|     | said that the change had not been made, and  |          | both.                                        |                                    |
|     | whose stage table described the old stages   |          |                                              |                                    |
|     | 15 to 19.                                    |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 19  | The change grew the voter from 14,324 to     | minor    | None needed after the revert. A later voter  | Synthesis of run 014 (19,643 cells |
|     | 15,667 cells at the top's synthesis          |          | must count its cells before its trial.       | against 18,330 for the whole top). |
|     | settings, although it removed 396 flops,     |          |                                              |                                    |
|     | because each partition's winner recency took |          |                                              |                                    |
|     | a 24-bit subtract at stage 19 (about 1,400   |          |                                              |                                    |
|     | cells).                                      |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 20  | Every entry still carried 24 bits from edge  | minor    | None needed after the revert. The copy       | Global route of run 014 (no gain   |
|     | 17 to edge 19, in the ID copy that the       |          | follows from the pipeline, since the next    | at any spine width).               |
|     | selection at edge 19 reads, so the change    |          | chunk reloads the slices at edge 17.         |                                    |
|     | did not meet its stated aim that no entry    |          |                                              |                                    |
|     | carries 24 bits past stage 17.               |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 21  | The first-step mask of the pairwise order    | minor    | None needed after the revert. Such a mutant  | Order-bit faults on a scratch copy |
|     | bits can change no result, since a stale bit |          | is to be listed as equivalent, and the mask  | of the new voter, with the contest |
|     | survives only between fully equal recencies, |          | kept to hold unknowns out of the four-state  | case's directed ties (*Testbench   |
|     | which means the same base ID. Its mutant     |          | run.                                         | case files*, section 5).           |
|     | would survive every bench.                   |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 22  | A ``cfg_`` write and a first beat close      | minor    | Stated edge-exact in *Kohuhu-RSE Interface*, | ``tb/rse_partition_rules_tb.sv``,  |
|     | together: the interface gave no edge at      |          | section 7.2: with the write sampled at edge  | ``+test=write_first`` (m - n from  |
|     | which the new coefficient takes effect, and  |          | n and the first beat at m, m - n of 1 or     | -3 to 4).                          |
|     | a first beat on the edge after the write     |          | less uses the old value and 2 or more the    |                                    |
|     | still loads the old value.                   |          | new.                                         |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 23  | A second read pulse while the first read's   | minor    | The outcome for the same partition, a        | ``+test=read_overlap`` of the      |
|     | four bytes are still driven: the interface   |          | reserved offset, another partition and a     | rules bench;                       |
|     | did not say what ``cfg_rdata`` shows.        |          | write is stated (*Kohuhu-RSE Interface*,     | ``tests/bench/rules.sh`` asserts   |
|     |                                              |          | section 7.3), with the top's rule that it    | the top's rule in all twelve runs  |
|     |                                              |          | never sends one: ``access_start`` waits for  | of the top's bench.                |
|     |                                              |          | ``access_busy``.                             |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 24  | Data fields without a valid: the interface   | minor    | A table of the edges at which each field is  | ``+test=idle_fields`` (each field  |
|     | did not say which partition inputs may       |          | read (*Kohuhu-RSE Interface*, section 7.1).  | toggled alone and all together,    |
|     | change while no beat or command is valid.    |          | ``fp_valid``, ``cfg_valid`` and              | every output compared every        |
|     |                                              |          | ``cfg_clear`` must be 0 when idle, and       | cycle).                            |
|     |                                              |          | ``cfg_clear`` is a command of its own.       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 25  | The interface said ``cfg_busy`` is 1 while   | minor    | Section 7.4 and section 8.1 state the RTL's  | ``+test=reset_busy`` (1, 2 and 16  |
|     | ``rst_n`` is low, but the synchronous reset  |          | behaviour edge by edge, also counted from a  | low edges, idle, during a sweep,   |
|     | raises it only from the first edge that      |          | core reset at the top.                       | with a clear at the reset edge).   |
|     | samples ``rst_n`` low.                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 26  | The active coefficients load on a first beat | minor    | Stated in section 7.2, with the reason the   | ``+test=reset_first``;             |
|     | even while the partition is in reset, which  |          | top never sends one (section 8.1: the        | ``tests/bench/rules.sh`` asserts   |
|     | the interface did not state.                 |          | fingerprint register enters reset an edge    | the top's rule, and its reset-     |
|     |                                              |          | ahead of the partitions and leaves it with   | stream bench fails on a reset      |
|     |                                              |          | them).                                       | pipeline without its stages.       |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 27  | Cut B against the budget of specification    | serious  | None needed after the revert. A later        | Run 025 review placements; count   |
|     | 4.4: the voter's chunk-ID queue takes        |          | attempt indexes the centre copy and counts   | of nets across x = 166 um in a     |
|     | ``fp_last`` and ``fp_chunk_id`` through      |          | the cut from the RTL, with the design        | placed database.                   |
|     | ports narrower than the three copies, so it  |          | check's width lint clean.                    |                                    |
|     | reads column 0's fingerprint copy, and 25    |          |                                              |                                    |
|     | wires that the table does not list cross cut |          |                                              |                                    |
|     | B (270 wires, 41.1%, against 263).           |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 28  | The fingerprint copies leave their columns:  | serious  | None needed after the revert. A fence for    | Run 025 review placements,         |
|     | only a start position holds them, and at 12  |          | each copy would take its stretch of the      | positions of each copy's cells.    |
|     | to 16 um column 1's copy lands 89% to 98%    |          | spine from the column's voter logic (run     |                                    |
|     | west of x = 177 um and column 2's in the     |          | 025, section 6).                             |                                    |
|     | east margin, so 43 to 88 of its 93 nets      |          |                                              |                                    |
|     | cross the cuts that the budget clears.       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 29  | The fences across the spine leave column 1's | serious  | Runs 025c to 025e fence only the channels.   | Runs 025a to 025e, global route    |
|     | unfenced logic (991 um2) 164%, 132% and 110% |          | The overflow stayed, and the change was      | after the tree.                    |
|     | of its rows at 12, 14 and 16 um, and the     |          | reverted.                                    |                                    |
|     | column's nets cross x = 320 and 355 um 1,061 |          |                                              |                                    |
|     | and 1,319 times against 657 tracks.          |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 30  | The clock trunk's root and centre buffers at | minor    | Runs 025c to 025e have no middle fence. None | Clock tree stage of runs 025c to   |
|     | x = 254 um lie inside the middle fence, and  |          | needed after the revert.                     | 025e.                              |
|     | legalizing moved them 30 um, which breaks    |          |                                              |                                    |
|     | the trunk's equal wire lengths.              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 31  | The borrow of one partition's recency        | minor    | A testbench of the wrap with hits in every   | ``tb/kohuhu_rse_wrap_tb.sv``, an   |
|     | subtract not cleared at the first byte of a  |          | partition.                                   | extra bench of the top's sign-off. |
|     | match survives every testbench run, on the   |          |                                              |                                    |
|     | split voter and on the released one. It      |          |                                              |                                    |
|     | changes the base ID after the chunk-ID wrap. |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 32  | The specification's sections 1.4, 2.1, 2.3,  | minor    | None needed after the revert. Section 1.4    | Run 025 record.                    |
|     | 3.3 and 4.2 still described the released     |          | records the attempt, and section 4.4 keeps   |                                    |
|     | design beside the change.                    |          | the budget.                                  |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 33  | flow/synth.tcl lost the line that moves keep | serious  | The line is restored (commit 1e25744), and   | tests/synth/check_registers.sh on  |
|     | from marked wires to their flops, with the   |          | only the result queue's flop names now       | both synthesized netlists in CI,   |
|     | change that maps the final adders apart. The |          | differ from release 1.1's top netlist. The   | with its self-test on              |
|     | top's three regional reset copies and its    |          | partition marks its copies' processes too.   | tests/cases/registers_merged.v.    |
|     | reset stage, equal registers, merged into    |          |                                              |                                    |
|     | one flop that drove the reset across the     |          |                                              |                                    |
|     | die.                                         |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 34  | The partition's synthesized netlist held     | minor    | The attribute is cleared before the netlist  | Release run 027: one module in     |
|     | nine modules, because flatten skips modules  |          | is flattened.                                | each 1_synth.v.                    |
|     | marked keep_hierarchy.                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 35  | Specification 3.3 gave rst_n 165 loads in    | minor    | Section 3.3 gives 153.                       | Count of rst_n pins in release     |
|     | the released partition; its netlist has 153. |          |                                              | 1.1's netlist.                     |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 36  | The proof and the co-simulation of the reset | minor    | A four-state co-simulation of the released   | tests/equiv/partition_reset_fourst |
|     | copies are two-state, and the copies replace |          | and new partitions from an unknown power-up  | ate.sh in CI, and its self-test on |
|     | reset branches by masks and a select whose   |          | state, with unread fields unknown and resets | tests/cases/rse_partition_reset_fa |
|     | unknown values differ in simulation.         |          | of 1 to 40 edges.                            | ult.sv.                            |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 37  | The partition's proof starts from one power- | minor    | None. Every new flop without a reset is      | tests/equiv/partition_reset_fourst |
|     | up state (every flop at 0, the copies at 1), |          | flushed within two reset edges, and the      | ate.sh (random, RTL only).         |
|     | so a later flop that outlives the reset      |          | four-state co-simulation starts from unknown |                                    |
|     | would be missed unless its value at 0        |          | values. A proof from free initial values is  |                                    |
|     | mattered.                                    |          | not written.                                 |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 38  | A fault that removes the staging mask is     | minor    | None. A time-out is reported as a failure,   | Review run of the proof on the     |
|     | found by the proof only after 351 s of its   |          | so the margin can only cost a false failure. | fault (counterexample at frame     |
|     | 600 s limit.                                 |          |                                              | 25).                               |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 39  | The MIN_VOTES bench could not see when the   | serious  | Requests can rise 0.05 to 0.3 ns before a    | +test=sweep +req_late, seeds 12    |
|     | filter takes a new value. A write one edge   |          | rising reg_clk edge (+req_late), which meets | and 13: guaranteed old results at  |
|     | early, a filter fed ten cycles late and a    |          | the 17-cycle bound exactly; the sweep then   | 17 and 18 cycles, free ones from   |
|     | filter applied as the head loads all passed  |          | fails a write made one or more cycles early. | 16; broken copies writing one and  |
|     | its nine runs, because requests rose at a    |          | A write later than the RTL's edge but before | two cycles early fail.             |
|     | falling reg_clk edge, about 2.6 clk cycles   |          | reg_ack, and a filter applied as the head    |                                    |
|     | before their capture, and interface section  |          | loads, stay unseen, because interface        |                                    |
|     | 9 leaves wide windows free.                  |          | section 9 leaves those results free. Listed  |                                    |
|     |                                              |          | as open.                                     |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 40  | The logical patch (flow/eco_patch.py) finds  | serious  | Every endpoint and named net that a new      | Sign-off equiv of kohuhu_rse_eco   |
|     | changes by random patterns, and its own      |          | register reaches is taken as changed and     | and kohuhu_rse_eco_1100 (run 028); |
|     | check reused the same patterns: a change     |          | never matched to a routed net, a two-input   | eco_patch.py --self-test in CI     |
|     | that shows only on a rare pattern (a         |          | gate is chosen only where the patterns show  | fails on three damaged patches.    |
|     | 14-input AND term) was left out and the      |          | the change, and the check uses patterns of   |                                    |
|     | check passed.                                |          | its own, a quarter leaning to 1 and a        |                                    |
|     |                                              |          | quarter to 0, 8,192 wide. In development the |                                    |
|     |                                              |          | read-back decode of 0x05 escaped the patch   |                                    |
|     |                                              |          | at 2,048 patterns, and this check caught it. |                                    |
|     |                                              |          | Sign-off's equiv is the proof.               |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 41  | An old driver that the patch detaches is     | minor    | The patch script stops when a detached       | Reading of flow/eco_patch.py; run  |
|     | only removed when it is dead. A cell with    |          | driver keeps other loads. The routed top     | 028's patch detaches none.         |
|     | two outputs whose other output keeps loads   |          | holds no two-output cell.                    |                                    |
|     | would stay as a second driver, and the       |          |                                              |                                    |
|     | patch's check would not see it.              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 42  | No test wrote MIN_VOTES while a reset was    | serious  | +test=race_reset asserts rst_n alone,        | +test=race_reset, seeds 10 and 11; |
|     | asserted. The bench idled the register port  |          | reg_rst_n alone and both at seven points of  | broken copies that keep MIN_VOTES  |
|     | before every core reset.                     |          | a MIN_VOTES write and accepts exactly the    | after rst_n, drop a pending write  |
|     |                                              |          | outcomes of interface sections 8.1 and 9.    | or clear the holding registers on  |
|     |                                              |          |                                              | reg_rst_n fail.                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 43  | Interface section 9 derived the 17-cycle     | minor    | Both sections corrected. The bound itself    | Reading of rse_register_port.sv    |
|     | bound without the request flop in reg_clk,   |          | holds.                                       | against both sections.             |
|     | and section 6.2 gave reg_ack two reg_clk     |          |                                              |                                    |
|     | edges after the write where the RTL takes    |          |                                              |                                    |
|     | three.                                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 44  | make eco-function had no recipe, so the      | serious  | Recipe added with the stage's thread count   | Release run 028 runs the stage at  |
|     | release run would have stopped at the ECO    |          | fixed at four.                               | both grades.                       |
|     | stage.                                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 45  | The ECO stage repaired timing before the new | serious  | Only the change's own nets are repaired,     | Stage report of run 028 (no slew   |
|     | cells were legalized and never checked the   |          | with 25% slew and load margins, and the      | or capacitance miss at either      |
|     | routed result; the first routed patch missed |          | stage stops after writing its views if       | grade); sign-off electrical of the |
|     | the slew limit by 0.1 ps on the filter's     |          | extracted slack, slew or capacitance misses  | ECO'd tops.                        |
|     | 30-load enable.                              |          | remain, so that sign-off still judges them.  |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 46  | The filter adds a compare and one gate on    | minor    | None needed: those paths had 274.9 ps of     | Sign-off timing of kohuhu_rse_eco  |
|     | each result field on the paths from the      |          | setup slack at SS before the change.         | and kohuhu_rse_eco_1100 and flat   |
|     | stage-20 registers into the result queue and |          |                                              | timing of the ECO'd tops (run      |
|     | its head.                                    |          |                                              | 028).                              |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 47  | Specification section 9.5 named two base-ID  | minor    | Corrected.                                   | Reading against                    |
|     | bits of the result head as vote bits.        |          |                                              | rse_result_queue.sv.               |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 48  | The release run ran only the ECO'd top's own | serious  | The release run runs make own-checks and     | Release run 028.                   |
|     | checks, not the partition's scan shift,      |          | make own-checks-eco.                         |                                    |
|     | four-state and target reports, the RTL four- |          |                                              |                                    |
|     | state run or the frozen top's checks.        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 49  | The 1.10 GHz ECO configuration's list of     | minor    | The 1.10 GHz patch was generated from that   | Sign-off frozen of                 |
|     | removed cells was copied from the 1.05 GHz   |          | grade's routed top and removes the same five | kohuhu_rse_eco_1100 (run 028).     |
|     | grade without a patch of that grade.         |          | gates.                                       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 50  | The bench keeps the last 64 clock edge       | minor    | None. It weakens one check and never fails a | Reading of                         |
|     | times, so a result held at the head for 64   |          | good design. Listed as open.                 | tb/kohuhu_rse_min_votes_tb.sv.     |
|     | cycles or more is checked as free where it   |          |                                              |                                    |
|     | must be old.                                 |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 51  | Release 1.2 review, F1: out_valid is         | minor    | Interface section 3 now describes the gate   | Integration notes 3.2 from run     |
|     | documented as a registered output, but it is |          | and its asynchronous fall on rst_n, and the  | 027's databases; sign-off timing   |
|     | the head's valid flop ANDed with the core    |          | integration notes (section 3.2) give the     | of the frozen and ECO'd tops (run  |
|     | reset synchronizer's output, routed across   |          | real clock-to-output path at SS and FF and   | 028).                              |
|     | the east end. It is the 1.05 GHz top's worst |          | the untimed reset fall. Kept as a gate:      |                                    |
|     | setup path (run 027, +17.4 ps).              |          | ASAP7 has no scan flop with an asynchronous  |                                    |
|     |                                              |          | clear. The ECO adds no local synchronizer,   |                                    |
|     |                                              |          | so as not to touch the clock tree.           |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 52  | Release 1.2 review, F2: the 1.05 GHz grade's | minor    | Kept: all limits are met. The latest         | Flat timing of the ECO'd tops (run |
|     | clock margins shrank from release 1.1        |          | registers (u_table.upper_id in u_partition_1 | 028).                              |
|     | (latest register 576.9 to 592.5 ps of 595,   |          | and u_partition_4 on one leaf of the gated   |                                    |
|     | skew 70.3 to 92.7 ps of 100 at SS, partition |          | upper-ID clock) and the middle column's late |                                    |
|     | insertion 251 to 259.9 ps of 260).           |          | clk pins are recorded in the integration     |                                    |
|     |                                              |          | notes, section 3.1. The ECO's flops join a   |                                    |
|     |                                              |          | top leaf away from them.                     |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 53  | Release 1.2 review, F3: the 1.10 GHz top's   | minor    | Kept: the gate sits 10 um from fp_last's     | Layout of run 027; sign-off timing |
|     | worst setup path carries fp_last through ten |          | flop. The enable detours about 700 um        | of the 1.10 GHz tops (run 028).    |
|     | repeaters to the fingerprint's own clock-    |          | through the inverter that also drives the    |                                    |
|     | gate enable (+6.5 ps).                       |          | partitions' fp_last pins and the voter,      |                                    |
|     |                                              |          | which global placement put at x = 403.6 um.  |                                    |
|     |                                              |          | A copy of the inverter beside the gate is    |                                    |
|     |                                              |          | proposed in the integration notes, section   |                                    |
|     |                                              |          | 3.6.                                         |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 54  | Release 1.2 review, F4: release 1.2's        | serious  | Release 1.3's run is one uninterrupted run   | Release run 028.                   |
|     | release run was stopped, and its tops were   |          | of one commit from a clean clone, with the   |                                    |
|     | taken again from routing with a changed ECO  |          | lock beside it.                              |                                    |
|     | stage.                                       |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 55  | Release 1.4 plan review, C1: folding rtl/    | serious  | Fixed by one landing (5533e67): rtl/ equals  | CI from a fresh clone of 5533e67   |
|     | alone breaks the ECO build steps and CI, and |          | the lock, the model, case generator,         | with an empty HOME (31 passed, 0   |
|     | the MIN_VOTES runs name the patched copy's   |          | MIN_VOTES testbench and its case files are   | failed); signoff lock; bench,      |
|     | case folder.                                 |          | folded in, the testbench runs in the top's   | coverage and mutants of release    |
|     |                                              |          | configurations of both grades with its 13    | run 031.                           |
|     |                                              |          | runs and no +cases=, and the ECO stage, its  |                                    |
|     |                                              |          | configurations, pending rows and CI checks   |                                    |
|     |                                              |          | are retired.                                 |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 56  | Release 1.4 plan review, C2: a second        | serious  | The budgets of both grades stay as released. | Flat timing of run 031 at SS and   |
|     | revision of the 1.05 GHz budgets is not      |          | Specification 3.2 bounds each instance's     | FF at both grades: every boundary  |
|     | allowed, and a coarse pin move breaks the    |          | move against the top's at SS and FF from run | group of every instance meets;     |
|     | smallest boundary margins.                   |          | 028's flat timing less 5 ps, and the         | smallest 25.5 ps setup             |
|     |                                              |          | padding's last two BUFx2 take the Vt pair    | (u_partition_5, rst_n) and 6.7 ps  |
|     |                                              |          | that lands nearest to the target.            | hold (u_partition_3, match) at     |
|     |                                              |          |                                              | 1.05 GHz, 18.5 ps and 5.5 ps       |
|     |                                              |          |                                              | (u_partition_4, match) at 1.10     |
|     |                                              |          |                                              | GHz.                               |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 57  | Release 1.4 plan review, C3: the +5 ps slack | minor    | Sign-off goals of 0.005 ns on setup_slack_ns | Release run 031;                   |
|     | and the 580 ps and 85 ps bars had no         |          | and hold_slack_ns in the four                | tests/flat/selftest.sh.            |
|     | measurement.                                 |          | configurations. make flat-timing fails on a  |                                    |
|     |                                              |          | latest register over 580 ps, skew over 85    |                                    |
|     |                                              |          | ps, an instance's skew over 60 ps, design    |                                    |
|     |                                              |          | slack under +5 ps or any boundary group      |                                    |
|     |                                              |          | under 0, and its self-test sees each fail;   |                                    |
|     |                                              |          | make targets carries the revised plan.       |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 58  | Release 1.3 review, G1: the pending rows of  | minor    | The ECO'd tops' rows went with their         | signoff/pending; sign-off ir and   |
|     | the ECO'd tops' ir give no figures, where    |          | configurations. The two remaining ir rows    | make ir-spread of run 031.         |
|     | the frozen tops' rows do.                    |          | give run 031's figures of sign-off's check   |                                    |
|     |                                              |          | and of the stand-in.                         |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 59  | Release 1.3 review, G2: the 1.05 GHz ECO'd   | minor    | The MIN_VOTES flops are ordinary top         | Sign-off timing of run 031.        |
|     | top's worst hold path was a shift step on    |          | registers on the tree built with the rest.   |                                    |
|     | the leaf that the MIN_VOTES flops joined;    |          | The worst hold paths are at FF in both       |                                    |
|     | give the new worst hold paths at both        |          | modes: u_input_buffer.gen_entry[1].data[3]   |                                    |
|     | corners and both modes.                      |          | to gen_entry[0].data[10] (+10.0 ps, 1.05     |                                    |
|     |                                              |          | GHz) and u_control.collect[1] to             |                                    |
|     |                                              |          | u_result_queue.gen_entry[5].result[24]       |                                    |
|     |                                              |          | (+10.1 ps, 1.10 GHz); those of SS and TT are |                                    |
|     |                                              |          | in the release note, section 2.              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 60  | Release 1.2 review, F3, for release 1.4:     | minor    | flow/place_repair.tcl gives the loads of     | Release run 031 (integration notes |
|     | make the copy of fp_last's inverter that     |          | fp_last's inverter within 60 um of its       | 3.6).                              |
|     | integration notes 3.6 proposes, by a         |          | register a copy of the inverter beside the   |                                    |
|     | readable flow step.                          |          | register, before repair. The enable's OR     |                                    |
|     |                                              |          | gate takes it, and the enable's worst path   |                                    |
|     |                                              |          | at 1.10 GHz now starts at beat_valid with    |                                    |
|     |                                              |          | +423.8 ps.                                   |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 61  | The copy's 60 um rule measures to each load  | minor    | Kept: both pins carry one signal from two    | Runs 029 and 031, flat timing of   |
|     | cell's origin, so u_partition_3's fp_last    |          | copies of one inverter, and their boundary   | the fp group.                      |
|     | pin (origin 55 um away) takes the copy and   |          | paths are timed by the top's repair and by   |                                    |
|     | u_partition_0's (121 um) does not.           |          | flat timing. Listed.                         |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 62  | The 1.10 GHz top's first repair round at     | serious  | The second round routes the design again in  | Rerun of the stage on run 030's    |
|     | global route ended with overflow in two      |          | full, without overflow, when the incremental | database; release run 031 (the     |
|     | gcells, and the second round's incremental   |          | session holds no routes.                     | fallback ran at 1.10 GHz).         |
|     | session held no routes (EST-0005); the stage |          |                                              |                                    |
|     | stopped (run 030).                           |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 63  | The timing ECO repaired the 1.05 GHz top to  | minor    | The top's timing ECO repairs setup to 15 ps. | Trial on run 030's routed top      |
|     | +8.8 ps on placement estimates of the edited |          |                                              | (+8.8 ps extracted); release run   |
|     | nets, and extraction gave +1.3 ps (run 030). |          |                                              | 031.                               |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 64  | At 1.10 GHz the voter's column 1 registers   | serious  | Not fixed in release 1.4; listed. The top's  | Flat timing of run 031, 1.10 GHz.  |
|     | arrive up to 15 ps after the other top       |          | leaf groups are padded with whole BUFx2      |                                    |
|     | registers, which makes the FF skew 91.6 ps   |          | cells on placement parasitics, as the        |                                    |
|     | (target 85 ps) and leaves flat timing 2.3 ps |          | partition's were before this release.        |                                    |
|     | short of hold on in_data[15] at FF, where    |          |                                              |                                    |
|     | the port's reference is the mean arrival     |          |                                              |                                    |
|     | over every register of the flat design.      |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 65  | The 1.05 GHz top failed sign-off's           | serious  | The slew pass takes every net over 270 ps at | Trials 032b and 032c on run 031    |
|     | electrical check in release run 031 on two   |          | its driver or at a load, and buffers a       | (no slew or capacitance miss at    |
|     | nets, the partition output cfg_rdata[4]      |          | partition's output beside its pin.           | either grade); release run 033.    |
|     | (333.5 ps at an OR4x1 input) and the voter's |          |                                              |                                    |
|     | slice_id_next[19] (327.0 ps at its flop,     |          |                                              |                                    |
|     | 25.5 fF on its AOI21x1). The ECO's slew pass |          |                                              |                                    |
|     | left nets driven by a partition out and took |          |                                              |                                    |
|     | only nets over 300 ps at a load, and the     |          |                                              |                                    |
|     | wire capacitance of both nets rose by 7 to   |          |                                              |                                    |
|     | 18% with the ECO's new wires beside them.    |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 66  | One ECO round repaired the nets that it      | serious  | The ECO runs two rounds, each on the         | Trials 032d to 032f; release run   |
|     | edited on placement estimates, and the       |          | previous round's extraction, routes          | 033.                               |
|     | router put a new 144 um net of the 1.10 GHz  |          | resistance-aware and repairs the top's setup |                                    |
|     | top's rst_n tree on M2 and M3. The top ended |          | to 25 ps.                                    |                                    |
|     | at -16.1 ps and flat timing's reset groups   |          |                                              |                                    |
|     | at -29.7 ps (trial on run 031).              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 67  | At 1.10 GHz flat timing missed hold at FF by | serious  | The ECO repairs the hold of the chunk and    | Trial 032f (+6.3 ps flat at FF);   |
|     | 2.3 ps on in_data[15] (run 031). Its port    |          | test inputs against 55 ps. out_ready keeps   | release run 033.                   |
|     | reference, the mean over every register of   |          | 35 ps, since 55 ps cost its setup.           |                                    |
|     | the flat design, arrived 36 ps before the    |          |                                              |                                    |
|     | top's own, beyond the ECO's 35 ps input      |          |                                              |                                    |
|     | margin.                                      |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 68  | The FF skew of finding 64 comes from the     | serious  | Not fixed in release 1.4; listed. The top    | Trace of run 031 and global-route  |
|     | spine. Its root net runs mostly on M2 to M4, |          | tree's targets must be set again for a spine | trials on its tree database, run   |
|     | though the flow gives the top's clock nets   |          | on M6 and M7.                                | 032.                               |
|     | M6 and M7, and the east taps arrive up to    |          |                                              |                                    |
|     | 33.7 ps after the west ones at SS (1.10      |          |                                              |                                    |
|     | GHz). A resistance-aware global route puts   |          |                                              |                                    |
|     | the spine on M6 and M7 but moves the top's   |          |                                              |                                    |
|     | registers 83 ps earlier against the          |          |                                              |                                    |
|     | partition pins.                              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 69  | A core reset at the reg_clk edge that takes  | serious  | tests/regport/run.sh, scenario a: the port   | tests/regport/run.sh, scenario a:  |
|     | an acknowledge splits the port. ack_take,    |          | before the mend fails 88 runs over its 108   | the port before the mend fails 88  |
|     | which reads the synchronized rst_n, has      |          | delay patterns (stale word, write            | runs of 114 patterns (stale word,  |
|     | three loads: request_q, ack_q and the        |          | acknowledged and never performed, access     | write acknowledged and never       |
|     | read-data clock gate. With 10 ps to two of   |          | performed after its acknowledge); the mended | performed, access performed after  |
|     | them and 60 ps to ack_q, reg_ack rises at    |          | port passes its 114.                         | its acknowledge); the mended port  |
|     | the reset edge while request_q stays high;   |          |                                              | passes.                            |
|     | the read is performed again after the reset  |          |                                              |                                    |
|     | and its acknowledge answers the next         |          |                                              |                                    |
|     | request, a write that is never performed.    |          |                                              |                                    |
|     | Other delays acknowledge the read with the   |          |                                              |                                    |
|     | previous read's word.                        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 70  | reg_rst_n at the reg_clk edge that captures  | serious  | tests/regport/run.sh, scenario b: the port   | tests/regport/run.sh, scenario b:  |
|     | a request splits the port. The synchronized  |          | before the mend performs the previous write  | the port before the mend performs  |
|     | reset decides both request_q's reset and the |          | again in 24 runs; the mended port passes.    | the previous write again in 24     |
|     | holding registers' load at one edge. With 60 |          |                                              | runs; the mended port passes.      |
|     | ps to request_q and 10 ps to the load,       |          |                                              |                                    |
|     | request_q is set for a whole reg_clk cycle   |          |                                              |                                    |
|     | while the holding registers keep the         |          |                                              |                                    |
|     | previous write, which the clk side performs  |          |                                              |                                    |
|     | again. Interface 8.1 listed this as an       |          |                                              |                                    |
|     | unguarded window.                            |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 71  | The mend leaves one outcome inside a reset's | minor    | Kept and stated in Interface 8.1. No access  | tests/regport/run.sh, scenario c,  |
|     | setup window. If reg_rst_n falls within the  |          | is lost, repeated or answered with another   | which accepts the change only      |
|     | setup window of the edge that takes a read's |          | access's word, and reg_ack, which must fall  | within the 60 ps of the longest    |
|     | acknowledge, the acknowledge flop can still  |          | at once, cannot follow a flop. Under rst_n   | modelled wire after reg_rst_n      |
|     | take it while the reset already holds        |          | the acknowledge is blocked or taken whole.   | falls.                             |
|     | reg_ack low, and reg_rdata then shows that   |          |                                              |                                    |
|     | read's word with no acknowledge seen.        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 72  | Flat timing checked setup at SS and hold at  | serious  | flow/flat_timing.tcl runs hold at SS in a    | tests/flat/selftest.sh (a passing  |
|     | FF only. Hold at SS across the hierarchy was |          | session of its own (CHECK=hold) with every   | SS hold run and two bad inputs).   |
|     | never measured, and the README's row "meet   |          | boundary group of every instance and the     | Release run 039: +23.2 ps (1.05    |
|     | at SS and FF" claimed more than was run.     |          | bars of hold at FF, and make flat-timing     | GHz) and +9.2 ps (1.10 GHz), every |
|     |                                              |          | runs it at each grade.                       | boundary group met.                |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 73  | The interface, the specification and the     | minor    | Each point is stated once where a reader     | Documents only; the document build |
|     | integration notes left seven points open or  |          | looks: Interface, sections 6.1, 6.2, 7.2,    | in CI.                             |
|     | stated them two ways: the interval of        |          | 7.4 and 9, specification 2.5 and integration |                                    |
|     | out_ready for a coefficient write, a table   |          | notes 3.5.                                   |                                    |
|     | clear to the clk edge, which chunk ends a    |          |                                              |                                    |
|     | clear still looks up, stopped clocks, the    |          |                                              |                                    |
|     | register fields during reg_rst_n, and the    |          |                                              |                                    |
|     | maxima across a sweep and after a reset      |          |                                              |                                    |
|     | without a first beat.                        |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 74  | The top's global route with the partition's  | serious  | The top routes with its own adjustments,     | Trial 038a and release run 038:    |
|     | layer adjustments needed 14 to 30 extra      |          | 0.35 on M2, 0.25 on M3 and 0.10 above, in    | two or three extra iterations a    |
|     | congestion iterations at the spine's centre, |          | three sessions: two repair rounds, each on a | route, +26.0 ps and +15.4 ps at    |
|     | and the routes after them detoured the       |          | route of its own that it reads back as SPEF, | the stage's end, no marker after   |
|     | spine's nets, the clock's among them, by     |          | and a fresh route of the repaired design,    | detailed routing at either grade.  |
|     | hundreds of ps, in incremental and in fresh  |          | with no incremental route (commit 4377e05).  |                                    |
|     | routes alike (runs 034 to 037, trial 038a).  |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 75  | At 1.10 GHz flat timing read +1.9 ps of      | serious  | The ECO stage repairs the clk inputs against | Trial 039a and release run 039:    |
|     | setup at SS on in_id[23] to                  |          | 50 ps more input delay (commit eab8290), so  | +14.3 ps at 1.10 GHz and +15.3 ps  |
|     | u_input_buffer.gen_entry[0].id[23], against  |          | that its hold repair keeps 50 ps of setup on | at 1.05 GHz; worst input path      |
|     | +5 ps (run 038). The top's ECO stage had put |          | them at the top.                             | +19.4 ps at SS, +16.2 ps hold at   |
|     | four hold buffers (292.9 ps) on the path for |          |                                              | FF (1.10 GHz).                     |
|     | its input margin of -55 ps, down to its 30   |          |                                              |                                    |
|     | ps setup margin, and flat timing counts the  |          |                                              |                                    |
|     | input delay from a register 32.6 ps later    |          |                                              |                                    |
|     | than the top's own timing does, where the    |          |                                              |                                    |
|     | mean arrival includes the partitions'        |          |                                              |                                    |
|     | registers.                                   |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 76  | make own-checks ran the four-state runs of a | minor    | Netlist runs work in folders of their own    | The three four-state runs of run   |
|     | level's RTL and netlist side by side (-j 2)  |          | (commit 7ed131e). The release run was not    | 039's 1.05 GHz build, run again    |
|     | in one folder, and the RTL run read the      |          | repeated.                                    | with 7ed131e: pass.                |
|     | netlist run's compile log and failed on its  |          |                                              |                                    |
|     | expected specify-path message (release run   |          |                                              |                                    |
|     | 039, 1.05 GHz).                              |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+
| 77  | The 1.05 GHz top's tree stage did not repeat | serious  | Not fixed; listed in the README and the      | Logs of runs 038 and 039, tree     |
|     | run 038's from an identical placement        |          | release note. The cause of the difference    | stage.                             |
|     | database: its detailed placement mirrored    |          | was not traced. The 1.10 GHz top's stage     |                                    |
|     | 10,062 cells against 10,063, and the tree    |          | reports repeated run 038's up to its ECO     |                                    |
|     | and routes differ from there on (run 039).   |          | stage.                                       |                                    |
|     | The earliest top register came to 487.4 ps   |          |                                              |                                    |
|     | against the plan's 490 ps, and the skew at   |          |                                              |                                    |
|     | SS to 84.2 ps against its 85 ps target.      |          |                                              |                                    |
+-----+----------------------------------------------+----------+----------------------------------------------+------------------------------------+

Findings 12 to 14 come from a second reading of the plan, after the first
pass through the flow. Findings 12 and 14 were already handled by the
constraints and the design. Finding 13 was not, and the register port was
changed for it. Findings 15 to 17 come from the review of two changes of the
architecture, the voter built by partition column and the top's grid, with
the cases worked through the first build of each (runs 007 and 008).
Findings 18 to 21 come from the review of the voter change of run 014,
which worked through its RTL against the frozen voter with a bounded
equivalence proof of 36 cycles (six chunks at the minimum spacing, resets at
any cycle) and 20 million cycles of random co-simulation, both without a
mismatch, and with a timing estimate of stage 19 at SS (+295.5 ps against
+482.0 ps). No functional fault was found, and the change was reverted for
its routing figures alone.

Findings 22 to 26 come from the partition's port testbenches, which found
five places where *Kohuhu-RSE Interface*, section 7, was silent or differed
from the RTL. The RTL's behaviour was acceptable in each case, so the
interface now states it, and each rule has a run of the partition's rules
bench. The top's own rules for findings 23 and 26 are asserted at the
partitions' ports in the top bench's runs by ``tests/bench/rules.sh``,
since sign-off's bench does not allow a bound checker.

Findings 27 to 32 come from the review of the sixth attempt at the 12 um
spine (run 025), which worked through the change's RTL and placements of
its own at 12, 14 and 16 um with a reviewer who had no part in the change.
The change was reverted for its routing figures, and finding 31, a gap of
the testbench that the released voter shares, has its own test.

Findings 33 to 38 come from the review of release 1.2's changes (the
partition's reset copies, the result queue's head register and the final
adders' synthesis), made with the requirements, the specification and the
diff by a reviewer with no part in them. The reviewer ran both proofs and
their self-tests, both co-simulations, an equivalence check of each of the
eight mapped adders against ``rtl/rse_prefix_adder.sv``, a four-state
co-simulation of the two partitions and a fault of its own for the
partition's proof, and read the benches, the scan and check scripts and
the sign-off configurations. Finding 33 was a fault of the synthesis
script and was fixed before the release run. The review found the ports of
both levels unchanged, the result queue's proof free of assumptions beyond
the credit rule, and the copies scan-replaced. With ``scan_en`` at 1 the
staging coefficients now load their strapped values where the released
design loaded the request data, which only matters during shift, when the
scan path replaces their data.

Findings 39 to 50 come from the review of release 1.3's functional change,
the MIN_VOTES register, made with the requirements, the specification and
the diff by a reviewer with no part in the change. The reviewer read the RTL
against the interface, checked the 17-cycle bound and the acknowledge bound
against the register port, ran the locked testbench and the new testbench on
the patched RTL, five RTL mutants of its own through the new testbench, a
directed test of writes caught by a reset, the patch script on a case with a
rare term and at eight times the pattern width, and static timing of the
paths into the result queue on release 1.2's routed top. The reviewer found
the RTL and the model in line with the specification and the locked files
unchanged in the patched copy. Findings 51 to 54 answer the four findings of
the review of release 1.2 (F1 to F4).

Findings 55 to 57 come from the review of release 1.4's plan (C1 to C3),
which was fixed before the first trial, and findings 58 and 59 from the
review of release 1.3 (G1 and G2). Finding 60 answers F3 of release 1.2's
review for release 1.4. Findings 61 to 68 come from this release's own
trials and runs (runs 029 to 032) and were found by reading their reports;
no separate review of release 1.4's changes was made. Finding 68 gives the
cause of finding 64. In release 1.5 the 1.10 GHz skew at FF is 64.8 ps,
within its target (run 039), and the root net's layers were not traced
again.

Findings 69 and 70 come from a simulation of the register port in which the
wires from a decision to its loads were given 10 or 60 ps, which is now
``tests/regport/run.sh``. Finding 71 comes from that test's run on the
mended port, finding 72 from a reading of ``flow/flat_timing.tcl`` against
the requirements, and finding 73 from a reading of the documents against the
RTL. Finding 74 comes from the stage reports of the release runs of
release 1.5 and their trials (runs 034 to 038), finding 75 from flat
timing of run 038, and findings 76 and 77 from the logs of release run
039.

The review found the following sound in the same cases: the two-byte Rabin
update in one cycle, the read at edge 11 and write at edge 13 without a bypass,
the SRAM read through the tag compare in one cycle, the fold for 2 to 4
transforms, the 240 compares and the 3-bit count, the credits against the
eight-entry queue, two bytes per cycle for chunks of six bytes or more, the
partition outline, the pin counts on every edge, the top die and the port
budgets with uncertainty and OCV.


2 Status
========

The testbench runs named in the table exist and pass, and the four-state
Icarus runs of both levels (``tests/fourstate/run.sh --all``) pass, on the
RTL and on the routed netlists of run 008. Finding 10 is covered by the scan
shift simulation (``tests/scan/run.sh``), which shifts through every chain
of both levels with ``test_mode`` at 1 and both resets held released, and
passes on the routed netlists of both levels.

Finding 6 is confirmed, and more widely than the review found. In 12 um
channels the top's nets after the tree held 603,000 um of horizontal wire
against 346,000 um of spine tracks, and global routing ended with an
overflow of 789,208 (run 004). The byte-serial voter (run 007) and the
voter built by column (run 008, findings 15 and 16) brought the overflow
after the tree to 38,054, and it was 40,088 in run 009, still around the
centre column. Fingerprint copies in each column and a column winner at
stage 19 did not lower it (run 010) and were dropped, and so was a voter
that kept only the pairwise order of the recency bytes (run 014, findings 18
to 21). The fix that the table gives is not enough, and the miss is listed
with its cause (*Kohuhu-RSE Specification*, section 1.4). The global route
after the tree ends without overflow with a 20 um spine (run 014), which the
top now uses.

Finding 7 is measured, and the split is revised once. With every bump
feeding the M9 straps under its pad (finding 17), sign-off's static drop was
4.35% on VDD and 4.49% on VSS in run 011. Sign-off's check draws each
partition's current at the midpoints of its M6 supply straps, so that the
top's grid must carry it sideways from one line through each partition (run
012, section 3). M7 and M8 straps at half the pitch and straps beside the
channels' row ends took the check's figure to 2.64% and 2.56% (run 012). The
project's stand-in, ``make ir-spread``, which runs the same check with the
partitions' current spread along their straps, reads 1.558% on VDD and
1.533% on VSS in run 016, and the partition's own drop is 0.351% and 0.298%.
Both rails are within the 2% in total, and the split is revised to 0.4% and
1.6% (*Kohuhu-RSE Specification*, section 5.2), which the sign-off limits of
both levels now hold. The stand-in reads 1.117% and 1.190% in run 024, and
sign-off's own check stays open as a ``tool:`` item. Finding 8 is measured and
not met: the flat timing script on run 016 reads 103.4 ps of skew across the
hierarchy at SS and 70.7 ps at FF, with the latest register at 622.6 ps
(348.7 and 253.5 ps in run 008). Finding 12 is checked by sign-off's port timing. A
change of the architecture after this point is reviewed in the same way,
and its findings are added to the table above. The two changes of run 010
were reviewed the same way before their trial: each column's fingerprint
copy must see every beat in the same cycle as the others and leave reset on
the same edge, and the column winner must give the same result as the six
partition winners on every tie. No fault was found that they would have
brought, and they were dropped for their routing figures alone.
