# ==============================================================================
# eco_patch.py: logical patch of a routed top from a new netlist
# ==============================================================================
"""Usage: python3 flow/eco_patch.py --routed 8_final.v --synth 1_synth.v
                                   --lef PARTITION.lef --out PATCH.json
                                   [--report PATCH.txt] [--width BITS]

Compares the routed netlist of the frozen top with the synthesis of the
changed RTL and writes the edits that give the routed netlist the new
function, as JSON for flow/eco_function.tcl."""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")


def fail(text):
    sys.exit(f"eco_patch: {text}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell.kind = "gate"
            elif re.search(r"\n\s*(ff|latch)\s*\(", body):
                cell.kind = "flop"
            pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pins):
                pin_end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def compile_function(text, inputs):
    expression = text.strip()
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(inputs, key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def liberty_files():
    paths = []
    for vt in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += [path for path in glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib.gz")
                      if "250407" not in path]
        paths += glob.glob(f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    if not paths:
        fail(f"no Liberty files under {LIB_DIR}")
    return paths


def lef_pins(path):
    pins = {}
    macro = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro:
                pins[(macro, pin)] = words[1].lower()
                pins[(macro, pin.split("[")[0])] = words[1].lower()
    return pins


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|\d+|[(){}\[\],.;:]|\S")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.parse(path)

    @staticmethod
    def clean(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def parse(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = []
        current = []
        for token in TOKEN.findall(text):
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule"):
                if head == "endmodule" and len(statement) > 1:
                    statement = statement[1:]
                    head = statement[0]
                else:
                    continue
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for token in rest:
                    if token == ",":
                        continue
                    name = self.clean(token)
                    if width:
                        self.widths[name] = width
                    if head != "wire":
                        self.ports[name] = head
                continue
            if head == "assign":
                fail(f"{path}: assign statements are not handled")
            self.parse_instance(statement)

    def parse_instance(self, statement):
        master = self.clean(statement[0])
        name = self.clean(statement[1])
        instance = Instance(name, master)
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            index += 3
            values = []
            depth = 0
            while True:
                token = statement[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    values.append(token)
                index += 1
            index += 1
            nets = []
            for value in values:
                if re.match(r"\d+'b", value):
                    nets += ["1'b" + bit for bit in value.split("'b")[1]]
                else:
                    nets += self.bits(self.clean(value))
            if len(nets) == 1:
                instance.pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    instance.pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        self.instances[name] = instance


# ------------------------------------------------------------------------------
# Simulation by random words
# ------------------------------------------------------------------------------
class Model:
    """Every net of a netlist as a word of random patterns, from its flops,
    macros and ports"""

    def __init__(self, netlist, cells, macro_pins, width, salt=""):
        self.salt = salt
        self.netlist = netlist
        self.cells = cells
        self.macro_pins = macro_pins
        self.width = width
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.logic = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if not any(key[0] == instance.master for key in macro_pins):
                    fail(f"{netlist.path}: no Liberty or LEF view of {instance.master}")
                self.macros[instance.name] = instance
                for pin, net in instance.pins.items():
                    base = pin.split("[")[0]
                    direction = macro_pins.get((instance.master, base))
                    if direction == "output":
                        self.set_driver(net, instance.name, pin)
                    elif direction == "input":
                        self.loads[net].append((instance.name, pin))
                continue
            if cell.kind == "flop":
                self.flops[instance.name] = instance
            elif cell.kind == "gate":
                self.gates[instance.name] = instance
            else:
                self.logic[instance.name] = instance
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.set_driver(net, instance.name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance.name, pin))
        for port, direction in netlist.ports.items():
            for net in netlist.bits(port):
                if direction == "input":
                    self.set_driver(net, "<port>", net)
                else:
                    self.loads[net].append(("<port>", net))
        self.order = self.sort()
        self.functions = {}
        for name in self.order:
            instance = netlist.instances[name]
            cell = cells[instance.master]
            for pin, function in cell.outputs.items():
                if pin in instance.pins:
                    if function is None:
                        fail(f"{instance.master}.{pin} has no function")
                    self.functions[(instance.master, pin)] = compile_function(function, cell.inputs)

    def set_driver(self, net, instance, pin):
        if net.startswith("1'b"):
            return
        if net in self.driver and self.driver[net] != (instance, pin):
            fail(f"{self.netlist.path}: {net} has two drivers, {self.driver[net]} and {(instance, pin)}")
        self.driver[net] = (instance, pin)

    def sort(self):
        state = {}
        order = []
        for start in self.logic:
            if start in state:
                continue
            stack = [(start, iter(self.inputs_of(start)))]
            state[start] = 1
            while stack:
                name, children = stack[-1]
                advanced = False
                for net in children:
                    driver = self.driver.get(net)
                    if not driver or driver[0] not in self.logic:
                        continue
                    child = driver[0]
                    if state.get(child) == 1:
                        fail(f"{self.netlist.path}: combinational loop through {child}")
                    if child not in state:
                        state[child] = 1
                        stack.append((child, iter(self.inputs_of(child))))
                        advanced = True
                        break
                if not advanced:
                    state[name] = 2
                    order.append(name)
                    stack.pop()
        return order

    def inputs_of(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        return [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]

    def leaf(self, key):
        """Random patterns of one leaf. A quarter of them lean to 1 and a
        quarter to 0, so that wide AND and OR terms also switch."""
        size = self.width // 8
        words = [int.from_bytes(hashlib.shake_256(f"{self.salt}{part} {key}".encode()).digest(size), "little")
                 for part in range(3)]
        quarter = self.width // 4
        low = (1 << quarter) - 1
        lean_one = (words[1] | words[2]) & (low << quarter)
        lean_zero = (words[1] & words[2]) & (low << (2 * quarter))
        uniform = words[0] & (self.mask ^ (low << quarter) ^ (low << (2 * quarter)))
        return (uniform | lean_one | lean_zero) & self.mask

    def simulate(self, override=None):
        values = {"1'b0": 0, "1'b1": self.mask}
        for net, (instance, pin) in self.driver.items():
            if instance == "<port>":
                values[net] = self.leaf("port " + net)
            elif instance in self.flops:
                state = self.leaf("flop " + instance)
                values[net] = (~state & self.mask) if pin.startswith("QN") else state
            elif instance in self.gates:
                values[net] = self.leaf("gate " + instance)
            elif instance in self.macros:
                values[net] = self.leaf(f"macro {instance}/{pin}")
        for name in self.order:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in cell.inputs}
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if override and net in override:
                    values[net] = override[net]
                    continue
                values[net] = eval(self.functions[(instance.master, pin)], {"MASK": self.mask}, {"v": inputs})
        return values


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
SKIP_PINS = {"CLK", "SE", "SI"}


def endpoints(model):
    """Data inputs of flops, gates' enables, macro inputs and output ports"""
    points = {}
    for name, instance in list(model.flops.items()) + list(model.gates.items()):
        cell = model.cells[instance.master]
        for pin in cell.inputs:
            if pin in SKIP_PINS or pin not in instance.pins:
                continue
            points[(name, pin)] = instance.pins[pin]
    for name, instance in model.macros.items():
        for pin, net in instance.pins.items():
            if model.macro_pins.get((instance.master, pin.split("[")[0])) == "input":
                points[(name, pin)] = net
    for port, direction in model.netlist.ports.items():
        if direction == "output":
            for net in model.netlist.bits(port):
                points[("<port>", net)] = net
    return points


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
AUTO_NAME = re.compile(r"^(_\d+_|net\d+|.*\$.*)$")


class Patch:
    def __init__(self, routed, synth, routed_values, synth_values):
        self.routed = routed
        self.synth = synth
        self.values = routed_values
        self.synth_values = synth_values
        self.by_value = defaultdict(list)
        for net, value in routed_values.items():
            if value not in (0, routed.mask) and not net.startswith("1'b"):
                self.by_value[value].append(net)
        self.nets = []
        self.cells = []
        self.flops = []
        self.reconnect = []
        self.disconnect = []
        self.copied = {}
        self.blocked = set()
        self.names = set(routed.netlist.instances)
        self.net_names = set(routed.driver) | set(routed.loads)
        self.count = 0
        self.new_region = set()

    def refresh(self, values, blocked):
        """Routed nets by function, after the nets driven anew so far"""
        self.values = values
        self.blocked = blocked
        self.by_value = defaultdict(list)
        for net, value in values.items():
            if value not in (0, self.routed.mask) and not net.startswith("1'b"):
                self.by_value[value].append(net)

    def new_net(self, synth_net):
        base = "eco_net_" + re.sub(r"[^\w]", "_", synth_net).strip("_")
        name = base
        suffix = 1
        while name in self.net_names:
            suffix += 1
            name = f"{base}_{suffix}"
        self.net_names.add(name)
        self.nets.append(name)
        return name

    def new_cell_name(self, synth_name):
        base = "eco_" + re.sub(r"[^\w]", "_", synth_name).strip("_")
        name = base
        suffix = 1
        while name in self.names:
            suffix += 1
            name = f"{base}_{suffix}"
        self.names.add(name)
        return name

    def match(self, synth_net):
        """A routed net that carries the synthesized net's function. No
        routed net carries a function of the new registers."""
        if synth_net in self.new_region:
            return None
        value = self.synth_values.get(synth_net)
        if value is None or value in (0, self.routed.mask):
            return None
        candidates = [net for net in self.by_value.get(value, []) if net not in self.blocked]
        if not candidates:
            return None
        if synth_net in candidates:
            return synth_net
        return min(candidates, key=lambda net: (AUTO_NAME.match(net) is not None, net))

    def copy(self, synth_net, signal, target=None):
        """Routed net with the synthesized net's function, copying its cone"""
        if target is None and synth_net in self.copied:
            return self.copied[synth_net]
        if synth_net.startswith("1'b"):
            return synth_net
        if target is None:
            found = self.match(synth_net)
            if found:
                self.copied[synth_net] = found
                return found
        driver = self.synth.driver.get(synth_net)
        if driver is None:
            fail(f"{synth_net} has no driver in the synthesized netlist")
        instance_name, pin = driver
        if instance_name == "<port>" or instance_name in self.synth.macros:
            fail(f"port or macro net {synth_net} not found in the routed netlist")
        if instance_name in self.synth.flops:
            if instance_name in self.routed.flops:
                net = self.routed.netlist.instances[instance_name].pins.get(pin)
                if net is None:
                    fail(f"flop {instance_name} has no {pin} in the routed netlist")
                self.copied[synth_net] = net
                return net
            return self.new_flop(instance_name, signal)[pin]
        instance = self.synth.netlist.instances[instance_name]
        output = target or self.new_net(synth_net)
        self.copied[synth_net] = output
        pins = {}
        cell = self.synth.cells[instance.master]
        for input_pin in cell.inputs:
            if input_pin in instance.pins:
                pins[input_pin] = self.copy(instance.pins[input_pin], signal)
        for output_pin in cell.outputs:
            if output_pin in instance.pins:
                if output_pin != pin:
                    fail(f"{instance_name} has more than one output in use")
                pins[output_pin] = output
        self.cells.append({"name": self.new_cell_name(instance_name), "master": instance.master,
                           "pins": pins, "signal": signal, "synth": instance_name,
                           "implements": synth_net})
        return output

    def new_flop(self, name, signal):
        for flop in self.flops:
            if flop["name"] == name:
                return flop["pins"]
        instance = self.synth.netlist.instances[name]
        cell = self.synth.cells[instance.master]
        flop = {"name": name, "master": instance.master, "pins": {}, "signal": name.split("$")[0]}
        self.flops.append(flop)
        for pin in cell.outputs:
            if pin in instance.pins:
                net = instance.pins[pin]
                output = self.new_net(net)
                self.copied[net] = output
                flop["pins"][pin] = output
        clock = instance.pins.get("CLK")
        driver = self.synth.driver.get(clock)
        flop["clock"] = "clk" if driver and driver[0] == "<port>" else (driver[0] if driver else None)
        if flop["clock"] is None:
            fail(f"new flop {name} has no clock")
        for pin in cell.inputs:
            if pin == "CLK" or pin not in instance.pins:
                continue
            flop["pins"][pin] = self.copy(instance.pins[pin], flop["signal"])
        return flop["pins"]


def fanout_nets(model, nets):
    """Every net downstream of the given nets through logic"""
    seen = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, _ in model.loads.get(net, []):
            if instance not in model.logic:
                continue
            for pin, out in model.netlist.instances[instance].pins.items():
                if pin in model.cells[model.netlist.instances[instance].master].outputs and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def combine(old_value, new_value, region, synth_values, mask, position):
    """A two-input gate that gives the new function from the old one and a
    net of the new logic, if there is one, nearest the new registers first"""
    for term in sorted(region, key=lambda net: (position.get(net, -1), net)):
        value = synth_values.get(term)
        if value is None or value in (0, mask):
            continue
        if old_value & value == new_value:
            return "AND2x2_ASAP7_75t_L", term
        if old_value | value == new_value:
            return "OR2x2_ASAP7_75t_L", term
    return None


def rename_flops(routed, synth):
    """Gives synthesized registers whose names changed their routed names"""
    base = lambda name: name.split("$")[0]
    lost = defaultdict(list)
    for name in set(routed.flops) - set(synth.flops):
        lost[base(name)].append(name)
    renamed = {}
    for name in sorted(set(synth.flops) - set(routed.flops)):
        old = lost.get(base(name), [])
        if len(old) == 1:
            renamed[old[0]] = name
    netlist = synth.netlist
    for old, new in renamed.items():
        instance = netlist.instances.pop(new)
        instance.name = old
        netlist.instances[old] = instance
        synth.flops[old] = synth.flops.pop(new)
        for net, driver in list(synth.driver.items()):
            if driver[0] == new:
                synth.driver[net] = (old, driver[1])
        for net, users in synth.loads.items():
            synth.loads[net] = [(old if user == new else user, pin) for user, pin in users]
    return renamed


def signal_name(net):
    return net if not AUTO_NAME.match(net) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--self-test", action="store_true", help="also damage the patch and see the check fail")
    parser.add_argument("--inserted", nargs="*", default=["<port>/scan_out*", "u_partition_*/scan_in*"],
                        help="endpoints that scan insertion rewired, as INSTANCE/PIN patterns")
    parser.add_argument("--inserted-nets", nargs="*", default=["scan_*", "slot_scan_*"],
                        help="nets that scan insertion rewired, never driven anew")
    arguments = parser.parse_args()

    cells = read_liberty(liberty_files())
    macro_pins = lef_pins(arguments.lef)
    routed = Model(Netlist(arguments.routed), cells, macro_pins, arguments.width)
    synth = Model(Netlist(arguments.synth), cells, macro_pins, arguments.width)
    routed_values = routed.simulate()
    synth_values = synth.simulate()
    lines = []

    # Registers present in one netlist only. Synthesis names a register after
    # its signal and the kind of flop it inferred, which a changed reset or
    # enable term can change: such a register keeps its routed flop.
    renamed = rename_flops(routed, synth)
    for old, new in renamed.items():
        lines.append(f"register {new} keeps its routed flop {old}")
    new_flops = sorted(set(synth.flops) - set(routed.flops))
    lost_flops = sorted(set(routed.flops) - set(synth.flops))
    if lost_flops:
        fail(f"registers of the routed netlist missing from the synthesis: {lost_flops[:10]}")
    lines.append(f"registers: routed {len(routed.flops)}, synthesized {len(synth.flops)}, new {len(new_flops)}")

    # Endpoints whose function differs
    routed_points = endpoints(routed)
    synth_points = endpoints(synth)
    changed = []
    unmatched = []
    inserted = [key for key in synth_points
                if any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern) for pattern in arguments.inserted)]
    for key in inserted:
        del synth_points[key]
    lines.append(f"endpoints of inserted scan logic not compared: {len(inserted)}")
    # An endpoint that the new registers reach has changed, whatever the
    # patterns show: a decode of a wide address can hide from them
    new_region = fanout_nets(synth, [net for name in new_flops
                                     for pin, net in synth.netlist.instances[name].pins.items()
                                     if pin in cells[synth.netlist.instances[name].master].outputs])
    reached = 0
    for key, synth_net in synth_points.items():
        if key[0] in new_flops:
            continue
        if key not in routed_points:
            unmatched.append(key)
            continue
        if routed_values.get(routed_points[key], 0) != synth_values.get(synth_net, 0):
            changed.append(key)
        elif synth_net in new_region:
            changed.append(key)
            reached += 1
    gates_only = [key for key in unmatched if key[0] in synth.gates]
    if len(gates_only) != len(unmatched):
        fail(f"endpoints of the synthesis without a routed twin: {[key for key in unmatched if key not in gates_only][:10]}")
    lines.append(f"endpoints reached by new registers with equal patterns, taken as changed: {reached}")
    lines.append(f"endpoints compared {len(synth_points) - len(unmatched)}, changed {len(changed)}, "
                 f"clock gate enables not compared (gates renamed by the clock tree) {len(gates_only)}")

    patch = Patch(routed, synth, routed_values, synth_values)

    # Named nets whose function changed, nearest the registers first
    position = {}
    for index, name in enumerate(synth.order):
        for pin, net in synth.netlist.instances[name].pins.items():
            if pin in cells[synth.netlist.instances[name].master].outputs:
                position[net] = index
    candidates = sorted((net for net in synth.driver
                         if signal_name(net) and net in routed.driver and net in position
                         and not any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.inserted_nets)
                         and routed.driver[net][0] in routed.logic
                         and (routed_values.get(net) != synth_values.get(net) or net in new_region)),
                        key=lambda net: position[net])
    redriven = []
    override = {}
    values = routed_values
    patch.new_region = new_region
    for net in candidates:
        # A net that the new registers reach is driven anew unless it lies
        # behind a net already driven anew, even where the patterns agree
        downstream = fanout_nets(routed, redriven) if redriven else set()
        if values.get(net) == synth_values[net] and (net not in new_region or net in downstream):
            continue
        patch.refresh(values, fanout_nets(routed, [net]))
        old_driver = routed.driver[net]
        # The patterns cannot choose a gate for a change that they do not show
        gate = None
        if values.get(net) != synth_values[net]:
            gate = combine(values[net], synth_values[net], [term for term in new_region if term != net],
                           synth_values, routed.mask, position)
        if gate:
            # The old function stays on the old driver, and one gate joins the
            # new term to it
            master, term = gate
            old_net = patch.new_net(net + "_old")
            patch.reconnect.append({"inst": old_driver[0], "pin": old_driver[1], "net": old_net, "signal": net})
            term_net = patch.copy(term, net)
            patch.cells.append({"name": patch.new_cell_name(net), "master": master,
                                "pins": {"A": old_net, "B": term_net, "Y": net}, "signal": net,
                                "synth": "-", "implements": f"{net} from its old function and {term}"})
        else:
            patch.disconnect.append({"inst": old_driver[0], "pin": old_driver[1], "net": net})
            patch.copy(net, net, target=net)
        override[net] = synth_values[net]
        values = routed.simulate(override)
        patch.copied[net] = net
        redriven.append(net)
    patch.refresh(values, set())
    lines.append(f"nets driven anew: {len(redriven)}: {' '.join(redriven)}")

    # Endpoints still different take a new net of their own, as do those that
    # the new registers reach but no net driven anew does
    downstream = fanout_nets(routed, redriven) if redriven else set()
    for key in changed:
        routed_net = routed_points[key]
        equal = values.get(routed_net, 0) == synth_values.get(synth_points[key], 0)
        if equal and (synth_points[key] not in new_region or routed_net in downstream):
            continue
        if key[0] == "<port>":
            fail(f"output port {key[1]} changed function; not handled")
        signal = signal_name(synth_points[key]) or f"{key[0]}/{key[1]}"
        net = patch.copy(synth_points[key], signal)
        patch.reconnect.append({"inst": key[0], "pin": key[1], "net": net, "signal": signal})
    for name in new_flops:
        patch.new_flop(name, name.split("$")[0])

    # Gates left without loads
    loads = defaultdict(set)
    for net, users in routed.loads.items():
        loads[net] = set(users)
    for item in patch.reconnect:
        old = routed.netlist.instances[item["inst"]].pins[item["pin"]]
        loads[old].discard((item["inst"], item["pin"]))
    for cell in patch.cells:
        master = cells[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin in master.inputs:
                loads[net].add((cell["name"], pin))
    for flop in patch.flops:
        for pin, net in flop["pins"].items():
            if pin in cells[flop["master"]].inputs:
                loads[net].add((flop["name"], pin))
    disconnected = {(item["inst"], item["pin"]) for item in patch.disconnect}
    moved = {(item["inst"], item["pin"]): item["net"] for item in patch.reconnect}
    # Only cells that lose their loads through the patch are swept, so the
    # clock tree's dummy loads stay
    removed = []
    queue = [item["inst"] for item in patch.disconnect if item["inst"] in routed.logic]
    for item in patch.reconnect:
        driver = routed.driver.get(routed.netlist.instances[item["inst"]].pins[item["pin"]])
        if driver and driver[0] in routed.logic:
            queue.append(driver[0])
    dead = set()
    while queue:
        name = queue.pop()
        if name in dead:
            continue
        instance = routed.netlist.instances[name]
        cell = cells[instance.master]
        outputs = [(pin, moved.get((name, pin), net)) for pin, net in instance.pins.items() if pin in cell.outputs]
        if any(loads.get(net) for pin, net in outputs if (name, pin) not in disconnected):
            continue
        dead.add(name)
        removed.append(name)
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            loads[net].discard((name, pin))
            driver = routed.driver.get(net)
            if driver and driver[0] in routed.logic and not loads[net]:
                queue.append(driver[0])
    removed.sort()
    for item in patch.disconnect:
        if item["inst"] not in dead:
            fail(f"{item['inst']} loses its output {item['pin']} to a new driver but keeps other loads")
    removed_nets = set()
    for name in removed:
        instance = routed.netlist.instances[name]
        for pin, net in instance.pins.items():
            if net.startswith("1'b"):
                continue
            users = loads.get(net, set()) - {(name, pin)}
            driver = routed.driver.get(net)
            driven = driver and driver[0] not in dead and (driver[0], driver[1]) not in disconnected
            new_driver = net in redriven
            if not users and not driven and not new_driver and net not in routed.netlist.ports:
                removed_nets.add(net)
    lines.append(f"cells added {len(patch.cells)}, flops added {len(patch.flops)}, cells removed {len(removed)}, "
                 f"pins reconnected {len(patch.reconnect)}, nets added {len(patch.nets)}, nets removed {len(removed_nets)}")

    result = {
        "routed": arguments.routed,
        "synth": arguments.synth,
        "remove": removed,
        "nets": patch.nets,
        "cells": [{key: cell[key] for key in ("name", "master", "pins", "signal")} for cell in patch.cells],
        "flops": patch.flops,
        "reconnect": patch.reconnect,
        "remove_nets": sorted(removed_nets),
        "trace": [{"cell": cell["name"], "synth": cell["synth"], "implements": cell["implements"],
                   "signal": cell["signal"]} for cell in patch.cells],
    }

    # Check: the patched netlist against the synthesis at every endpoint
    checked, differing = check(routed, synth, result, cells, macro_pins, arguments.width, arguments.inserted)
    if differing:
        fail(f"check: {len(differing)} endpoints differ after the patch, first {differing[:5]}")
    lines.append(f"check: {checked} endpoints of the patched netlist equal the synthesis on "
                 f"{arguments.width} random patterns")

    # The check must fail on a damaged patch
    if arguments.self_test:
        damaged = []
        broken = json.loads(json.dumps(result))
        swap = {"AND2x2_ASAP7_75t_L": "OR2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L": "AND2x2_ASAP7_75t_L"}
        for cell in broken["cells"]:
            if cell["master"] in swap:
                cell["master"] = swap[cell["master"]]
                damaged.append(("gate swapped", broken))
                break
        if result["reconnect"]:
            broken = json.loads(json.dumps(result))
            broken["reconnect"] = broken["reconnect"][1:]
            damaged.append(("reconnection dropped", broken))
        if result["flops"]:
            broken = json.loads(json.dumps(result))
            flop = broken["flops"][0]
            flop["pins"]["D"] = "1'b0"
            damaged.append(("new register tied", broken))
        if len(damaged) < 3:
            fail(f"self-test: the patch has only {len(damaged)} of 3 kinds of edit to damage")
        for what, broken in damaged:
            _, differing = check(routed, synth, broken, cells, macro_pins, arguments.width, arguments.inserted)
            if not differing:
                fail(f"self-test: the check passed a patch with a {what}")
            lines.append(f"self-test: a patch with a {what} fails at {len(differing)} endpoints")
        lines.append("ECO PATCH SELF-TEST PASS")

    with open(arguments.out, "w") as stream:
        json.dump(result, stream, indent=1)
    text = "\n".join(lines) + "\n"
    for cell in patch.cells:
        text += f"add    {cell['name']:<28} {cell['master']:<24} {cell['signal']} ({cell['implements']})\n"
    for flop in patch.flops:
        text += f"flop   {flop['name']:<28} {flop['master']:<24} clock {flop['clock']}\n"
    for item in patch.reconnect:
        text += f"move   {item['inst']}/{item['pin']} -> {item['net']} ({item['signal']})\n"
    for item in patch.disconnect:
        text += f"drive  {item['net']} anew, old driver {item['inst']}/{item['pin']}\n"
    for name in removed:
        text += f"remove {name} {routed.netlist.instances[name].master}\n"
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write(text)
    print(text if len(text) < 6000 else "\n".join(lines))


def check(routed, synth, result, cells, macro_pins, width, inserted):
    """Applies the patch to a copy of the routed netlist and compares"""
    netlist = Netlist.__new__(Netlist)
    netlist.path = routed.netlist.path + " (patched)"
    netlist.ports = dict(routed.netlist.ports)
    netlist.widths = dict(routed.netlist.widths)
    netlist.instances = {}
    removed = set(result["remove"])
    for name, instance in routed.netlist.instances.items():
        if name in removed:
            continue
        copy = Instance(name, instance.master)
        copy.pins = dict(instance.pins)
        netlist.instances[name] = copy
    for item in result["reconnect"]:
        netlist.instances[item["inst"]].pins[item["pin"]] = item["net"]
    for item in result["cells"] + result["flops"]:
        instance = Instance(item["name"], item["master"])
        instance.pins = dict(item["pins"])
        netlist.instances[item["name"]] = instance
    # Old drivers of nets driven anew lose that output
    driven = {}
    for item in result["cells"]:
        for pin, net in item["pins"].items():
            if pin in cells[item["master"]].outputs:
                driven[net] = item["name"]
    for instance in netlist.instances.values():
        if instance.name.startswith("eco_"):
            continue
        cell = cells.get(instance.master)
        if not cell:
            continue
        for pin in list(instance.pins):
            if pin in cell.outputs and instance.pins[pin] in driven:
                del instance.pins[pin]
    # Patterns of their own, apart from those that chose the patch
    model = Model(netlist, cells, macro_pins, width, salt="check")
    synth = Model(synth.netlist, cells, macro_pins, width, salt="check")
    values = model.simulate()
    synth_values = synth.simulate()
    points = endpoints(model)
    count = 0
    differing = []
    for key, net in endpoints(synth).items():
        if any(fnmatch.fnmatchcase(f"{key[0]}/{key[1]}", pattern) for pattern in inserted):
            continue
        if key not in points:
            if key[0] in synth.gates:
                continue
            differing.append(key)
        elif values.get(points[key], 0) != synth_values.get(net, 0):
            differing.append(key)
        count += 1
    return count, differing


if __name__ == "__main__":
    main()
