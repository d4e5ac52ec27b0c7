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

![Top, 1.05 GHz grade, release run 039: cells blue, partitions grey](runs/img/top_route.png)

Release 1.5 is described in [doc/release.rst](doc/release.rst). Its RTL
differs from release 1.4's in one unit: the register port reads each
asynchronously falling reset at a `reg_clk` edge with one flop only, so
that no reset near an edge can split a decision between its loads
(*Kohuhu-RSE Interface*, sections 6.1, 8.1 and 9). Flat timing checks hold
at SS as well as at FF, and the top's global-route stage routes the top
with its own layer adjustments, once in each of three sessions, with no
incremental route (run 038). The top's ECO stage keeps 50 ps of setup on
the top's inputs, where flat timing's reference register arrives later than
the top's own (run 039). Release 1.4 (MIN_VOTES in the RTL and both
grades with margin in the clock) is described in
[doc/release_1_4.rst](doc/release_1_4.rst), and release 1.3 made MIN_VOTES
as a functional ECO on release 1.2's routed top; its release run built
`de82d80`, its records end at `69136cb`, and those commits keep its ECO
flow. The specification is in [doc/](doc/index.rst): the plan with its
floorplan, clocking, the 1.10 GHz grade (section 8) and MIN_VOTES (section
9), the interface, the partition port budgets of both grades with their
revision record, the review table, the integration notes and the hand-off
views. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured
figure at each grade. Every figure comes from run 039, the release run of
release 1.5: `make signoff` and `make signoff GRADE=1100` side by side,
without a stop, from one clean clone of commit `eab8290` with an empty build
folder. Each built the partition and the top, signed both off with
`--record`, ran the own checks and built the hand-off views. The lock was
placed beside the clone only at 03:43, three hours into the run, so the
partitions' sign-off at both grades and the 1.05 GHz top's read `lock` as
not applicable (27, 27 and 26 checks passed); `signoff run --only lock` then
passed on each of the three in the same clone, and the 1.10 GHz top's
sign-off ran with the lock (27 checks). The 1.05 GHz grade's four-state run
of the top's RTL failed in the run on a fault of its own harness (see
Status) and passed when run again with the mended harness on the same
build. The release runs 034 to 037 of the mended RTL stopped at or before
the top's global route, and run 038 missed flat setup at 1.10 GHz.

| Target | Specification | 1.05 GHz grade, run 039 | 1.10 GHz grade, run 039 | Source |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, `lock` run apart and passed | SIGNOFF PASS, 27 checks pass, `lock` run apart and passed | sign-off |
| Partition timing | setup and hold at least +5 ps (0.952 / 0.909 ns) | setup +13.4 ps, hold +15.9 ps | setup +14.3 ps, hold +11.2 ps | sign-off, extracted |
| Partition IR drop | 0.4% per rail | 0.312% worst rail | 0.384% worst rail | sign-off `ir` |
| Partition clock insertion | 260 ps at most (255 ps by plan) | 253.7 ps latest, 234.0 ps mean | 253.9 ps latest, 237.4 ps mean | `make targets` |
| Partition skew | 80 ps at most (60 ps by plan) | 33.5 ps | 35.3 ps   | `make targets` |
| Partition cells | about 26,000 | 20,992 synthesized, 26,796 routed | 20,992 synthesized, 26,477 routed | sign-off, `make targets` |
| Partition outline | 12,500 um2 at most; 153.36 x 79.92 um at both grades | 12,257 um2 | 12,257 um2 | sign-off goal |
| Top sign-off | SIGNOFF PASS, or OPEN with only `ir` (`tool:`) and the die-area goal | SIGNOFF OPEN, 26 checks pass, `lock` run apart and passed; open: ir, goals | SIGNOFF OPEN, 27 checks pass; open: ir, goals | sign-off |
| Top timing | setup and hold at least +5 ps | setup +28.8 ps, hold +10.1 ps | setup +25.5 ps, hold +10.0 ps | sign-off, extracted |
| Flat timing on the grade's budgets | setup at SS, hold at SS and FF, at least +5 ps | setup +15.3 ps at SS, hold +23.2 ps at SS and +10.1 ps at FF, every boundary group met | setup +14.3 ps at SS, hold +9.2 ps at SS and +10.0 ps at FF, every boundary group met | `make flat-timing` |
| Clock insertion, top pin to every register | 595 ps at most (580 ps target) | 571.6 ps | 570.4 ps | `make flat-timing` |
| Skew across the hierarchy | 100 ps at most (85 ps target) | 84.2 ps at SS, 63.1 ps at FF | 77.1 ps at SS, 64.8 ps at FF | `make flat-timing` |
| Partition clk pins | 325 to 345 ps within 8 ps (plan, specification 3.2) | 319.1 to 331.6 ps, 12.5 ps apart (missed) | 312.8 to 331.6 ps, 18.8 ps apart (missed) | `make flat-timing` |
| Top register arrival | 490 to 575 ps (plan) | **487.4** to 545.6 ps (missed) | 493.3 to 547.1 ps | `make flat-timing` |
| Top electrical | no slew or capacitance misses | none | none      | sign-off |
| Top die area | 87,500 um2 at most | 91,491 um2 (missed, from the 20 um spine) | 91,491 um2 (missed, same floorplan) | sign-off goal |
| Top IR drop | 1.6% per rail, 2% with the partition | sign-off's check 2.7827% on VDD and 2.5747% on VSS (`tool:` item); stand-in 1.1416% on VDD, 1.1509% on VSS | sign-off's check 2.8569% on VDD and 2.6433% on VSS (`tool:` item); stand-in 1.1957% on VDD, 1.1981% on VSS | sign-off, `make ir-spread` |
| Top cells | 23,351 (plan of specification 1.2) | 18,683 synthesized, 24,676 routed | 18,683 synthesized, 24,142 routed | sign-off, `make targets` |
| SLVT share per level | 25% at most | partition 0.4%, top 5.3% | partition 0.4%, top 5.6% | `make targets` |
| Power at TT | none | partition 44.2 mW, top 271.6 mW | partition 45.4 mW, top 279.0 mW | sign-off |
| Throughput | 2 bytes per cycle | 2 | 2 | sign-off `bench`, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 | 21 | sign-off `bench`, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at every level; top survivors 98, 104 (specification, section 7) | pass at every level; the same survivors | sign-off `mutants` |
| Coverage | 90% lines and branches | pass at every level | pass at every level | sign-off `coverage` |
| Scan chains | 4 per partition, 9 at the top | shift simulation passes through every chain of both routed netlists | the same | `make scan-shift` |
| Release run time | none | 250 minutes, 00:22 to 04:33; own checks FAIL on the harness fault | 270 minutes, 00:22 to 04:53; own checks pass | `tests/release/signoff.sh` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates. Bold figures miss the specification's limit
or the release's target.

## Status

Release 1.5, run 039 of commit `eab8290`: both partitions are at SIGNOFF
PASS and both tops at **SIGNOFF OPEN**, open only on sign-off's `ir` check
(a `tool:` item) and the die-area goal, at both grades. Flat timing meets
every bar at both grades: setup at SS, hold at SS and FF, the skews and
every boundary group. At 1.05 GHz the earliest top register arrives at
487.4 ps, before the plan's 490 ps, listed below. The table's figures are
this run's.

Closed in release 1.5:

* The register port's two reset splits (design review, findings 69 and
  70): each asynchronously falling reset is read at a `reg_clk` edge by one
  flop only. `tests/regport/run.sh` shows both splits on the port before
  the mend (`tests/cases/rse_register_port_split.sv`) and passes on the
  mended port, in CI. Sign-off's `lock`, `design`, `bench`, `coverage`,
  `mutants` and `crossings` pass at every level. Interface 8.1 and 9 and
  the `rst_n` crossing reasons of both tops describe the mended port, and
  8.1 states the one outcome left inside a reset's setup window (finding
  71).
* Flat timing checks hold at SS, with every boundary group of every
  instance and the bars of hold at FF (`make flat-timing`, finding 72):
  +23.2 ps at 1.05 GHz and +9.2 ps at 1.10 GHz in run 039.
* Flat setup at SS at 1.10 GHz (finding 75): in run 038 the top's ECO
  stage had spent the inputs' setup on hold buffers down to its 30 ps
  margin, and flat timing, whose reference register arrived 32.6 ps later
  than the top's own, read +1.9 ps on `in_id[23]`. The stage now keeps
  50 ps (`eab8290`), and run 039 reads +14.3 ps, on a path inside a
  partition; the worst input path at 1.10 GHz reads +19.4 ps at SS and
  +16.2 ps of hold at FF in flat timing of trial 039a.
* The top's global route: with the partition's layer adjustments its routes
  needed 14 to 30 extra congestion iterations and then detoured the spine's
  nets by hundreds of ps (runs 034 to 037). The top now routes with its own
  adjustments, once in each of three sessions (two repair rounds and a
  fresh route of the repaired design), with no incremental route; each
  route needs two or three extra iterations, and detailed routing leaves
  no marker at either grade (trial 038a and run 038; finding 74).
* Seven points of the interface, the specification and the integration
  notes are settled (finding 73).
* At 1.10 GHz the skew across the hierarchy is 77.1 ps at SS and 64.8 ps
  at FF, within the 85 ps target that release 1.4 missed at FF (91.2 ps in
  run 033). The spine's root net, the cause then, was not traced again
  (design review, findings 64 and 68).

Open:

* The release run's own checks failed at 1.05 GHz, once, on the four-state
  run of the top's RTL: `make -k -j 2 own-checks` ran it beside the
  netlist's four-state run, both in `build/fourstate`, and it read the
  netlist run's compile log with its expected specify-path message. The
  harness now gives netlist runs folders of their own (`7ed131e`), and the
  three four-state runs passed again on run 039's 1.05 GHz build; the
  release run itself was not repeated.
* The 1.05 GHz top's tree stage did not repeat run 038's from an identical
  placement database: its detailed placement mirrored 10,062 cells against
  10,063, and the top's routes and clock differ from there on. At 1.05 GHz
  the skew across the hierarchy is 84.2 ps at SS (69.6 ps in run 038),
  within its 85 ps target, and the earliest top register, 487.4 ps, misses
  the plan's 490 ps.
* Partition `clk` pins miss the plan's window at both grades: 319.1 to
  331.6 ps (12.5 ps apart) at 1.05 GHz and 312.8 to 331.6 ps (18.8 ps
  apart) at 1.10 GHz (integration notes, section 3.1).
* Sign-off's `ir` check on both tops is a `tool:` item (it draws each
  partition's current at one line through its centre); sign-off 1.6d reads
  2.78% and 2.57% at 1.05 GHz, 2.86% and 2.64% at 1.10 GHz (run 039); the stand-in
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
* Mutants: the survivors of run 031's draws, which runs 033, 038 and 039
  repeat, are listed in the specification, section 7. Sign-off does not count the partition's extra benches at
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
by side. Results have repeated exactly at one count, except the 1.05 GHz
top's tree stage in run 039 (Status).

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

The top's global-route stage (`make global-route-top`) runs in three
sessions: two repair rounds into `7_1_repair_1.odb` and `7_1_repair_2.odb`,
each on a route of its own whose parasitics it reads back as SPEF, and a
fresh route of the repaired design into `7_1_global_route.odb`. No session
routes incrementally (run 038).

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
