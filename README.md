# Kohuhu-RSE

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller. For every chunk of a byte stream it finds a stored chunk similar
enough to serve as its delta base. It takes two bytes per cycle at 1.05 GHz,
rolls a 32-bit Rabin fingerprint over a 48-byte window, applies four
programmable transforms per super-feature in six identical hardened partitions,
looks each super-feature up in a 4-way table of four 256 x 64 SRAMs, and votes
over the returned bases. The design is implemented on ASAP7 with the project's
own Yosys and OpenROAD scripts.

![Routed top, run 016: cells blue, partitions grey](runs/img/top_route.png)

![Routed partition, run 016](runs/img/partition_route.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking, the interface, the partition port budgets, the review table and the
integration notes. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured
figure, with the run that produced it. The partition's figures come from
commit `384eb66` (run 016, signed off with `--record`). The top's come from
commit `0d1e645` (run 016, `make final-top`, the same RTL and partition),
judged again with the pending list of commit `c701f44` (run 016f, the
same database). The RTL is that of commit `531dd80`, frozen since run 011.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 016 |
| Partition timing, 0.952 ns | setup at SS, hold at FF | setup +4.2 ps, hold +14.4 ps (sign-off, extracted) | run 016 |
| Partition IR drop | 0.5% per rail (0.4% after the revision) | 0.351% on VDD, 0.298% on VSS | run 016 |
| Partition clock insertion | 260 ps at most | 251.0 ps latest, 236.5 ps mean | run 016, `make targets` |
| Partition skew | 80 ps at most (60 ps by plan) | 32.0 ps | run 016, `make targets` |
| Partition cells | about 26,000 | 19,643 synthesized, 24,983 routed | run 016 |
| Partition outline | 12,500 um2 at most | 12,257 um2 | run 016 |
| SLVT share per level | 25% at most | partition 0%, top 4.9% | run 016 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass; setup, electrical, IR and the die-area goal open | run 016f |
| Top channels | 12 um at most | channels 12 um (east margin 11.95 um), spine 20 um (missed); global route clean after the tree | runs 014, 016 |
| Top die area | 87,500 um2 at most | 91,491 um2 (missed, from the 20 um spine) | run 016 |
| Top routing | no violations | 0 router markers, DRC and LVS pass | run 016 |
| Top timing | 0.952 ns at SS | setup -64.7 ps at SS (37 endpoints), hold met at FF (sign-off, extracted) | run 016 |
| Top electrical | no slew or capacitance misses | 141 slew pins at SS (worst 0.45 ns against 0.32), 17 capacitance pins (missed) | run 016 |
| Top IR drop | 1.5% per rail (1.6% after the revision), 2% with the partition | stand-in `make ir-spread` 1.558% on VDD, 1.533% on VSS; 1.909% and 1.831% with the partition; sign-off's check 2.75% and 2.54% (a `tool:` item) | run 016 |
| Top cells | about 15,000 (sign-off ceiling 30,000 on synthesized cells) | 18,324 synthesized, 22,443 routed | run 016 |
| Top power | none | 268 mW at TT | run 016 |
| Partition clk pins | trunk arrival (300 ps within 10 ps by plan) | 314.3 to 385.2 ps extracted | run 016, `make targets` |
| Top register arrival | 500 to 590 ps | 519.2 to 577.5 ps | run 016, `make targets` |
| Clock insertion, top pin to every register | 595 ps at most | 622.6 ps (missed) | run 016, flat timing |
| Skew across the hierarchy | 100 ps | 103.4 ps at SS (missed), 70.7 ps at FF | run 016, flat timing |
| Throughput | 2 bytes per cycle | 2.0 | bench, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 21 | bench, `+test=workload` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels; one survivor at the top, equivalent at the ports (specification, section 7) | sign-off `mutants`, run 016 |
| Coverage | 90% lines and branches | pass at both levels | sign-off `coverage`, run 016 |
| Scan chains | 4 per partition, 9 at the top | shift simulation passes on both routed netlists; ten synchronizer flops off the chains (specification, section 3.4) | run 016 |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view with a
10% derate, and are estimates.

## Status

The design is not signed off. The partition is. The top routes cleanly in a
20 um spine, and sign-off leaves four items open at the top, all listed in
`signoff/pending`.

Closed:

* The partition is signed off: `signoff run signoff/rse_partition.toml`
  gives SIGNOFF PASS, 28 checks, on its routed database and GDS (run 016),
  with its clock targets met (251.0 ps latest insertion, 32.0 ps skew).
* The partition's views (LEF, Liberty at SS, TT and FF, each written in a
  session of its own, netlist, SPEF, GDS, SDC) are built by
  `make views-partition` from the committed files.
* The top routes with no router marker, and sign-off's routing, DRC, LVS,
  clock, hold and output checks pass (run 016). Global route after the tree
  ends without overflow at 20 um (run 014).
* The voter change that run 010 called for was made, reviewed (findings 18
  to 21), tested and tried at five spine widths, and reverted because it
  routed worse (run 014).
* The contest case holds 74 directed voter ties, and each of the contest
  generator's three guards is seen to fire on a committed bad plan in CI
  (`tests/bench/contest_guards.sh`).
* The first flat run on a cleanly routed top is recorded with each
  instance's worst boundary slack by port group (run 016, section 3).
* The IR split is revised once from the measured drops of both levels
  (specification, section 5.2).
* Scan shift and the four-state runs pass on both routed netlists; coverage
  and mutants pass at both levels.

Open:

* The spine is 20 um wide against the 12 um that the requirements allow,
  and the die misses its area goal (91,491 against 87,500 um2). At 12 um
  global route after the tree ends with an overflow of 38,054 to 51,207
  (runs 008 to 014), from the local wiring of the cells packed where the
  spine meets channel C (run 014, section 3).
* Top setup misses by 64.7 ps at SS on 37 endpoints, from the voter's
  `valid_15` control register across the spine, and 141 pins miss the slew
  limit and 17 the capacitance limit (run 016).
* The ECO stage (`make eco-top`, `make eco-partition`) no longer crashes
  and took the top's setup to -35.0 ps and its slew misses to 19 pins, but
  left 31 rerouted nets open, which the router does not report, so it is
  outside the default chain at both levels (run 016, section 4).
* The top's clock misses its insertion (622.6 ps against 595 ps) and, at
  SS, the skew across the hierarchy (103.4 ps against 100 ps): the
  partition pins, balanced on placement estimates, come out 70.9 ps apart
  after extraction (run 016).
* The top's static drop: sign-off's `ir` check draws each partition's
  current at one line through its centre and reads 2.75% and 2.54%, so it is
  a `tool:` item. The stand-in `make ir-spread`, which runs the same check
  with the partitions' current spread along their straps, reads 1.558% on
  VDD and 1.533% on VSS against the locked 1.5%. With the partition's own
  drop both rails are within the 2% of the requirements, and the revised
  split gives the top 1.6%, but the locked limit is 1.5%. The stand-in is an
  own check, not sign-off.
* The partition port budgets are the first set. The flat run of run 016
  shows the `cfg_` inputs of columns 0 and 1 missing setup by up to
  139.3 ps and the `fp_` inputs of column 2 by 56.5 ps inside the
  partitions, which the rebudget must take up.
* The second stages of the register port's two handshake synchronizers are
  not on the scan chains (specification, section 3.4).
* The top's `rtl` check rests six fingerprint compare points on random
  cycles, not a proof.
* One mutant of the top survives, in the table-clear sequencer's settle
  count; no test at the ports can see it (specification, section 7).
* The match alignment check runs on the RTL only: the gate-level runs read
  a flattened netlist without the voter module, and the sign-off bench may
  not reach inside the design.
* The start positions of the top's cells (`flow/place_global.tcl`) are in
  the flow but not shown to help (run 009d).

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
the spread-current drop check (`tests/ir/selftest.sh`), the testbench's own
checks (`tests/bench/selftest.sh`, which builds the testbench with an earlier
register port, with forced faults and with the match alignment check bound
into the voter, runs the twelve sign-off bench runs with that check, and
expects each fault to be reported) and the contest generator's guards on
their bad plans (`tests/bench/contest_guards.sh`), and ends with a line
`ci: N passed, N failed`.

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

`make eco-top` and `make eco-partition` run the ECO stage on a routed
database into `7_3_eco.odb`, outside the default chain (run 016, section 4).
`TOP_SPINE` and `TOP_CHANNEL` set other widths of the top's spine and
channels for trials, and `FLOW_THREADS` another thread count than the
default eight, for trials side by side. The routed tops of runs 008 to 013
stopped after three router passes at 12 um (`DROUTE_END_ITER=3`). The feed
points of `signoff/kohuhu_rse.bumps.toml` are written by `make bumps`, and
are the same for the 12 um and 20 um spines.

Sign-off runs from the project root, for example
`signoff run signoff/rse_partition.toml`. The testbench cases are generated by
`python3 model/rse_cases.py` into `tests/cases/`.
