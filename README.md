# Kohuhu-RSE

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller. For every chunk of a byte stream it finds a stored chunk similar
enough to serve as its delta base. It takes two bytes per cycle at 1.05 GHz,
rolls a 32-bit Rabin fingerprint over a 48-byte window, applies four
programmable transforms per super-feature in six identical hardened partitions,
looks each super-feature up in a 4-way table of four 256 x 64 SRAMs, and votes
over the returned bases. The design is implemented on ASAP7 with the project's
own Yosys and OpenROAD scripts.

![Routed partition](runs/img/partition_route.png)

![Top at 12 um, run 013: cells blue, partitions grey, global-route overflow red](runs/img/top_route.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking, the interface, the partition port budgets, the review table and the
integration notes. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured figure,
with the run that produced it. The partition's figures come from the RTL and
scripts of commit `f12bfc0` (run 003d, signed off with `--record`). The
top's routed figures come from commit `9ae81b7`, built as a trial with
`TOP_CHANNEL=24 DROUTE_END_ITER=3` (run 006), since the top does not route in
the specification's 12 um channels (run 004). Its partition is the same.
The byte-serial voter's figures (run 007) come from commit `f6fb777`,
through placement and a global route of the placed top. The column voter's
figures at 12 um come from commit `e02e457` (run 008), from commit
`164cc0b` (run 009), from commit `872d031` (run 011, the same RTL and
flow with the east margin within 12 um) and from commit `adaad90` (run
013, the same RTL with the top's denser supply grid), each built with
`DROUTE_END_ITER=3 make final-top`. The trials of run 010 ran at global
route on changes that were dropped; those of run 012 rebuilt the grid on
run 011's routed database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 003d |
| Partition timing, 0.952 ns | setup at SS, hold at FF | setup +2.7 ps, hold +10.2 ps (sign-off, extracted) | run 003d |
| Partition IR drop | 0.5% per rail | pass (0.40% on VDD in pass 003c; 003d passed) | runs 003c, 003d |
| Partition clock insertion | 260 ps at most | 311 ps latest, 267 ps mean (missed) | run 003d, `make targets` |
| Partition skew | 60 ps at most | 84.5 ps (missed); sign-off's port skew passes | run 003d, `make targets` |
| Partition cells | about 26,000 | 19,643 synthesized, 25,134 routed | run 003d |
| Partition utilization | 53% at the start of placement | 52.8% | floorplan report |
| SLVT share per level | 25% at most | partition 0%, top 5.0% | runs 003d, 013 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, DRC, LVS, slack, clocks (port skew), electrical and IR open | run 013 |
| Top channels | 12 um at most | 12 um (east margin 11.95 um), global overflow 48,017 after the tree (40,088 in run 009; missed: routing not clean) | run 013 |
| Top cells | about 15,000 (sign-off ceiling 30,000 on synthesized cells) | 18,330 synthesized, 23,059 after the tree (1,155 hold buffers) | run 013 |
| Top timing | 0.952 ns at SS | setup -1,235 ps at SS, hold -52 ps at FF (sign-off, extracted, unfinished routing) | run 013 |
| Top routing | no violations | 27,364 router markers after iterations 0 to 3 at 12 um (24,475 in run 009, 13,669 in run 008) | run 013 |
| Top IR drop | 1.5% per rail (2% with the partition) | sign-off 2.64% on VDD, 2.56% on VSS (4.35% and 4.49% in run 011); `make ir-spread` 1.51% and 1.79% (missed; sign-off's figure is a `tool:` item) | run 013 |
| Top power | none | 269 mW at TT | run 013 |
| Partition clk pins | 300 ps within 10 ps | 359 ps mean after the tree; 564 to 665 ps extracted on unfinished routing (missed) | run 013, tree log, `make targets` |
| Top register arrival | 500 to 590 ps, 595 ps at most | 603 ps mean after the tree; 777 to 891 ps extracted (missed) | run 013, tree log, `make targets` |
| Skew across the hierarchy | 100 ps | 180.0 ps at SS, 116.8 ps at FF (missed; 139.1 and 111.5 ps in run 009) | run 013, flat timing |
| Throughput | 2 bytes per cycle | 2.0 | bench, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 (19 before the byte-serial voter) | bench, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels; one survivor at the top, equivalent at the ports (specification, section 7) | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at both levels | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | 4 of 710/711 flops; 8 core chains of 2,648 to 2,650 and 1 of 75 at the top; shift simulation passes on both routed netlists | runs 003d, 013 |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates.

## Status

RTL freeze: declared at the RTL of commit `531dd80` (specification,
section 1.4, run 011). The design is not signed off. The top does not route
in the specification's 12 um channels after four changes aimed at the
spine's traffic (runs 007 to 010), so the miss stays listed in
`signoff/pending` with its best figure (13,669 router markers, run 008) and
its cause: the recency logic of all 24 voter entries is placed as one group
at the junction of the spine and channel C, and its nets and the slice
bytes that feed it cross the centre column (run 010). A later RTL change
for it needs that reason and a record.

Closed:

* The partition is signed off: `signoff run signoff/rse_partition.toml`
  gives SIGNOFF PASS, 27 checks, on its routed database and GDS (run 003d,
  and again with the same figures on the current files), with the figures
  recorded in `runs/signoff.csv`.
* The partition has a routed database, a GDS and its hand-off views (LEF,
  Liberty at SS, TT and FF, each written in a session of its own from an SDC
  without a driving cell, netlist, SPEF, GDS, SDC), built by
  `make views-partition` from the committed files.
* Both levels go through the whole flow to a routed database and a GDS from
  the committed files, and sign-off runs on both in both modes (top: run
  013, every miss in `signoff/pending`).
* The flat timing script, the scan shift simulation and the four-state runs
  have run on the routed top and partition (runs 008 to 013): scan
  shift and four-state pass at both levels.
* Review findings 12 to 17 have their tests or runs. Findings 15 to 17
  cover the voter built by column and the top's grid. The six partitions'
  `match_valid` bits are checked to agree on every edge in the twelve bench
  runs (`tests/bench/match_alignment.sv`, bound by
  `tests/bench/selftest.sh`), and the check is seen to fail on a forced
  skew.
* Coverage and mutants pass at both levels (sign-off).

Open:

* The top does not route cleanly at 12 um. Run 013 ends global routing
  after the tree with an overflow of 48,017 around the centre column
  (40,088 in run 009 on the same RTL, a spread between placements) and
  four router iterations with 27,364 markers (13,669 in run 008).
  Extracted timing on that routing reads -1,235 ps setup and -52 ps hold at
  sign-off, with 382 pins over the slew limit, and the port registers'
  clock arrivals spread by 49.2 ps at SS against 47.6 ps. Start positions and column
  fences (run 009), fingerprint copies in each column and a column winner
  (run 010) did not help; the next change would be in the voter's recency
  path (run 010, section 3).
* The top's static drop misses 1.5%. Sign-off's `ir` check reads 2.64% on
  VDD and 2.56% on VSS in run 013 (4.35% and 4.49% in run 011, before the
  M7 and M8 straps were halved and the channels' row ends got straps of
  their own, run 012). That check draws each partition's current at the
  midpoints of its M6 supply straps, so the item is listed as a `tool:`
  item in `signoff/pending`. The project's stand-in, `make ir-spread`,
  runs the same check with the partitions' straps cut into 5.4 um pieces
  and reads 1.51% on VDD and 1.79% on VSS at spine cells (run 013; 1.47%
  and 1.81% in run 012), so it misses too, and the split of review finding
  7 is not revised. The stand-in is an own check, not sign-off.
* The top's clock misses its arrivals: after the tree the top registers
  arrive at 603 ps mean (500 to 590) and the partition pins at 359 ps (300),
  and the skew across the hierarchy is 180.0 ps at SS against 100 ps (run
  013, flat timing).
* The partition's own clock targets are missed (311 ps insertion, 84.5 ps
  skew against 260 and 60), though sign-off's clock checks pass.
* The start positions of the top's cells (`flow/place_global.tcl`) are in
  the flow but not shown to help: run 009d without them gave a lower
  overflow on the same netlist than run 009 with them.
* The top's `rtl` check rests five fingerprint registers on random cycles,
  not a proof.
* One mutant of the top survives, in the table-clear sequencer's settle
  count; no test at the ports can see it (specification, section 7).
* The contest case generator (`model/rse_cases.py`) refuses to write
  `tests/cases/contest.hex` when too few votes depend on the lower ID bytes,
  when its column model of the voter disagrees with the reference vote, or
  when one of its 36 voter faults changes no result. These guards have been
  seen to fire only on scratch inputs, which are not kept as tests.
* The match alignment check runs on the RTL only: the gate-level runs read
  a flattened netlist without the voter module, and the sign-off bench may
  not reach inside the design.
* Scan covers every flop but the synchronizer stages, all of which have an
  asynchronous clear (the plan exempts the first stages only).
* The ECO stage on a routed database (`make eco-partition`) crashed in
  detailed routing and is outside the default chain.
* The partition port budgets are the first set. Flat timing on run 013
  misses the partition boundaries by up to 2.0 ns through routing detours,
  so it is no rebudget reference yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts. It also needs Yosys with read_slang,
OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, Icarus
Verilog 13, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition through placement with its floorplan, scan-chain and
constraint checks (and the same checks on a partition with known faults,
which must fail), the early sign-off checks of both levels, the four-state
runs, and the self-tests of the scan shift simulation, the flat timing script,
the spread-current drop check (`tests/ir/selftest.sh`) and the testbench's own checks (`tests/bench/selftest.sh`, which builds the
testbench with an earlier register port, with forced faults and with the
match alignment check bound into the voter, runs the twelve sign-off bench
runs with that check, and expects each fault to be reported), and ends with
a line `ci: N passed, N failed`.

The flow runs by stage, each from the checkpoint of the one before:

    make views-partition      # partition to GDS, then LEF and Liberty at SS, TT and FF
    make final-top            # the top with six partition copies, to GDS
    make scan-shift           # shift simulation through every chain of both levels
    make flat-timing          # flat timing of the top and six instances at SS and FF
    make targets              # plan targets that sign-off does not measure
    make ir-spread            # static drop with the partitions' current spread along their straps
    make fourstate            # four-state simulation after reset, both levels
    make fourstate-netlist    # the same on both routed netlists
    make images               # layout pictures for runs/

The routed top of runs 008, 009, 011, 012 and 013 stopped after three router passes
(`DROUTE_END_ITER=3 make final-top`). The routed top of run 006 is a trial
outside the specification, built with
`TOP_CHANNEL=24 DROUTE_END_ITER=3 make final-top`. Its sign-off needs feed
points for its own die, which `TOP_CHANNEL=24 make bumps` writes over
`signoff/kohuhu_rse.bumps.toml`; the committed file holds the 12 um die's.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
