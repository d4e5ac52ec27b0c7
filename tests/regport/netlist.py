#!/usr/bin/env python3
# ==============================================================================
# netlist.py: cell IDs and delay patterns for tests/regport/run.sh
# ==============================================================================
"""Prepare the port's generic netlist for the delay simulation.

annotate NETLIST OUT MAP
    Copy the Yosys netlist (write_verilog -noexpr) to OUT with a parameter
    ID on every flop and latch, and list the IDs in MAP, one line each:
    ID TYPE GROUP INSTANCE. GROUP is the register that the cell belongs to,
    its instance name without the _reg suffix and the bit index. Fails on a
    cell type that tests/regport/cells.v does not model.

patterns MAP DIR RANDOM SEED
    Write the delay patterns into DIR, one file each (one hex delay in ps per
    ID, for $readmemh), and DIR/list.txt with one line NAME PHASE FILE each.
    PHASE is the number of reg_clk cycles by which the scenarios start later
    in the common period of the two clocks. The patterns are all at 10 ps,
    all at 60 ps, each register group at 60 ps with the rest at 10 ps and the
    inverse, and RANDOM seeded patterns of independent cells and phases.
"""

import random
import re
import sys

SHORT = 10
LONG = 60
PHASES = 119  # reg_clk cycles in the common period of 0.952 ns and 5 ns

STATE = {"$_DFF_P_", "$_DFF_PN0_", "$_DFF_PN1_", "$_DLATCH_N_", "$_DLATCH_P_"}
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_",
         "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_",
         "$_OAI3_", "$_AOI4_", "$_OAI4_"}

CELL = re.compile(r"^(\s*)\\(\$\S+)\s+(\\\S+ |\S+)(\s*(?:/\*.*?\*/)?\s*\()\s*$")


def fail(message):
    print(f"netlist.py: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(instance):
    name = instance.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def annotate(netlist, out, map_file):
    cells = []
    lines = []
    in_module = 0
    for line in open(netlist):
        if line.lstrip().startswith("module "):
            in_module += 1
        match = CELL.match(line)
        if match:
            indent, kind, instance, rest = match.groups()
            if kind in STATE:
                cell_id = len(cells)
                cells.append((cell_id, kind, group_of(instance), instance.strip()))
                line = f"{indent}\\{kind} #(.ID({cell_id})) {instance}{rest}\n"
            elif kind not in GATES:
                fail(f"cell type {kind} ({instance.strip()}) has no model in cells.v")
        elif re.match(r"^\s*\\\$", line):
            fail(f"cannot read cell line: {line.strip()}")
        lines.append(line)
    if in_module != 1:
        fail(f"{netlist} holds {in_module} modules, expected the flat port alone")
    if not cells:
        fail(f"no flops or latches in {netlist}")
    with open(out, "w") as handle:
        handle.writelines(lines)
    with open(map_file, "w") as handle:
        for cell_id, kind, group, instance in cells:
            handle.write(f"{cell_id} {kind} {group} {instance}\n")
    groups = sorted({cell[2] for cell in cells})
    print(f"{len(cells)} flops and latches in {len(groups)} register groups")


def patterns(map_file, folder, count, seed):
    cells = [line.split() for line in open(map_file) if line.strip()]
    groups = []
    for cell in cells:
        if cell[2] not in groups:
            groups.append(cell[2])
    entries = []

    def write(name, phase, delays):
        path = f"{folder}/{name}.hex"
        with open(path, "w") as handle:
            for delay in delays:
                handle.write(f"{delay:02x}\n")
        entries.append((name, phase, path))

    write("all10", 0, [SHORT] * len(cells))
    write("all60", 0, [LONG] * len(cells))
    for group in groups:
        write(f"only60.{group}", 0, [LONG if c[2] == group else SHORT for c in cells])
        write(f"only10.{group}", 0, [SHORT if c[2] == group else LONG for c in cells])
    generator = random.Random(seed)
    for index in range(count):
        delays = [generator.choice((SHORT, LONG)) for _ in cells]
        phase = generator.randrange(PHASES)
        write(f"random{index:02d}", phase, delays)
    with open(f"{folder}/list.txt", "w") as handle:
        for name, phase, path in entries:
            handle.write(f"{name} {phase} {path}\n")
    print(f"{len(entries)} patterns: 2 uniform, {2 * len(groups)} by group, {count} random (seed {seed})")


def main(argv):
    if len(argv) == 4 and argv[0] == "annotate":
        annotate(*argv[1:])
    elif len(argv) == 5 and argv[0] == "patterns":
        patterns(argv[1], argv[2], int(argv[3]), int(argv[4]))
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
