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

![ECO'd top, 1.05 GHz grade, release run 028: cells blue, partitions grey, the ECO's cells ringed in red](runs/img/top_eco.png)

Release 1.3 is described in [doc/release.rst](doc/release.rst). It adds the
MIN_VOTES register, a minimum vote count below which a result leaves with no
hit, to release 1.2 as a functional ECO on the routed top at both grades
(specification, section 9). The partitions and the frozen top are release
1.2's. From release 1.4 MIN_VOTES is part of the RTL, and the top is built,
signed off and handed off from the repository's own sources. Release 1.3's
commits keep its ECO flow: its release run built `de82d80`, and its records
end at `69136cb`. The specification is in [doc/](doc/index.rst): the plan
with its floorplan, clocking, the 1.10 GHz grade (section 8) and MIN_VOTES
(section 9), the interface, the partition port budgets of both grades with
their revision record, the review table, the integration notes and the
hand-off views. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured
figure at each grade. Every figure comes from run 028, the release run of
release 1.3: `make signoff` and `make signoff GRADE=1100` side by side,
without a stop, from one clean clone of commit `de82d80` with an empty build
folder and the lock beside it. Each built the partition, the frozen top and
the ECO'd top, signed each off with `--record`, ran the own checks on the
frozen design and the ECO'd top and built the hand-off views. "Top" is the
ECO'd top, the released one, unless the frozen top is named.

| Target | Specification | 1.05 GHz grade, run 028 | 1.10 GHz grade, run 028 | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 28 checks pass | sign-off |
| Partition timing | setup at SS, hold at FF (0.952 / 0.909 ns) | setup +7.6 ps, hold +13.4 ps | setup +22.4 ps, hold +12.0 ps | sign-off, extracted |
| Partition IR drop | 0.4% per rail | 0.312% on VDD, 0.270% on VSS | 0.383% on VDD, 0.313% on VSS | sign-off `ir` |
| Partition clock insertion | 260 ps at most | 259.9 ps latest, 235.5 ps mean | 251.1 ps latest, 235.9 ps mean | `make targets` |
| Partition skew | 80 ps at most (60 ps by plan) | 43.4 ps | 32.9 ps | `make targets` |
| Partition cells | about 26,000 | 20,992 synthesized, 26,829 routed | 20,992 synthesized, 26,474 routed | sign-off, `make targets` |
| Partition outline | 12,500 um2 at most; 153.36 x 79.92 um at both grades | 12,257 um2 | 12,257 um2 | sign-off goal |
| Frozen top sign-off | as release 1.2 (run 027) | SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +17.4 ps, hold +9.6 ps, as run 027 | SIGNOFF OPEN, 27 checks pass; open: ir, goals; setup +6.5 ps, hold +10.0 ps, as run 027 | sign-off |
| Top sign-off | SIGNOFF PASS, or OPEN with only `ir` (`tool:`) and the die-area goal | SIGNOFF OPEN, 28 checks pass; open: ir, goals | SIGNOFF OPEN, 28 checks pass; open: ir, goals | sign-off |
| Top timing | setup at SS, hold at FF | setup +13.8 ps, hold +8.7 ps | setup +6.5 ps, hold +9.8 ps | sign-off, extracted |
| ECO footprint | goals: 90 cells added, 0 moved, 250 nets rerouted (specification, section 9.5) | 67 added, 5 removed, 0 resized, 0 moved, 150 nets rerouted | 67 added, 5 removed, 0 resized, 0 moved, 157 nets rerouted | sign-off `frozen` |
| Flat timing on the grade's budgets | meet at SS and FF | setup +18.0 ps at SS, hold +8.7 ps at FF | setup +6.5 ps at SS, hold +9.8 ps at FF | `make flat-timing` |
| Top electrical | no slew or capacitance misses | none | none | sign-off |
| Top die area | 87,500 um2 at most | 91,491 um2 (missed, from the 20 um spine) | 91,491 um2 (missed, same floorplan) | sign-off goal |
| Top IR drop | 1.6% per rail, 2% with the partition | stand-in 1.138% on VDD, 1.278% on VSS; sign-off's check 2.78% and 2.58% (`tool:` item) | stand-in 1.180% on VDD, 1.327% on VSS; sign-off's check 2.86% and 2.64% (`tool:` item) | `make ir-spread`, sign-off |
| Top cells | 23,351 (plan of specification 1.2) | 18,439 synthesized, 23,862 routed | 18,439 synthesized, 23,884 routed | sign-off, `make targets` |
| SLVT share per level | 25% at most | partition 0.6%, top 5.2% | partition 0.5%, top 5.6% | `make targets` |
| Power at TT | none | partition 44.2 mW, top 272.0 mW | partition 45.4 mW, top 279.4 mW | sign-off |
| Partition clk pins | 335 ps within 10 ps (plan, specification 3.2) | 332.4 to 344.6 ps, 12.1 ps apart | 322.9 to 336.9 ps, 14.1 ps apart | `make targets` |
| Top register arrival | 500 to 590 ps | 499.7 to 555.2 ps | 502.9 to 558.2 ps | `make targets` |
| Clock insertion, top pin to every register | 595 ps at most | 592.5 ps | 575.2 ps | `make flat-timing` |
| Skew across the hierarchy | 100 ps at most | 92.7 ps at SS, 68.2 ps at FF | 72.3 ps at SS, 66.6 ps at FF | `make flat-timing` |
| Throughput | 2 bytes per cycle | 2 | 2 | sign-off `bench`, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 | 21 | sign-off `bench`, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at every level; survivors: ECO'd top 98, 104, frozen top 97, 103, 109, partition 32 (specification, section 7) | pass at every level; the same survivors | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at every level | pass at every level | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | shift simulation passes on every routed netlist; chains 3 and 7 of the ECO'd top one flop longer each | the same | `make scan-shift` |
| Release run time | none | 151 minutes, 10:13 to 12:45 (run 028, section 1) | 153 minutes, 10:13 to 12:47 | `tests/release/signoff.sh` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates. Run 028 measured the ECO'd top with release
1.3's `-eco` variants of the own-check targets named above, which ran the
same scripts on the ECO'd top's database. The partitions' and the frozen
tops' verdicts and figures equal run 027's. Each configuration passes one
check more than in run 027 because the clone had the lock beside it, and
`signoff lock` in the working copy passes.

## Status

Release 1.3 signs off both partitions, leaves the frozen and the ECO'd top
with only the two items that the specification lets stand, and meets flat
timing across the ECO'd top and all six instances at both corners on each
grade's budgets, at both grades, in one uninterrupted release run (run 028).

Closed, at both grades unless a grade is named:

* The partition is signed off (`signoff/rse_partition.toml` and
  `signoff/rse_partition_1100.toml`: SIGNOFF PASS, 28 checks each), with its
  clock, SLVT and drop limits met (1.05 GHz: setup +7.6 ps, hold +13.4 ps;
  1.10 GHz: setup +22.4 ps, hold +12.0 ps).
* The frozen top of release 1.2 rebuilds and signs off exactly as in run 027
  (1.05 GHz: +17.4 ps and +9.6 ps; 1.10 GHz: +6.5 ps and +10.0 ps), with
  the same figures in every own check.
* MIN_VOTES (register 0x05) is specified (specification, section 9;
  interface, sections 3, 6.2, 8 and 9), made as the patch
  `eco/min_votes.patch` on a copy of the sources, with the model, a testbench
  of its own and its case files, and reviewed (design review, findings 39 to
  50). The locked testbench and its case files pass unchanged on it, and
  `rtl/` is unchanged.
* The ECO'd top is signed off as far as release 1.2's top
  (`signoff/kohuhu_rse_eco.toml` and `signoff/kohuhu_rse_eco_1100.toml`:
  SIGNOFF OPEN with only ir and the die-area goal; `frozen`, `equiv`, `rtl`,
  `bench`, `mutants` and `coverage` pass), with 67 cells added, 5 removed and
  none moved or resized, and the ECO's goals met.
* The ECO'd top meets setup and hold at sign-off (1.05 GHz: +13.8 ps and
  +8.7 ps; 1.10 GHz: +6.5 ps and +9.8 ps) and flat timing on each grade's
  budgets (1.05 GHz: +18.0 ps at SS, +8.7 ps at FF; 1.10 GHz: +6.5 ps and
  +9.8 ps). The clock insertion (592.5 ps and 575.2 ps against 595 ps), the
  skew across the hierarchy (92.7 ps and 72.3 ps at SS against 100 ps), the
  SLVT share, the drop stand-in, the latency and the throughput meet their
  limits, with the clock figures of release 1.2.
* The hand-off views of both grades carry the ECO'd top
  ([doc/handoff.rst](doc/handoff.rst)).
* The four findings of release 1.2's review (F1 to F4) are answered in the
  design review, findings 51 to 54: `out_valid`'s real path is in the
  interface and the integration notes (section 3.2), the latest clock
  arrivals and the fingerprint gate's enable path are recorded there
  (sections 3.1 and 3.6), and run 028 is one uninterrupted run of one
  commit.

Open:

* Sign-off's `ir` check on both tops reads 2.7837% and 2.5754% at 1.05 GHz
  and 2.858% and 2.6441% at 1.10 GHz, because it draws each partition's
  current at one line through its centre; the stand-in (`make ir-spread`)
  meets the 1.6% at both grades, so this is a `tool:` item at both grades.
  Sign-off 1.6d reads the same figure as before.
* The spine is 20 um wide against the 12 um that the requirements allow,
  and the die misses its area goal (91,491 against 87,500 um2) at both
  grades (runs 014 and 025).
* The ECO costs margin on the 1.05 GHz top: its worst setup path,
  `out_valid`, lost 3.6 ps (+13.8 ps) to a neighbouring wire that the
  router moved, and its worst hold path 0.9 ps (+8.7 ps) to the new flops'
  load on their clock leaf (run 028, section 4). The 1.10 GHz top lost
  0.2 ps of hold.
* Plan targets of the clock that sign-off does not judge (specification,
  section 3.2): the partition `clk` pins lie 12.1 ps apart at 1.05 GHz and
  14.1 ps at 1.10 GHz against 10 ps, the 1.10 GHz pins start at 322.9 ps
  against 325 ps, and the earliest top register at 1.05 GHz arrives at
  499.7 ps against 500 ps (run 028, as run 027). The limits of insertion and
  skew are met at both grades.
* The MIN_VOTES bench cannot see a write that lands later than the RTL's
  edge but before `reg_ack`, or a filter applied as a result reaches the
  head, because the interface leaves those results free (design review,
  finding 39), and it checks a result held at the head for 64 cycles or more
  as free (finding 50). The MIN_VOTES logic drew one mutant in sign-off's
  draw.
* The logical patch finds its changes by random patterns; sign-off's
  `equiv` proves the result at both grades, but the patch script's own
  check is not a proof.
* The partition's ECO stage (`make eco-partition`) is outside its default
  chain, since the partition meets every check without it.
* The second stages of the register port's two handshake synchronizers are
  not on the scan chains (specification, section 3.4).
* The top's `rtl` check rests six fingerprint compare points on random
  cycles, not a proof.
* Mutants: the survivors of run 028's draws are listed in the specification,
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
on any docutils warning (`tests/docs/build.py`), a regeneration of the
case files from `model/rse_cases.py`, which must write every file of
`tests/cases` byte for byte (`tests/casegen/run.sh`), and ends with a line
`ci: N passed, N failed`. The partition's sign-off runs its
port testbench (`tb/rse_partition_tb.sv`), its rules bench
(`tb/rse_partition_rules_tb.sv`) and its reset bench
(`tb/rse_partition_reset_tb.sv`) beside the top's bench in its coverage and
mutant checks, and the top's sign-off runs a bench of the chunk-ID wrap
(`tb/kohuhu_rse_wrap_tb.sv`) and the MIN_VOTES bench
(`tb/kohuhu_rse_min_votes_tb.sv`) beside its own.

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
committed files, signs each off with `--record`, runs every own check above,
builds the grade's hand-off views, and ends with a summary of each step and
the run's time (`tests/release/signoff.sh`). `make handoff` collects the
views of both grades in `build/handoff/1050` and `build/handoff/1100`, each
with a checksum manifest ([doc/handoff.rst](doc/handoff.rst)), and `make
handoff-grade` builds one. `make rebudget` writes the partition's port
budgets from a flat run's reports, and `make rebudget-check` confirms that
the committed budgets of both grades follow from their committed inputs
(`flow/rebudget.py`, *Partition Port Budgets*, sections 6 and 7).

`make eco-top` and `make eco-partition` run the timing ECO stage on a routed
database into `7_3_eco.odb`. The top's final stage follows it (run 019); the
partition's final stage reads `7_2_route.odb`.
`TOP_SPINE` and `TOP_CHANNEL` set other widths of the top's spine and
channels for trials. The feed points of `signoff/kohuhu_rse.bumps.toml` are
written by `make bumps`. `designs/*_1100.json` are written by
`flow/grade_designs.py` from the default grade's design files.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
