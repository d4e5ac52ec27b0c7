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

![Top, routed trial with 24 um channels](runs/img/top_route.png)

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
figures at 12 um (run 008) come from commit `e02e457`, built with
`DROUTE_END_ITER=3`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 003d |
| Partition timing, 0.952 ns | setup at SS, hold at FF | setup +2.7 ps, hold +10.2 ps (sign-off, extracted) | run 003d |
| Partition IR drop | 0.5% per rail | pass (0.40% on VDD in pass 003c; 003d passed) | runs 003c, 003d |
| Partition clock insertion | 260 ps at most | 311 ps latest, 267 ps mean (missed) | run 003d, `make targets` |
| Partition skew | 60 ps at most | 84.5 ps (missed); sign-off's port skew passes | run 003d, `make targets` |
| Partition cells | about 26,000 | 19,643 synthesized, 25,134 routed | run 003d |
| Partition utilization | 53% at the start of placement | 52.8% | floorplan report |
| SLVT share per level | 25% at most | partition 0%, top 4.4% | runs 003d, 008b |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, DRC, LVS, slack, electrical and IR open; levels and record failed (partition report older than the voter change, trial figures recorded) | run 008c |
| Top channels | 12 um at most | 12 um, global overflow 38,054 after the tree (missed: routing not clean) | run 008b |
| Top cells | about 15,000 (sign-off ceiling 30,000 on synthesized cells) | 18,138 synthesized, 26,199 after the tree (column voter) | run 008 |
| Top timing | 0.952 ns at SS | setup -786 ps at SS, hold -193 ps at FF (sign-off, extracted, unfinished routing) | run 008c |
| Top routing | no violations | 13,669 router markers after three passes at 12 um | run 008c |
| Top IR drop | 1.5% per rail | 4.07% on VDD, 4.49% on VSS (missed) | run 008c |
| Top power | none | 269 mW at TT | run 006c |
| Partition clk pins | 300 ps within 10 ps | 391 ps mean (missed) | run 008a, tree log |
| Top register arrival | 500 to 590 ps, 595 ps at most | 618 ps mean (missed) | run 008a, tree log |
| Skew across the hierarchy | 100 ps | 338 ps at SS, 264 ps at FF (missed, trial; not run on run 008) | run 006c, flat timing |
| Throughput | 2 bytes per cycle | 2.0 | bench, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 (19 before the byte-serial voter) | bench, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels; one survivor at the top, equivalent at the ports (specification, section 7) | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at both levels | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | 4 of 710/711 flops; 8 core chains and 1 of 75 at the top; shift simulation passes | runs 003d, 006 |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates.

## Status

RTL freeze: not declared. The top's logic does not yet fit the
specification's 12 um channels (specification, section 1.4). The byte-serial
voter (run 007) and the register port change of review finding 13 are in.

Closed:

* The partition is signed off: `signoff run signoff/rse_partition.toml`
  gives SIGNOFF PASS on its routed database and GDS (run 003d, and again
  with the same figures after the register port change), with the figures
  recorded in `runs/signoff.csv`.
* The partition has a routed database, a GDS and its hand-off views (LEF,
  Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC), built by
  `make views-partition` from the committed files.
* Review findings 12 to 14 (port delays against the tree, a core reset in
  the register port's acknowledge phase, and read data across a core reset)
  have their tests, and the register port was changed for finding 13.
* Scan chains are stitched by location at both levels, and the shift
  simulation passes through every chain of both levels (the top's on the
  trial's placed netlist).
* The four-state simulation after reset passes at both levels.

Open:

* The top does not yet route cleanly in the 12 um channels that the
  requirements set. The voter is now built by partition column (run 008),
  and the top goes through the whole flow at 12 um: the tree stage completes
  (setup +1.4 ps, hold +17.6 ps, 4,128 hold buffers), global routing after
  the tree ends with an overflow of 38,054 around the centre column, and
  three router passes leave 13,669 markers. Extracted timing on that routing
  reads -786 ps setup and -193 ps hold. The top's registers arrive at 618 ps
  mean and the partition pins at 391 ps, against 500 to 590 and 300.
* The routed top is a trial with 24 um channels and the earlier voter
  (run 006, commit `9ae81b7`), built with
  `TOP_CHANNEL=24 DROUTE_END_ITER=3`. Its detailed route stopped after three
  passes with 20,154 markers around the voter, and its sign-off ends SIGNOFF
  FAIL with routing, DRC, LVS, slack, clocks, electrical and IR open
  (`signoff/pending`).
* The top's static IR drop is 4.07% on VDD and 4.49% on VSS against 1.5%
  (run 008, from 11.9% and 13.3% in the trial, once every bump fed the M9
  straps); the split of review finding 7 is not revised.
* The top's clock tree misses its arrivals: top registers at 618 ps mean
  against 500 to 590, partition pins at 391 ps against 300 (run 008).
  Sign-off's clock checks pass on run 008. Skew across the hierarchy was
  338 ps in the trial (flat timing, run 006) and is not measured on run 008.
* The partition's own clock targets are missed (311 ps insertion, 84.5 ps
  skew against 260 and 60), though sign-off's clock checks pass.
* The top's `rtl` check rests five fingerprint registers on random cycles,
  not a proof.
* One mutant of the top survives, in the table-clear sequencer's settle
  count; no test at the ports can see it (specification, section 7).
* The contest case generator (`model/rse_cases.py`) refuses to write
  `tests/cases/contest.hex` when too few votes depend on the lower ID bytes,
  when its column model of the voter disagrees with the reference vote, or
  when one of its 36 voter faults changes no result. These guards have been
  seen to fire only on scratch inputs, which are not kept as tests.
* Scan covers every flop but the synchronizer stages, all of which have an
  asynchronous clear (the plan exempts the first stages only).
* The ECO stage on a routed database (`make eco-partition`) crashed in
  detailed routing and is outside the default chain.
* The partition port budgets are the first set. The flat run on the trial
  (run 006) misses the partition boundaries by up to 1.4 ns through routing
  detours, so it is no rebudget reference yet.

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
runs, and the self-tests of the scan shift simulation, the flat timing script
and the testbench's register port checks (`tests/bench/selftest.sh`, which
builds the testbench with an earlier register port and with forced faults,
and expects each check to fail), and ends with a line `ci: N passed, N failed`.

The flow runs by stage, each from the checkpoint of the one before:

    make views-partition      # partition to GDS, then LEF and Liberty at SS, TT and FF
    make final-top            # the top with six partition copies, to GDS
    make scan-shift           # shift simulation through every chain of both levels
    make flat-timing          # flat timing of the top and six instances at SS and FF
    make targets              # plan targets that sign-off does not measure
    make fourstate            # four-state simulation after reset, both levels
    make images               # layout pictures for runs/

The routed top of run 006 is a trial outside the specification, built with
`TOP_CHANNEL=24 DROUTE_END_ITER=3 make final-top`. Its sign-off needs feed
points for its own die, which `TOP_CHANNEL=24 make bumps` writes over
`signoff/kohuhu_rse.bumps.toml`; the committed file holds the 12 um die's.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
