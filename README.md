# Kohuhu-RSE

Kohuhu-RSE is the similar-chunk sketch engine of a dedup and delta-compression
controller. For every chunk of a byte stream it finds a stored chunk similar
enough to serve as its delta base. It takes two bytes per cycle at 1.05 GHz,
rolls a 32-bit Rabin fingerprint over a 48-byte window, applies four
programmable transforms per super-feature in six identical hardened partitions,
looks each super-feature up in a 4-way table of four 256 x 64 SRAMs, and votes
over the returned bases. The design is implemented on ASAP7 with the project's
own Yosys and OpenROAD scripts.

![Partition after placement](runs/img/partition_place.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and
clocking, the interface, the partition port budgets, the review table and the
integration notes. Runs are recorded in [runs/](runs/README.rst).

## Targets and measured results

The table below gives each target of the specification and the measured figure,
with the run that produced it. The placement figures come from the RTL and scripts of commit `9d89262` (the top placed again on it, with the same result), and the bench, mutant and coverage figures from commit `3004b3d`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 0.952 ns at SS | partition placed: WNS +15.4 ps, ideal clock | run 001 |
| Top placed timing | 0.952 ns at SS, about -48 ps at placement | WNS -14.7 ps, TNS -23.9 ps, hold -11.4 ps at FF, ideal clock | run 002e |
| Throughput | 2 bytes per cycle | 2.0 | bench, `+test=workload` |
| Latency, last byte in to result out | 22 cycles at most | 19 | bench, `+test=workload` |
| Partition cells | about 26,000 | 19,643 synthesized, 20,566 placed | run 001 |
| Top cells | about 15,000 (ceiling 30,000) | 25,571 synthesized, 28,004 placed | run 002 |
| Transforms per partition | 3 planned, 2 to 4 | 4 (10,801 / 15,250 / 19,647 cells at 2 / 3 / 4) | trial synthesis, doc/specification.rst |
| SLVT share per level | 25% at most | partition 0%, top 0.8% | runs 001, 002e |
| Partition utilization | 53% at the start of placement | 52.8% | run 001 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 30/30 and 19/20; partition 28/30 and 18/20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% lines, 99% branches | `signoff --only coverage` |

Clock insertion and skew, port skew, IR drop, routing, DRC and LVS are not
measured yet. Figures at placement rest on the typical-only view of the
table SRAM with a 10% derate, so they are estimates.

## Status

Closed: the specification and its review table, the reference model, the RTL
at full size, the self-checking testbench (twelve runs, 13 s of simulation),
mutants and coverage at both levels, the four-state check after reset, the
constraints of both levels in both modes (the early sign-off checks pass), and
the partition placed on its floorplan with timing met at the slow corner with
ideal clocks, and the top placed with its six copies.

Open:

* Top placed setup is -14.7 ps (run 002e), within the aim for placement but
  not met. The worst paths start at the core reset synchronizer, which is
  ANDed into in_ready at the southwest corner and resets logic at the east
  end in the same cycle; a registered local copy of the reset is the fix.
* Slew violations of up to 2.75 ns remain on the reset synchronizer nets of
  the placed top.
* The top has 28,004 placed cells against the plan's 15,000 (the
  specification's ceiling is 30,000), 18,400 of them in the voter.
* The spine cut through the voter in the centre column is not counted under
  the 60% track limit in the specification's cut table (about 70% if the 24
  captured IDs are split evenly across it); it is judged at global routing.
* Scan chains are not stitched yet (flops are swapped to scan flops), so the
  scan shift simulation does not exist yet.
* Hold at FF is negative at both levels before the clock tree (SRAM data
  pins need about 50 ps of hold).
* The partition budgets are the first set; the rebudget follows the first
  flat run, which needs routed views.

The design is not signed off: no level has been through clock tree synthesis,
routing or a full `signoff run`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS at every level counts. It also needs Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition through global placement with its floorplan, scan and constraint
checks, the early sign-off checks of both levels and the four-state run, and
ends with a line `ci: N passed, N failed`.

The flow runs by stage, each from the checkpoint of the one before:

    make place-partition      # synthesis, scan, floorplan, power grid, placement
    make abstract-partition   # LEF and Liberty at SS, TT and FF
    make place-top            # the top with six placed copies
    make images               # layout pictures for runs/
    make fourstate            # four-state simulation after reset

The testbench cases are generated by `python3 model/rse_cases.py` into
`tests/cases/`.
