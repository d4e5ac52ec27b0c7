#!/usr/bin/env python3
# ============================================================================
# scan_tb.py: scan shift testbench and cell models for a netlist
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PERIOD       = 10
SETUP        = 2
HIGH         = 5
FLUSH        = 64
RANDOM       = 128
TAIL         = 64
CLOCK_TO_Q   = "0.02"
FLAVOURS     = ("R", "L", "SL")
HELD_HIGH    = ("rst_n", "reg_rst_n", "scan_en", "test_mode")
REQUIRED     = ("scan_en", "test_mode")
MODEL_FILES  = ("asap7sc7p5t_AO_RVT_TT_201020.v",
                "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                "asap7sc7p5t_OA_RVT_TT_201020.v",
                "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                "empty.v")

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+clock\s+(\S+)\s+in\s+(\S+)\s+out\s+(\S+)"
                        r"\s+length\s+(\d+)\s+inversions\s+(\d+)")
PORT_NAME  = re.compile(r"([A-Za-z_]\w*)(?:\[(\d+)\])?")
MODULE     = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
DECLARE    = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
CELL       = re.compile(r"^\s*(\w+)_ASAP7_75t_(\w+)\s", re.M)


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = CHAIN_LINE.fullmatch(text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line '{text}'")
            index = int(match.group(1))
            if index in chains:
                raise InputError(f"{path}:{number}: chain {index} listed twice")
            length = int(match.group(5))
            if length < 1:
                raise InputError(f"{path}:{number}: chain {index} has length 0")
            chains[index] = {
                "clock":      match.group(2),
                "in":         match.group(3),
                "out":        match.group(4),
                "length":     length,
                "inversions": int(match.group(6)),
            }
    if not chains:
        raise InputError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise InputError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return [chains[index] for index in range(len(chains))]


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_netlists(paths, top):
    texts = {}
    owner = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name in MODULE.findall(text):
            if name in owner:
                raise InputError(f"module {name} defined in {owner[name]} and {path}")
            owner[name] = path
        texts[path] = text
    if top not in owner:
        raise InputError(f"module {top} not found in {' '.join(paths)}")

    text = texts[owner[top]]
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, lsb, names in DECLARE.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if name:
                ports[name] = (direction, width, int(lsb) if msb else 0)

    cells = set()
    for text in texts.values():
        for base, flavour in CELL.findall(text):
            if flavour not in FLAVOURS:
                raise InputError(f"cell flavour _ASAP7_75t_{flavour} has no model")
            cells.add(f"{base}_ASAP7_75t_{flavour}")
    return ports, cells


def split_port(name, ports, direction):
    match = PORT_NAME.fullmatch(name)
    if not match:
        raise InputError(f"port '{name}' not understood")
    base, index = match.group(1), match.group(2)
    if base not in ports or ports[base][0] != direction:
        raise InputError(f"'{base}' is not an {direction} of the design")
    _, width, lsb = ports[base]
    if index is None:
        if width:
            raise InputError(f"port '{name}' needs a bit index")
        return base, None
    if not width or not lsb <= int(index) < lsb + width:
        raise InputError(f"port '{name}' is out of range")
    return base, int(index)


def check_ports(chains, ports):
    used = {"input": set(), "output": set()}
    for number, chain in enumerate(chains):
        if chain["clock"] not in ports or ports[chain["clock"]][:2] != ("input", 0):
            raise InputError(f"chain {number} clock '{chain['clock']}' is not a 1-bit input")
        for key, direction in (("in", "input"), ("out", "output")):
            bit = split_port(chain[key], ports, direction)
            if bit in used[direction]:
                raise InputError(f"port '{chain[key]}' used by two chains")
            used[direction].add(bit)
        chain["in_base"], chain["in_bit"] = split_port(chain["in"], ports, "input")
        chain["out_base"], chain["out_bit"] = split_port(chain["out"], ports, "output")

    # Every bit of a scan port must belong to a chain
    for direction in used:
        for base in {base for base, _ in used[direction]}:
            _, width, lsb = ports[base]
            bits = {(base, None)} if not width else {(base, lsb + i) for i in range(width)}
            missing = sorted(str(bit) for _, bit in bits - used[direction])
            if missing:
                raise InputError(f"{base} bits {' '.join(missing)} are in no chain")
    for name in REQUIRED:
        if name not in ports:
            raise InputError(f"design has no {name} input")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Every model has zero delays, so a clock tree could race the data in the
# shift path. The flop and latch outputs of the copies get a small
# clock-to-Q delay, and every clock edge then arrives before any data changes.
def delay_output(match):
    text, count = re.subn(r"^(\s*buf) (\((?:Q|QN), \w+\);)$", rf"\1 #{CLOCK_TO_Q} \2",
                          match.group(0), flags=re.M)
    if count != 1:
        raise InputError(f"no single output buffer in model '{match.group(0).split()[1]}'")
    return text


def write_cells(model_dir, cells, path):
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    defined = set()
    with open(path, "w") as out:
        out.write("// Generated by tests/scan/scan_tb.py from the kit's RVT models\n")
        for flavour in flavours:
            for name in MODEL_FILES:
                with open(os.path.join(model_dir, name)) as handle:
                    text = handle.read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                if name.startswith("asap7sc7p5t_SEQ"):
                    text, count = re.subn(r"^module (?:DFF|SDF|DHL|DLL).*?^endmodule",
                                          delay_output, text, flags=re.M | re.S)
                    if not count or text.count(f"buf #{CLOCK_TO_Q} ") != count:
                        raise InputError(f"clock-to-Q delay not placed in {name}")
                defined.update(MODULE.findall(text))
                out.write(f"\n// {name} as _ASAP7_75t_{flavour}\n{text}\n")

        # Physical cells without a model
        for cell in sorted(cells - defined):
            if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
                out.write(f"\nmodule {cell};\nendmodule\n")
    return flavours


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def port_text(base, bit):
    return base if bit is None else f"{base}[{bit}]"


def write_testbench(top, chains, ports, path):
    clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    stride = max(chain["length"] for chain in chains) + FLUSH + RANDOM + TAIL + 1
    inputs = {chain["in_base"] for chain in chains} | set(clocks)
    outputs = {chain["out_base"] for chain in chains}

    lines = []
    add = lines.append
    add("// Generated by tests/scan/scan_tb.py")
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_tb;")
    add("")
    add(f"  localparam integer CHAINS = {len(chains)};")
    add(f"  localparam integer CLOCKS = {len(clocks)};")
    add(f"  localparam integer STRIDE = {stride};")
    add(f"  localparam integer FLUSH  = {FLUSH};")
    add(f"  localparam integer RANDOM = {RANDOM};")
    add(f"  localparam integer TAIL   = {TAIL};")
    add(f"  localparam integer PERIOD = {PERIOD};")
    add(f"  localparam integer SETUP  = {SETUP};")
    add(f"  localparam integer HIGH   = {HIGH};")
    add("")

    add("  // Ports")
    for name in sorted(inputs | outputs):
        _, width, lsb = ports[name]
        vector = f"[{lsb + width - 1}:{lsb}] " if width else ""
        if name in inputs:
            add(f"  reg  {vector}{name} = '0;")
        else:
            add(f"  wire {vector}{name};")
    add("")

    add("  // Design under test")
    add(f"  {top} dut (")
    connections = []
    for name, (direction, _, _) in ports.items():
        if name in inputs or name in outputs:
            value = name
        elif direction == "output":
            value = ""
        elif name in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name:<16}({value})")
    add(",\n".join(connections))
    add("  );")
    add("")

    add("  // Port access")
    add("  function automatic reg scan_output(input integer chain);")
    add("    case (chain)")
    for number, chain in enumerate(chains):
        add(f"      {number}: scan_output = {port_text(chain['out_base'], chain['out_bit'])};")
    add("      default: scan_output = 1'bx;")
    add("    endcase")
    add("  endfunction")
    add("")
    add("  task automatic drive_input(input integer chain, input reg value);")
    add("    case (chain)")
    for number, chain in enumerate(chains):
        add(f"      {number}: {port_text(chain['in_base'], chain['in_bit'])} = value;")
    add("    endcase")
    add("  endtask")
    add("")
    add("  task automatic pulse(input integer clock);")
    for delay, level in (("SETUP", "1'b1"), ("HIGH", "1'b0")):
        add(f"    #{delay};")
        add("    case (clock)")
        for number, clock in enumerate(clocks):
            add(f"      {number}: {clock} = {level};")
        add("    endcase")
    add("    #(PERIOD - SETUP - HIGH);")
    add("  endtask")
    add("")

    add("  // Chain table")
    add("  integer length     [0:CHAINS-1];")
    add("  integer inversions [0:CHAINS-1];")
    add("  integer domain     [0:CHAINS-1];")
    add("  integer edges      [0:CLOCKS-1];")
    add("")
    add("  task automatic load_table;")
    for number, chain in enumerate(chains):
        add(f"    length[{number}] = {chain['length']}; inversions[{number}] = "
            f"{chain['inversions']}; domain[{number}] = {clocks.index(chain['clock'])};")
    add("  endtask")
    add("")
    add("  `include \"scan_shift.svh\"")
    add("")
    add("endmodule")

    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return clocks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        ports, cells = read_netlists(args.netlists, args.top)
        check_ports(chains, ports)
        os.makedirs(args.output, exist_ok=True)
        flavours = write_cells(args.models, cells, os.path.join(args.output, "cells.v"))
        clocks = write_testbench(args.top, chains, ports,
                                 os.path.join(args.output, "scan_tb.sv"))
    except (InputError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    for number, chain in enumerate(chains):
        print(f"chain {number} clock {chain['clock']} {chain['in']} to {chain['out']} "
              f"length {chain['length']} inversions {chain['inversions']}")
    print(f"clocks {' '.join(clocks)}, cell flavours {' '.join(flavours) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
