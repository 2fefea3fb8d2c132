# Functional ECO cones
import argparse
import collections
import glob
import gzip
import random
import hashlib
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush"))
from trace_chains import read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^1'b[01]$")
PATTERNS = 1 << 20
MASK = (1 << PATTERNS) - 1
INPUT = re.compile(r"^\s*input\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|\w+)\s*;", re.M)


# Read the direction of every pin of every cell in a set of LEF files
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read the function of every output pin of the cells in a set of Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


# Evaluate a Liberty function on patterns held as the bits of integers
def evaluate(function, values, mask):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask ^ primary()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise SystemExit(f"eco-cones: unbalanced function {function}")
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value ^= mask
        return value

    def product():
        value = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = expression()
    if position != len(tokens):
        raise SystemExit(f"eco-cones: unread tail of function {function}")
    return result


def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        # Drop block comments, which the netlist reader does not take
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
            copy.write(text)
            copy.flush()
            modules = read_netlist(copy.name)
        if len(modules) != 1:
            raise SystemExit(f"eco-cones: {path} holds {len(modules)} modules, a flat netlist was expected")
        module = modules[0]
        self.inputs_of_design = set()
        with open(path) as handle:
            for match in INPUT.finditer(handle.read()):
                name = plain(match.group(3))
                if match.group(1) is None:
                    self.inputs_of_design.add(name)
                    continue
                high, low = int(match.group(1)), int(match.group(2))
                for index in range(min(high, low), max(high, low) + 1):
                    self.inputs_of_design.add(f"{name}[{index}]")
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in module.instances.items():
            if master not in directions:
                raise SystemExit(f"eco-cones: no LEF gives the pins of {master} ({name})")
            connections = {}
            expanded = []
            for pin, text in pins.items():
                if not text:
                    continue
                bits = module.bits(text)
                if len(bits) == 1 and pin in directions[master]:
                    expanded.append((pin, bits[0]))
                else:
                    expanded.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            for pin, text in expanded:
                net = plain(text)
                connections[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco-cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco-cones: net {net} has two drivers")
                    self.driver[net] = (plain(name), pin)
                else:
                    self.loads[net].append((plain(name), pin))
            self.cells[plain(name)] = (master, connections)
        self.directions = directions
        self.memo = {}

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not STANDARD_CELL.search(master)

    def registers(self):
        return [name for name in self.cells if self.is_register(name)]

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if self.directions[master][pin] != "OUTPUT"}

    # Describe where a net comes from when no gate of a cone drives it
    def leaf(self, net):
        if CONSTANT.match(net):
            return ("constant", net[-1], "")
        if net not in self.driver:
            if net not in self.inputs_of_design:
                raise SystemExit(f"eco-cones: net {net} has no driver")
            return ("port", net, "")
        name, pin = self.driver[net]
        if self.is_register(name):
            return ("register", name, pin)
        return None

    # Return a structural signature of the logic that drives a net, down to registers and ports
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf:
            text = ":".join(leaf)
        else:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            parts = [f"{input_pin}={self.signature(input_net)}" for input_pin, input_net in sorted(self.inputs(name).items())]
            text = f"{master}.{pin}(" + ",".join(parts) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    # Return the value of a net on random patterns of the registers and ports that it reads
    def simulate(self, net, functions, leaf_values, values):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf:
                values[net] = leaf_values(leaf)
                stack.pop()
                continue
            name, pin = self.driver[net]
            inputs = self.inputs(name)
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            master = self.cells[name][0]
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"eco-cones: no function of {master} pin {pin}")
            values[net] = evaluate(functions[master][pin], {input_pin: values[input_net] for input_pin, input_net in inputs.items()}, MASK)
            stack.pop()
        return values[net]

    # Return the gates that drive a net, down to registers, ports and the nets that a test names
    def cone(self, net, cells, stop=None):
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) or (stop and stop(net)):
                continue
            name = self.driver[net][0]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(self.inputs(name).values())
        return cells


def data_pins(netlist, name):
    master = netlist.cells[name][0]
    return {pin: net for pin, net in netlist.inputs(name).items() if pin not in ("CLK", "SE", "SI")
            and netlist.directions[master][pin] != "OUTPUT"}


def brace(text):
    if "{" in text or "}" in text:
        raise SystemExit(f"eco-cones: name {text} holds a brace")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose logic a new netlist changes, and write their cones")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--scope", required=True, nargs="+", help="instance prefixes whose registers may change")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files of every cell and macro")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files with the cells' functions")
    parser.add_argument("--prefix", required=True, help="name prefix of the new gates and nets")
    parser.add_argument("--tcl", required=True, help="cone list for the layout ECO")
    parser.add_argument("--report", required=True, help="synthesized difference")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    print(f"eco-cones: reading {arguments.old} and {arguments.new}")
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    in_scope = [name for name in new.registers() if any(name.startswith(scope) for scope in arguments.scope)]

    # Registers outside the scope must keep their logic
    removed = sorted(set(old.registers()) - set(new.registers()))
    added = sorted(set(new.registers()) - set(old.registers()))
    outside = [name for name in added if not any(name.startswith(scope) for scope in arguments.scope)]
    if removed or outside:
        raise SystemExit(f"eco-cones: registers removed {removed[:5]}, added outside the scope {outside[:5]}")

    # Compare the data cones of the registers in scope, by structure and then on random patterns of
    # the registers and ports that they read, named alike in both netlists. A register whose cone
    # differs only in structure keeps its gates. The equivalence check of the finished layout against
    # the new netlist decides in the end.
    functions = read_functions(arguments.liberty)
    generator = random.Random(1)
    leaf_values_by_name = {}

    def leaf_value(leaf):
        if leaf[0] == "constant":
            return MASK if leaf[1] == "1" else 0
        if leaf not in leaf_values_by_name:
            leaf_values_by_name[leaf] = generator.getrandbits(PATTERNS)
        return leaf_values_by_name[leaf]

    new_values = {}
    old_values = {}
    changed = []
    for name in sorted(in_scope):
        if name in added:
            continue
        new_pins = data_pins(new, name)
        old_pins = data_pins(old, name)
        if set(new_pins) != set(old_pins):
            raise SystemExit(f"eco-cones: register {name} changed its pins")
        if any(new.signature(new_pins[pin]) == old.signature(old_pins[pin]) for pin in new_pins):
            continue
        for pin in new_pins:
            if new.simulate(new_pins[pin], functions, leaf_value, new_values) != old.simulate(old_pins[pin], functions, leaf_value, old_values):
                changed.append(name)
                break

    # Reuse the logic that the frozen design already has. A net of the new netlist whose structure,
    # down to registers and ports, equals an old gate's output is taken from that gate in the layout,
    # where synthesis kept its name, instead of being built again.
    old_gates = {}
    for net, (name, pin) in old.driver.items():
        if not old.is_register(name):
            old_gates.setdefault(old.signature(net), (name, pin))

    def existing(net):
        if new.leaf(net):
            return None
        return old_gates.get(new.signature(net))

    def new_leaf(net):
        leaf = new.leaf(net)
        if leaf:
            return leaf
        gate = existing(net)
        return ("gate", gate[0], gate[1]) if gate else None

    # Collect the new cones and the old ones that they replace
    new_cells = set()
    old_cells = set()
    for name in changed + added:
        for net in data_pins(new, name).values():
            new.cone(net, new_cells, existing)
    for name in changed:
        for net in data_pins(old, name).values():
            old.cone(net, old_cells)

    # Old gates that unchanged registers still read stay in the design
    kept = set()
    for name in old.registers():
        if name in changed:
            continue
        for net in data_pins(old, name).values():
            old.cone(net, kept)
    old_only = old_cells - kept
    print(f"eco-cones: {len(changed)} registers changed, {len(added)} added, "
          f"{len(new_cells)} gates in their new cones, {len(old_only)} old gates read by them alone")
    if not changed and not added:
        raise SystemExit("eco-cones: the new netlist changes no register")

    # Name the new gates and nets. A net that an existing register or a port drives is found in the
    # layout by its driver, and every other net of the new cones is made anew, since the layout's net
    # names need not match the new netlist's.
    cell_names = {name: f"{arguments.prefix}{index}" for index, name in enumerate(sorted(new_cells))}
    added_set = set(added)
    nets = {}
    leaves = {}

    def name_net(net):
        leaf = new_leaf(net)
        if leaf and not (leaf[0] == "register" and leaf[1] in added_set):
            leaves[net] = leaf
        elif net not in nets:
            nets[net] = f"{arguments.prefix}net_{len(nets)}"

    for name in sorted(new_cells):
        for pin, net in sorted(new.cells[name][1].items()):
            if new.directions[new.cells[name][0]][pin] == "OUTPUT":
                nets.setdefault(net, f"{arguments.prefix}net_{len(nets)}")
            else:
                name_net(net)
    for name in changed + added:
        for pin, net in sorted(data_pins(new, name).items()):
            name_net(net)
    for name in added:
        for pin, net in sorted(new.cells[name][1].items()):
            if new.directions[new.cells[name][0]][pin] == "OUTPUT":
                name_net(net)

    # Write the cone list
    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}; do not edit.\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write(f"  {brace(name)}\n")
        out.write("}\n")
        out.write("set eco_added_registers {\n")
        for name in added:
            master, connections = new.cells[name]
            clock = new.leaf(connections["CLK"])
            if not clock or clock[0] != "port":
                raise SystemExit(f"eco-cones: new register {name} is clocked by {connections['CLK']}, not a clock port")
            out.write(f"  {{{brace(name)} {master} {clock[1]}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, (kind, reference, pin) in sorted(leaves.items()):
            out.write(f"  {{{brace(net)} {kind} {brace(reference)} {brace(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(new_cells):
            master, connections = new.cells[name]
            pins = " ".join(f"{pin} {brace(nets.get(net, net))}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{cell_names[name]} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_register_inputs {\n")
        for name in changed + added:
            for pin, net in sorted(data_pins(new, name).items()):
                out.write(f"  {{{brace(name)} {pin} {brace(nets.get(net, net))}}}\n")
        out.write("}\n")
        out.write("set eco_register_outputs {\n")
        for name in added:
            for pin, net in sorted(new.cells[name][1].items()):
                if new.directions[new.cells[name][0]][pin] == "OUTPUT":
                    out.write(f"  {{{brace(name)} {pin} {brace(nets[net])}}}\n")
        out.write("}\n")

    # Write the synthesized difference
    def masters(cells, netlist):
        return collections.Counter(netlist.cells[name][0] for name in cells)

    with open(arguments.report, "w") as out:
        out.write(f"Synthesized difference of {arguments.new} against {arguments.old}, in {', '.join(arguments.scope)}\n\n")
        out.write(f"registers with new logic: {len(changed)}\n")
        for name in changed:
            out.write(f"  {name}\n")
        out.write(f"registers added: {len(added)}\n")
        for name in added:
            out.write(f"  {name}\n")
        reused = sorted({f"{reference}/{pin}" for kind, reference, pin in leaves.values() if kind == "gate"})
        out.write(f"outputs of the frozen design's gates that the new cones reuse: {len(reused)}\n")
        for name in reused:
            out.write(f"  {name}\n")
        out.write(f"gates in the new cones: {len(new_cells)}\n")
        for master, count in sorted(masters(new_cells, new).items()):
            out.write(f"  {master} {count}\n")
        out.write(f"gates of the old cones read by changed registers alone: {len(old_only)}\n")
        for master, count in sorted(masters(old_only, old).items()):
            out.write(f"  {master} {count}\n")
        out.write(f"gates of the old cones shared with unchanged registers: {len(old_cells & kept)}\n")
        new_nets = {net for name in new_cells | set(changed) | added_set for net in new.cells[name][1].values()}
        old_nets = {net for name in old_only for net in old.cells[name][1].values()}
        out.write(f"nets on the pins of the new cones and their registers: {len(new_nets)}\n")
        out.write(f"nets on the pins of the old gates read by changed registers alone: {len(old_nets)}\n")
    print(f"eco-cones: wrote {arguments.tcl} and {arguments.report}")


if __name__ == "__main__":
    main()
