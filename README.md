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

![Top, 1.05 GHz grade, release run 033: cells blue, partitions grey](runs/img/top_route.png)

Since release 1.4 the RTL has changed in one unit: the register port reads
each asynchronously falling reset at a `reg_clk` edge with one flop only, so
that no reset near an edge can split a decision between its loads
(*Kohuhu-RSE Interface*, sections 6.1, 8.1 and 9; commit `7da3aa5`). Flat
timing now checks hold at SS too, and seven points of the interface, the
specification and the integration notes are settled. This RTL is not yet
laid out to sign-off: the release runs of it stopped at the top's global
route (runs 034 and 035), a trial with the flow's new global-route stage
routed both tops but was not signed off (run 036), and the layout figures
below are still release 1.4's, of the earlier register port.

Release 1.4 is described in [doc/release.rst](doc/release.rst). It takes the
MIN_VOTES register, a minimum vote count below which a result leaves with no
hit, into the RTL, and implements both grades again with margin in the clock
(specification, sections 3.2 and 9). Release 1.3 made MIN_VOTES as a
functional ECO on release 1.2's routed top; its release run built
`de82d80`, its records end at `69136cb`, and those commits keep its ECO
flow. The specification is in [doc/](doc/index.rst): the plan with its
floorplan, clocking, the 1.10 GHz grade (section 8) and MIN_VOTES (section
9), the interface, the partition port budgets of both grades with their
revision record, the review table, the integration notes and the hand-off
views. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured
figure at each grade. Every figure comes from run 033, the release run of
release 1.4: `make signoff` and `make signoff GRADE=1100` side by side,
without a stop, from one clean clone of commit `d02ea98` with an empty build
folder and the lock beside it. Each built the partition and the top, signed
both off with `--record`, ran the own checks and built the hand-off views.
Of the earlier release runs of release 1.4, run 030 was stopped and run 031
(commit `9bb5c5a`) left the 1.05 GHz top at SIGNOFF FAIL on three
electrical pins, which `d02ea98` fixes in the top's ECO stage (run 032).
At 1.10 GHz `make own-checks` stopped once flat timing failed on the FF
skew, and `make targets`, the four-state runs and `make ir-spread` of that
grade were run after the release run on its databases (run 033, section 4).

| Target | Specification | 1.05 GHz grade, run 033 | 1.10 GHz grade, run 033 | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 28 checks pass | sign-off |
| Partition timing | setup and hold at least +5 ps (0.952 / 0.909 ns) | setup +13.4 ps, hold +15.9 ps | setup +14.3 ps, hold +11.2 ps | sign-off, extracted |
| Partition IR drop | 0.4% per rail | 0.312% worst rail | 0.384% worst rail | sign-off `ir` |
| Partition clock insertion | 260 ps at most (255 ps by plan) | 253.7 ps latest, 234.0 ps mean | 253.9 ps latest, 237.4 ps mean | `make targets` |
| Partition skew | 80 ps at most (60 ps by plan) | 33.5 ps | 35.3 ps | `make targets` |
| Partition cells | about 26,000 | 20,992 synthesized, 26,796 routed | 20,992 synthesized, 26,477 routed | sign-off, `make targets` |
| Partition outline | 12,500 um2 at most; 153.36 x 79.92 um at both grades | 12,257 um2 | 12,257 um2 | sign-off goal |
| Top sign-off | SIGNOFF PASS, or OPEN with only `ir` (`tool:`) and the die-area goal | SIGNOFF OPEN, 27 checks pass; open: ir, goals | SIGNOFF OPEN, 27 checks pass; open: ir, goals | sign-off |
| Top timing | setup and hold at least +5 ps | setup +23.1 ps, hold +10.0 ps | setup +25.7 ps, hold +10.0 ps | sign-off, extracted |
| Flat timing on the grade's budgets | setup at SS, hold at SS and FF, at least +5 ps | setup +14.0 ps at SS, hold +8.9 ps at FF; hold at SS not run (run 036 trial of the mended RTL: +22.3 ps) | setup +14.3 ps at SS, hold +6.3 ps at FF; hold at SS not run (run 036 trial: +5.8 ps) | `make flat-timing` |
| Clock insertion, top pin to every register | 595 ps at most (580 ps target) | 571.6 ps | 572.3 ps | `make flat-timing` |
| Skew across the hierarchy | 100 ps at most (85 ps target) | 69.9 ps at SS, 74.5 ps at FF | 71.5 ps at SS, **91.2 ps at FF** | `make flat-timing` |
| Partition clk pins | 325 to 345 ps within 8 ps (plan, specification 3.2) | 318.1 to 331.8 ps, 13.7 ps apart (missed) | 310.9 to 318.5 ps, 7.6 ps apart (window missed) | `make flat-timing` |
| Top register arrival | 490 to 575 ps (plan) | 501.7 to 556.0 ps | 500.8 to 572.3 ps | `make flat-timing` |
| Top electrical | no slew or capacitance misses | none | none | sign-off |
| Top die area | 87,500 um2 at most | 91,491 um2 (missed, from the 20 um spine) | 91,491 um2 (missed, same floorplan) | sign-off goal |
| Top IR drop | 1.6% per rail, 2% with the partition | sign-off's check 2.7831% on VDD and 2.5747% on VSS (`tool:` item); stand-in 1.1140% on VDD, 1.1606% on VSS | sign-off's check 2.8573% and 2.6433% (`tool:` item); stand-in 1.1661% on VDD, 1.2139% on VSS | sign-off, `make ir-spread` |
| Top cells | 23,351 (plan of specification 1.2) | 18,439 synthesized, 23,938 routed | 18,439 synthesized, 23,829 routed | sign-off, `make targets` |
| SLVT share per level | 25% at most | partition 0.4%, top 5.5% | partition 0.4%, top 5.7% | `make targets` |
| Power at TT | none | partition 44.2 mW, top 271.9 mW | partition 45.4 mW, top 279.2 mW | sign-off |
| Throughput | 2 bytes per cycle | 2 | 2 | sign-off `bench`, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 | 21 | sign-off `bench`, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at every level; top survivors 98, 104 (specification, section 7) | pass at every level; the same survivors | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at every level, with the MIN_VOTES testbench | pass at every level | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | shift simulation passes through every chain of both routed netlists | the same | `make scan-shift` |
| Release run time | none | 116 minutes, 01:13 to 03:10 | 123 minutes, 01:13 to 03:17 | `tests/release/signoff.sh` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates. Bold figures miss the specification's limit
or the release's target.

## Status

The RTL of commit `7da3aa5` and later, with the mended register port, is
**not signed off**: neither top has been laid out to sign-off with it
(runs 034 to 036). The layouts of release 1.4, run 033 of commit `d02ea98`,
hold the register port before the mend. They are at **SIGNOFF OPEN at both
grades**, open only on sign-off's `ir` check (a `tool:` item) and the
die-area goal, and the table's figures are theirs.

Closed since release 1.4:

* The register port's two reset splits (design review, findings 69 and
  70): each asynchronously falling reset is read at a `reg_clk` edge by one
  flop only. `tests/regport/run.sh` shows both splits on the port before
  the mend (`tests/cases/rse_register_port_split.sv`) and passes on the
  mended port, in CI. On the mended RTL sign-off's `lock`, `design`,
  `bench`, `coverage` and `mutants` pass (the top's mutant survivors stay 98
  and 104), as do the testbench's own checks, and `crossings` passes on the
  top's scan netlist of run 034. Interface 8.1 and 9 and the `rst_n`
  crossing reasons of both tops describe the mended port, and 8.1 states
  the one outcome left inside a reset's setup window (finding 71).
* Flat timing checks hold at SS, with every boundary group of every
  instance and the bars of hold at FF (`make flat-timing`, finding 72).
* Seven points of the interface, the specification and the integration
  notes are settled (finding 73).

Closed in release 1.4, at both grades unless a grade is named:

* MIN_VOTES is in the RTL (`rtl/` equals the locked RTL), with the model,
  its testbench and its case files; the top's sign-off runs the testbench
  (13 runs) at both grades, and `bench`, `coverage`, `mutants`, `equiv`
  and `rtl` pass. The locked testbench and its case files are unchanged.
* The partition is signed off (SIGNOFF PASS, 28 checks each; 1.05 GHz
  +13.4 ps and +15.9 ps, 1.10 GHz +14.3 ps and +11.2 ps), and its clock
  meets the revised plan (latest 253.7 and 253.9 ps, skew 33.5 and 35.3 ps).
* Both tops pass every sign-off check but `ir`, electrical included
  (the 1.05 GHz top failed it in run 031), and their timing at sign-off is
  at least +10 ps; the sign-off goals of +5 ps setup and hold pass at every
  level.
* 1.05 GHz clock: latest register 571.6 ps (target 580 ps), skew 69.9 ps at
  SS and 74.5 ps at FF (target 85 ps), flat timing +14.0 ps and +8.9 ps with
  every boundary group met.
* 1.10 GHz clock and flat timing: latest register 572.3 ps and skew 71.5 ps
  at SS; flat timing +14.3 ps at SS and +6.3 ps at FF (run 031's hold miss
  on `in_data[15]` is fixed), with every boundary group met.
* Release 1.2's review finding F3: the fingerprint gate's enable now takes
  `fp_last` from a copy of its inverter beside the register (integration
  notes, section 3.6).
* Review findings C1 to C3, G1 and G2 of this release are answered in the
  design review, findings 55 to 59; finding 60 answers F3, and findings 61
  to 68 come from this release's own runs.

Open:

* **Layout of the mended RTL.** After the tree, the top's first global route
  needs 14 to 18 extra congestion iterations to clear six gcells of the
  spine's centre, and every repair session after those iterations broke
  (GRT-0228 and GRT-0229, or routes reading -622 to -687 ps; run 035). The
  flow now leaves the top's repair to the ECO stage after detailed routing
  (commit `663011c`). In a trial from run 034's tree databases (run 036,
  not signed off) the 1.05 GHz top routed to flat timing of +7.5 ps setup
  at SS, +22.3 ps hold at SS and +9.9 ps hold at FF, with a skew of
  96.9 ps at SS against the 85 ps target. The 1.10 GHz top missed setup by
  52.9 ps on the voter's `valid_15` broadcast, which the global-route
  repair used to buffer, and its skews were 86.1 and 87.5 ps. No release
  run of the mended RTL has been made.
* **Hold at SS across the hierarchy** is measured only on those trial tops
  (+22.3 ps and +5.8 ps, every boundary group met), not on a signed-off
  layout (finding 72).
* **1.10 GHz skew at FF** (release 1.4): 91.2 ps against the 85 ps target (limit
  100 ps). The spine's root net runs mostly on M2 to M4, though the flow
  gives the top's clock nets M6 and M7, and the east taps arrive up to
  33.7 ps after the west ones at SS. A resistance-aware global route puts
  the spine on M6 and M7 but moves the top's registers 83 ps earlier against
  the partition pins, so the top tree's targets must be set again for it
  (run 032; design review, findings 64 and 68).
* Partition `clk` pins miss the plan's window at both grades: 318.1 to
  331.8 ps at 1.05 GHz, where the column at x = 419 um arrives 10 to 14 ps early,
  and 310.9 to 318.5 ps at 1.10 GHz (integration notes, section 3.1).
* Sign-off's `ir` check on both tops is a `tool:` item (it draws each
  partition's current at one line through its centre); sign-off 1.6d reads
  2.78% and 2.57% at 1.05 GHz, 2.86% and 2.64% at 1.10 GHz; the stand-in
  (`make ir-spread`) figures are in the table.
* The spine is 20 um wide against the 12 um that the requirements allow,
  and the die misses its area goal (91,491 against 87,500 um2) at both
  grades (runs 014 and 025).
* The MIN_VOTES bench cannot see a write that lands later than the RTL's
  edge but before `reg_ack`, or a filter applied as a result reaches the
  head, because the interface leaves those results free (design review,
  finding 39), and it checks a result held at the head for 64 cycles or more
  as free (finding 50).
* The partition's ECO stage (`make eco-partition`) is outside its default
  chain, since the partition meets every check without it.
* The second stages of the register port's two handshake synchronizers are
  not on the scan chains (specification, section 3.4).
* The top's `rtl` check rests six fingerprint compare points on random
  cycles, not a proof.
* Mutants: the survivors of run 031's draws, which run 033 repeats, are listed in the specification,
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
(`tests/bench/contest_guards.sh`), the register port's gate netlist under
resets that race its decisions, with 10 or 60 ps on every flop and latch
input, and its self-test on the port before the reset mend
(`tests/regport/run.sh`), the top's rules bound at the partitions'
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
    make flat-timing          # flat timing of the top and six instances: setup at SS, hold at SS and FF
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

`make eco-top` runs the top's timing ECO stage on its routed database in two
rounds, into `7_3_eco.odb` and then `7_4_eco.odb`, each on the previous
database's extraction, and the top's final stage follows the second (runs 019
and 032). `make eco-partition` runs one round into the partition's
`7_3_eco.odb`; the partition's final stage reads `7_2_route.odb`.
`TOP_SPINE` and `TOP_CHANNEL` set other widths of the top's spine and
channels for trials. The feed points of `signoff/kohuhu_rse.bumps.toml` are
written by `make bumps`. `designs/*_1100.json` are written by
`flow/grade_designs.py` from the default grade's design files.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
