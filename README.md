# Kohuhu-RSE

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller. For every chunk of a byte stream it finds a stored chunk similar
enough to serve as its delta base. It takes two bytes per cycle, rolls a
32-bit Rabin fingerprint over a 48-byte window, applies four programmable
transforms per super-feature in six identical hardened partitions, looks each
super-feature up in a 4-way table of four 256 x 64 SRAMs, and votes over the
returned bases. The design is implemented on ASAP7 with the project's own
Yosys and OpenROAD scripts, at two speed grades from the same RTL: 1.05 GHz
(the default build) and 1.10 GHz.

![Routed top, 1.05 GHz grade, release run 027: cells blue, partitions grey](runs/img/top_route.png)

Release 1.2 is described in [doc/release.rst](doc/release.rst). The
specification is in [doc/](doc/index.rst): the plan with its floorplan,
clocking and the 1.10 GHz grade (section 8), the interface, the partition
port budgets of both grades with their revision record, the review table,
the integration notes and the hand-off views. Runs are recorded in
[runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured
figure at each grade. Every figure comes from run 027, the release run of
release 1.2: `make signoff` and `make signoff GRADE=1100` side by side from
one clean clone of commit `8392df4` with an empty build folder, which built
every level of both grades, signed each off with `--record`, ran the own
checks and built the hand-off views. The RTL is that of commit `4921622`.

| Target | Specification | 1.05 GHz grade, run 027 | 1.10 GHz grade, run 027 | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | SIGNOFF PASS, 27 checks pass | sign-off |
| Partition timing | setup at SS, hold at FF (0.952 / 0.909 ns) | setup +7.6 ps, hold +13.4 ps | setup +22.4 ps, hold +12.0 ps | sign-off, extracted |
| Partition IR drop | 0.4% per rail | 0.312% on VDD, 0.270% on VSS | 0.383% on VDD, 0.313% on VSS | sign-off `ir` |
| Partition clock insertion | 260 ps at most | 259.9 ps latest, 235.5 ps mean | 251.1 ps latest, 235.9 ps mean | `make targets` |
| Partition skew | 80 ps at most (60 ps by plan) | 43.4 ps | 32.9 ps | `make targets` |
| Partition cells | about 26,000 | 20,992 synthesized, 26,829 routed | 20,992 synthesized, 26,474 routed | sign-off, `make targets` |
| Partition outline | 12,500 um2 at most; 153.36 x 79.92 um at both grades | 12,257 um2 | 12,257 um2 | sign-off goal |
| SLVT share per level | 25% at most | partition 0.6%, top 5.3% | partition 0.5%, top 5.6% | `make targets` |
| Top sign-off | SIGNOFF PASS, or OPEN with only `ir` (`tool:`) and the die-area goal | SIGNOFF OPEN, 26 checks pass; open: ir, goals | SIGNOFF OPEN, 26 checks pass; open: ir, goals | sign-off |
| Top timing | setup at SS, hold at FF | setup +17.4 ps, hold +9.6 ps | setup +6.5 ps, hold +10.0 ps | sign-off, extracted |
| Flat timing on the grade's budgets | meet at SS and FF | setup +18.0 ps at SS, hold +9.6 ps at FF | setup +6.5 ps at SS, hold +10.0 ps at FF | `make flat-timing` |
| Top electrical | no slew or capacitance misses | none | none | sign-off |
| Top die area | 87,500 um2 at most | 91,491 um2 (missed, from the 20 um spine) | 91,491 um2 (missed, same floorplan) | sign-off goal |
| Top IR drop | 1.6% per rail, 2% with the partition | stand-in 1.138% on VDD, 1.278% on VSS; sign-off's check 2.78% and 2.58% (`tool:` item) | stand-in 1.180% on VDD, 1.327% on VSS; sign-off's check 2.86% and 2.64% (`tool:` item) | `make ir-spread`, sign-off |
| Top cells | 23,351 (plan of specification 1.2) | 18,437 synthesized, 23,800 routed | 18,437 synthesized, 23,822 routed | sign-off, `make targets` |
| Power at TT | none | partition 44.2 mW, top 272.0 mW | partition 45.4 mW, top 279.4 mW | sign-off |
| Partition clk pins | 335 ps within 10 ps (plan, specification 3.2) | 332.4 to 344.6 ps, 12.1 ps apart | 322.9 to 336.9 ps, 14.1 ps apart | `make targets` |
| Top register arrival | 500 to 590 ps | 499.7 to 555.2 ps | 502.9 to 558.2 ps | `make targets` |
| Clock insertion, top pin to every register | 595 ps at most | 592.5 ps | 575.2 ps | `make flat-timing` |
| Skew across the hierarchy | 100 ps at most | 92.7 ps at SS, 68.2 ps at FF | 72.3 ps at SS, 66.6 ps at FF | `make flat-timing` |
| Throughput | 2 bytes per cycle | 2 | 2 | sign-off `bench`, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 | 21 | sign-off `bench`, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels; survivors top 97, 103, 109 and partition 32 (specification, section 7) | pass at both levels; the same survivors | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at both levels | pass at both levels | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | shift simulation passes on both routed netlists; ten synchronizer flops off the chains | the same | `make scan-shift` |
| Release run time | none | 02:51 to 05:05 with the tops rerun from routing (run 027, section 1) | 02:51 to 05:08 with the tops rerun from routing (run 027, section 1) | `tests/release/signoff.sh` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates. The release run's clone had no lock folder
beside it, so sign-off's `lock` check was not applicable there; `signoff
lock` in the working copy passes.

## Status

Release 1.2 signs off both partitions and leaves each top with only the two
items that the specification lets stand, at both grades, in one release run
(run 027). Flat timing across the top and all six instances meets at both
corners on each grade's budgets.

Closed, at both grades unless a grade is named:

* The partition is signed off (`signoff run signoff/rse_partition.toml` and
  `signoff/rse_partition_1100.toml`: SIGNOFF PASS, 27 checks each), on the
  outline and pins of release 1.1, with its clock, SLVT and drop limits met
  (1.05 GHz: setup +7.6 ps, hold +13.4 ps; 1.10 GHz: setup
  +22.4 ps, hold +12.0 ps).
* The top meets setup and hold at sign-off (1.05 GHz: +17.4 ps and
  +9.6 ps; 1.10 GHz: +6.5 ps and +10.0 ps), has no
  slew or capacitance miss, routes with no marker, and passes DRC, LVS,
  clocks, mutants and every other check except the two listed below.
* Flat timing meets on each grade's budgets (1.05 GHz: +18.0 ps
  at SS, +9.6 ps at FF; 1.10 GHz: +6.5 ps and
  +10.0 ps), and every boundary group of every instance meets.
* The clock insertion from the top's `clk` pin to every register meets
  595 ps (592.5 ps and 575.2 ps), and the skew across the
  hierarchy meets 100 ps at both corners (92.7 ps at SS, 68.2 ps at FF; 72.3 ps at SS, 66.6 ps at FF).
* The top's static drop meets its 1.6% on the stand-in, and both rails meet
  the requirements' 2% with the partition's own drop.
* The three RTL and synthesis changes of run 024's worst-path report are in:
  the partition's reset fan-out from registered copies of `rst_n` (17 loads
  on `rst_n` where there were 153), the result port from a head register,
  and the final adders mapped apart (296 ps where the flattened mapping gave
  a chain of 838 ps). Each changed unit is proved equivalent to its released
  version and co-simulated against it in CI (specification, section 7). The
  locked testbench passes at both grades. Run 024's three worst paths left
  the top of the reports (release record, section 1).
* The 1.10 GHz grade's partition port budgets were derived once from run
  024's flat timing, before its partition was closed, and were not revised
  (*Partition Port Budgets*, section 7).
* Review findings 33 to 38 of the changes' review are in the review table,
  each with its fix or reason and its test.
* `make signoff` and `make signoff GRADE=1100` build and sign off each grade
  from a clean clone, side by side on 15 cores, and `make handoff` builds
  the views of both grades ([doc/handoff.rst](doc/handoff.rst)).

Open:

* Sign-off's `ir` check reads 2.7837% and 2.5754% at 1.05 GHz and
  2.858% and 2.6441% at 1.10 GHz, because it draws each partition's current at
  one line through its centre; the stand-in (`make ir-spread`) meets the
  1.6% at both grades, so this is a `tool:` item at both grades. Sign-off
  1.6d reads the same kind of figure as before.
* The spine is 20 um wide against the 12 um that the requirements allow,
  and the die misses its area goal (91,491 against 87,500 um2) at both
  grades (runs 014 and 025).
* Plan targets of the clock that sign-off does not judge (specification, section 3.2): the partition `clk` pins lie 12.1 ps apart at 1.05 GHz and 14.1 ps at 1.10 GHz against 10 ps, the 1.10 GHz pins start at 322.9 ps against 325 ps, and the earliest top register at 1.05 GHz arrives at 499.7 ps against 500 ps (run 027; 9.4 ps, 330.6 ps and 506.6 ps in release 1.1). The limits of insertion and skew are met at both grades.
* The partition's ECO stage (`make eco-partition`) is outside its default
  chain, since the partition meets every check without it.
* The second stages of the register port's two handshake synchronizers are
  not on the scan chains (specification, section 3.4).
* The top's `rtl` check rests six fingerprint compare points on random
  cycles, not a proof.
* Mutants: the survivors of run 027's draws are listed in the specification,
  section 7. Sign-off does not count the partition's extra benches at
  `--release`, and the top's draw includes partition logic that only those
  benches reach.
* The partition's reset proof starts from one power-up state (review finding
  37), and it covers the functional mode only (`scan_en` at 0).
* The match alignment check runs on the RTL only, and the start positions of
  the top's cells are in the flow but not shown to help (run 009d).

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts. It also needs Yosys with read_slang
and yosys-abc, SymbiYosys with Yices 2 (`sby`, `yices-smt2`), OpenROAD and
OpenSTA, KLayout with its Python module, Verilator 5, Icarus Verilog 13,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`
(default `/opt/orfs/flow`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition through placement with its floorplan, scan-chain and
constraint checks (and the same checks on a partition with known faults,
which must fail), the early sign-off checks of both levels, a check that the
registers which the RTL keeps apart are separate flops in both synthesized
netlists (`tests/synth/check_registers.sh`), the four-state runs, and the
self-tests of the scan shift simulation, the flat timing script, the
spread-current drop check (`tests/ir/selftest.sh`), the rebudget script
(`tests/flat/rebudget_selftest.sh`, which also checks the 1.10 GHz grade's
budgets against their input), the testbench's own checks
(`tests/bench/selftest.sh`) and the contest generator's guards
(`tests/bench/contest_guards.sh`), the top's rules bound at the partitions'
ports (`tests/bench/rules.sh`), the equivalence proofs of the units changed
for release 1.2 against their released versions with their random
co-simulations and a four-state co-simulation of the partition
(`tests/equiv/`, each also run on a fault file that it must catch), a check
that the 1.10 GHz grade's design files follow the default grade's
(`flow/grade_designs.py --check`), a build of `doc/` and `runs/` that fails
on any docutils warning (`tests/docs/build.py`) and a regeneration of the
locked case files from `model/rse_cases.py` (`tests/casegen/run.sh`), and
ends with a line `ci: N passed, N failed`. The partition's sign-off runs its
port testbench (`tb/rse_partition_tb.sv`), its rules bench
(`tb/rse_partition_rules_tb.sv`) and its reset bench
(`tb/rse_partition_reset_tb.sv`) beside the top's bench in its coverage and
mutant checks, and the top's sign-off runs a bench of the chunk-ID wrap
(`tb/kohuhu_rse_wrap_tb.sv`) beside its own.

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

Each target builds the 1.05 GHz grade in `build/rse_partition` and
`build/kohuhu_rse`. With `GRADE=1100` the same target builds the 1.10 GHz
grade in `build/rse_partition_1100` and `build/kohuhu_rse_1100`, from the
same scripts, with the grade's period (0.909 ns) and partition port budgets
as the only inputs that differ (`constraints/*_1100.*.sdc`,
`signoff/*_1100.toml`). The 1.05 GHz grade runs at eight threads and the
1.10 GHz grade at seven (`FLOW_THREADS`), so that both fit on 15 cores side
by side; results repeat exactly at one count.

`make signoff` is the release run of the 1.05 GHz grade and `make signoff
GRADE=1100` that of the 1.10 GHz grade: each builds both levels from
committed files, signs each off with `--record`, runs every own check above
and builds the grade's hand-off views, and ends with a summary of each step
(`tests/release/signoff.sh`). `make handoff` collects the views of both
grades in `build/handoff/1050` and `build/handoff/1100`, each with a
checksum manifest ([doc/handoff.rst](doc/handoff.rst)), and `make
handoff-grade` builds one. `make rebudget` writes the partition's port
budgets from a flat run's reports, and `make rebudget-check` confirms that
the committed budgets of both grades follow from their committed inputs
(`flow/rebudget.py`, *Partition Port Budgets*, sections 6 and 7).

`make eco-top` and `make eco-partition` run the ECO stage on a routed
database into `7_3_eco.odb`. The top's final stage follows it (run 019); the
partition's final stage reads `7_2_route.odb`.
`TOP_SPINE` and `TOP_CHANNEL` set other widths of the top's spine and
channels for trials. The feed points of `signoff/kohuhu_rse.bumps.toml` are
written by `make bumps`. `designs/*_1100.json` are written by
`flow/grade_designs.py` from the default grade's design files.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
