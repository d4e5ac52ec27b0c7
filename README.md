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

![Top after its clock tree](runs/img/top_cts.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking, the interface, the partition port budgets, the review table and the
integration notes. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured figure,
with the run that produced it. The partition's figures come from the RTL and
scripts of commit `f12bfc0` (run 003d, signed off with `--record`), and the
top's from commit `953cf65` (run 004), whose partition is the same.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | run 003d |
| Partition timing, 0.952 ns | setup at SS, hold at FF | setup +2.7 ps, hold +10.2 ps (sign-off, extracted) | run 003d |
| Partition IR drop | 0.5% per rail | pass (0.40% on VDD in pass 003c; 003d passed) | runs 003c, 003d |
| Partition clock insertion | 260 ps at most | 311 ps latest, 267 ps mean (missed) | run 003d, `make targets` |
| Partition skew | 60 ps at most | 84.5 ps (missed); sign-off's port skew passes | run 003d, `make targets` |
| Partition cells | about 26,000 | 19,643 synthesized, 25,134 routed | run 003d |
| Partition utilization | 53% at the start of placement | 52.8% | floorplan report |
| SLVT share per level | 25% at most | partition 0%, top 2.7% after the tree | runs 003d, 004b |
| Top cells | about 15,000 (ceiling 30,000) | 25,571 synthesized, 31,134 placed, 36,145 after the tree | run 004 |
| Top timing | 0.952 ns at SS | placed -7.0 ps (ideal clocks); after the tree -373 ps setup, -316 ps hold (estimated) | runs 004a, 004b |
| Top routing | no overflow | global-route overflow 789,208, detailed route not run | run 004c |
| Partition clk pins | 300 ps within 10 ps | 470 to 562 ps (missed) | run 004, flat timing |
| Top register arrival | 500 to 590 ps, 595 ps at most | 752 to 1,213 ps, 775 ps mean (missed) | run 004b, `report_targets.tcl` |
| Top channels | 12 um columns and spine | 12.00 um each | run 004b, `report_targets.tcl` |
| Skew across the hierarchy | 100 ps | 507 ps at SS (missed) | run 004, flat timing |
| Throughput | 2 bytes per cycle | 2.0 | bench, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 19 | bench, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at both levels | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | 4 of 710/711 flops; 8 of 2,601 to 2,603 and 1 of 75; shift simulation passes | runs 003d, 004a |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates.

## Status

RTL freeze: not declared. The top's global route (run 004) calls for a
choice between a smaller top and wider channels first (specification,
section 1.4).

Closed:

* The partition is signed off: `signoff run signoff/rse_partition.toml`
  gives SIGNOFF PASS on its routed database and GDS (run 003d), with the
  figures recorded in `runs/signoff.csv`.
* The partition has a routed database, a GDS and its hand-off views (LEF,
  Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC), built by
  `make views-partition` from the committed files.
* Scan chains are stitched by location at both levels, and the shift
  simulation passes through every chain of both levels (the top's on its
  placed netlist).
* The four-state simulation after reset passes at both levels.

Open:

* The top is not routed. After its clock tree it holds 36,145 cells in
  12 um channels, and global routing ends with an overflow of 789,208 (M2 at
  148%); detailed routing, the top's GDS, and every sign-off check that
  needs them (routing, DRC, LVS, parasitics, timing, power, IR) are open
  (`signoff/pending`). A smaller voter or wider channels must be chosen; a
  trial with 24 um channels (run 005, not committed) cut the overflow to
  62,401 and the post-tree misses to -84 ps setup and no hold miss, for a
  15% larger die.
* The top's clock tree misses its arrivals and skew: top registers at 775 ps
  mean against 500 to 590, partition pins at 470 to 562 ps against 300, and
  507 ps of skew across the hierarchy (flat timing, top with estimated
  parasitics). The 1,546 balance buffers were scattered by legalizing.
* The partition's own clock targets are missed (311 ps insertion, 84.5 ps
  skew against 260 and 60), though sign-off's clock checks pass.
* The top's `rtl` check rests six fingerprint registers on random cycles,
  not a proof (run 004, section 5).
* Scan covers every flop but the synchronizer stages, all of which have an
  asynchronous clear (the plan exempts the first stages only).
* The ECO stage on a routed database (`make eco-partition`) crashed in
  detailed routing and is outside the default chain.
* Review finding 7 (IR split with the bump model) has no run yet: the top's
  IR needs the routed top. The bump feed points are ready
  (`signoff/kohuhu_rse.bumps.toml`, generated by `make bumps`).
* The partition port budgets are the first set; the flat run on a routed top
  is their rebudget reference.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts. It also needs Yosys with read_slang,
OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, Icarus
Verilog 13, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME` (default `/opt/orfs/flow`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition through placement with its floorplan, scan-chain and constraint
checks (and the same checks on a partition with known faults, which must
fail), the early sign-off checks of both levels, the four-state runs and the
self-tests of the scan shift simulation and the flat timing script, and ends
with a line `ci: N passed, N failed`.

The flow runs by stage, each from the checkpoint of the one before:

    make views-partition      # partition to GDS, then LEF and Liberty at SS, TT and FF
    make final-top            # the top with six partition copies, to GDS
    make scan-shift           # shift simulation through every chain of both levels
    make flat-timing          # flat timing of the top and six instances at SS and FF
    make targets              # plan targets that sign-off does not measure
    make fourstate            # four-state simulation after reset, both levels
    make images               # layout pictures for runs/

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
