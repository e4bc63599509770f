#!/usr/bin/env python3
"""Functional ECO patch

Compares the registers' fan-in cones of two synthesized netlists and writes the cones that changed as a patch
for the layout: the cells to add, the leaf nets they read, and the register pins they drive.
"""

import argparse
import functools
import random
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
NET = IDENTIFIER + r"(?:\s*\[\d+\])?"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r"|\{[^}]*\})?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def python_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors, with MASK for negation.
    Precedence from high to low: !, ^, * (or &), + (or |)."""
    tokens = [t for t in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\s+|.", function) if not t.isspace()]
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
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"eco patch: FAIL, unbalanced Liberty function {function!r}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if re.match(r"[A-Za-z_]", token):
            return f"pins[{token!r}]"
        raise SystemExit(f"eco patch: FAIL, cannot read the Liberty function {function!r}")

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco patch: FAIL, cannot read the Liberty function {function!r}")
    return expression


class Library:
    """Pin directions and cell kinds from Liberty"""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        self.macros = set()
        self.functions = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cell_depth = depth
                if "RM_IHPSG13" in cell:
                    self.macros.add(cell)
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                self.functions[(cell, pin)] = python_expression(match.group(1))
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                self.sequential.add(cell)
            if cell and "clock_gating_integrated_cell" in line:
                self.clock_gates.add(cell)
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None

    def is_output(self, master, pin):
        if master not in self.outputs and master not in self.inputs:
            raise SystemExit(f"eco patch: FAIL, cell {master} is not in the Liberty files")
        if pin in self.outputs[master]:
            return True
        if pin in self.inputs[master]:
            return False
        bus = re.sub(r"\[\d+\]$", "", pin)
        return bus in self.outputs[master]

    def is_boundary(self, master):
        return master in self.sequential or master in self.clock_gates or master in self.macros


class Netlist:
    """A flat gate netlist"""

    def __init__(self, path, library):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.header = text[:INSTANCE.search(body).start() + len(text) - len(body)]
        self.tokens = {}
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            name = clean(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = re.findall(NET, net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = clean(bit)
                        self.tokens[clean(bit)] = bit.strip()
                elif net:
                    pins[pin] = clean(net)
                    self.tokens[pins[pin]] = net.strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco patch: FAIL, net {net} has two drivers in {path}: {self.driver[net]} and {(name, pin)}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.library = library

    def leaf(self, net):
        """The boundary that drives a net: a port, or a pin of a register, clock gate or macro"""
        name, pin = self.driver.get(net, (None, None))
        if name is None:
            return ("none", net)
        if name == "":
            return ("port", pin)
        master = self.cells[name][0]
        if self.library.is_boundary(master):
            return ("pin", name, pin)
        return None

    def evaluate(self, net, values, mask, memo):
        """The bit vector of a net, with the boundary nets' vectors given by leaf"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = 0 if leaf[0] == "none" else values[leaf]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if not self.library.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            expression = self.library.functions.get((master, pin))
            if expression is None:
                raise SystemExit(f"eco patch: FAIL, no function for {master} pin {pin}")
            memo[current] = eval(expression, {"MASK": mask, "pins": {p: memo[n] for p, n in inputs.items()}})
            stack.pop()
        return memo[net]

    def support(self, net):
        """The boundaries behind a net"""
        return frozenset(self.leaf(leaf) for leaf in self.cone(net)[1])

    def endpoints(self):
        """Each input pin of a boundary cell, and each output port, with the net that reaches it"""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.library.is_boundary(master):
                continue
            for pin, net in pins.items():
                if not self.library.is_output(master, pin):
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("", port)] = port
        return points

    def cone(self, net):
        """The combinational cells behind a net, and the boundary nets where it stops"""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None:
                leaves.add(current)
                continue
            name, _ = self.driver[current]
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if not self.library.is_output(master, pin):
                    stack.append(input_net)
        return cells, leaves


EXHAUSTIVE_SUPPORT = 20
RANDOM_PATTERNS = 3 * 2 ** 14


def leaf_vectors(leaves):
    """Every input pattern where the support is small, else random patterns of three densities"""
    leaves = sorted(leaves)
    if len(leaves) <= EXHAUSTIVE_SUPPORT:
        size = 2 ** len(leaves)
        mask = (1 << size) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            period = 2 ** index
            pattern = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                pattern |= pattern << length
                length *= 2
            values[leaf] = pattern
        return values, mask
    return {leaf: random_vector(leaf) for leaf in leaves}, (1 << RANDOM_PATTERNS) - 1


@functools.lru_cache(maxsize=None)
def random_vector(leaf):
    """Random patterns of one boundary, the same in both netlists: densities of 1/2, 1/8 and 7/8"""
    block = RANDOM_PATTERNS // 3
    generator = random.Random(repr(leaf))
    half = generator.getrandbits(block)
    sparse = generator.getrandbits(block) & generator.getrandbits(block) & generator.getrandbits(block)
    dense = generator.getrandbits(block) | generator.getrandbits(block) | generator.getrandbits(block)
    return (half << (2 * block)) | (sparse << block) | dense


def functions_equal(new, new_net, old, old_net):
    """Whether two nets compute the same function of the same boundaries"""
    support = new.support(new_net)
    if support != old.support(old_net):
        return False
    values, mask = leaf_vectors(support)
    return new.evaluate(new_net, values, mask, {}) == old.evaluate(old_net, values, mask, {})


def write_patched(old, new, cone_cells, added, targets, prefix, path):
    """The old netlist with the same patch as the layout: the cones and registers added, the changed pins
    rewired, and the logic that then drives nothing swept"""
    cells = {name: (master, dict(pins)) for name, (master, pins) in old.cells.items()}

    def mapped(net):
        leaf = new.leaf(net)
        if leaf is None or net in {n for cell in cone_cells for n in new.cells[cell][1].values()
                                   if new.driver.get(n, ("", ""))[0] == cell}:
            return prefix + net
        if leaf[0] == "port":
            return leaf[1]
        if leaf[0] == "pin" and leaf[1] in added:
            return prefix + net
        return old.cells[leaf[1]][1][leaf[2]]

    for name in cone_cells:
        master, pins = new.cells[name]
        cells[prefix + name] = (master, {pin: mapped(net) for pin, net in pins.items()})
    for name in added:
        master, pins = new.cells[name]
        connections = {}
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B"):
                # Take the clock and reset from a register that shares them in the new netlist
                peer = next(other for other, (_, other_pins) in new.cells.items()
                            if other not in added and other in old.cells and other_pins.get(pin) == net)
                connections[pin] = old.cells[peer][1][pin]
            else:
                connections[pin] = mapped(net)
        cells[name] = (master, connections)
    for name, pin, net in targets:
        if name not in added:
            cells[name][1][pin] = mapped(net)

    # Sweep logic that drives no load and no port
    library = old.library
    while True:
        loads = defaultdict(int)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not library.is_output(master, pin):
                    loads[net] += 1
        dead = [name for name, (master, pins) in cells.items()
                if not library.is_boundary(master) and not name.startswith(prefix)
                and all(loads[net] == 0 and net not in old.ports
                        for pin, net in pins.items() if library.is_output(master, pin))]
        if not dead:
            break
        for name in dead:
            del cells[name]

    def token(net):
        if net in old.tokens:
            return old.tokens[net] + (" " if old.tokens[net].startswith("\\") else "")
        if net in old.ports:
            return net
        return "\\" + net + " "

    known = set(old.tokens)
    lines = [old.header.rstrip()]
    for net in sorted({net for _, pins in cells.values() for net in pins.values()} - known - set(old.ports)):
        lines.append(f"  wire {token(net)};")
    for name, (master, pins) in cells.items():
        buses = defaultdict(dict)
        for pin, net in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                buses[pin][None] = net
        parts = []
        for pin, bits in buses.items():
            if None in bits:
                parts.append(f"    .{pin}({token(bits[None])})")
            else:
                parts.append(f"    .{pin}({{ {', '.join(token(bits[i]) for i in sorted(bits, reverse=True))} }})")
        connections = ",\n".join(parts)
        lines.append(f"  {master} \\{name}  (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return len(old.cells) + len(cone_cells) + len(added) - len(cells)


def db_name(name):
    """An instance or net name as the layout database holds it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist that the start layout was made from")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", action="append", required=True,
                        help="instance prefix of a unit whose RTL changed; other units keep their layout")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patched", help="the old netlist with the patch applied, written here")
    args = parser.parse_args()

    library = Library(args.liberty)
    print(f"eco patch: {len(library.sequential)} sequential cells, {len(library.macros)} macros in Liberty", flush=True)
    new = Netlist(args.new, library)
    old = Netlist(args.old, library)
    print(f"eco patch: {len(new.cells)} cells in {args.new}, {len(old.cells)} in {args.old}")

    # Compare every endpoint's cone. A register that the old netlist lacks is added whole.
    new_points = new.endpoints()
    old_points = old.endpoints()
    added = sorted(name for name, (master, _) in new.cells.items()
                   if library.is_boundary(master) and name not in old.cells)
    removed = sorted(name for name, (master, _) in old.cells.items()
                     if library.is_boundary(master) and name not in new.cells)
    if removed:
        print("eco patch: FAIL, registers removed by the change: " + " ".join(removed))
        return 1
    changed = []
    exhaustive = 0
    for point, net in sorted(new_points.items()):
        if point[0] in added or not any(point[0].startswith(scope) for scope in args.scope):
            continue
        if point not in old_points:
            print(f"eco patch: FAIL, endpoint {point} is new on an existing cell")
            return 1
        if not functions_equal(new, net, old, old_points[point]):
            changed.append(point)
        elif len(new.support(net)) <= EXHAUSTIVE_SUPPORT:
            exhaustive += 1
    print(f"eco patch: {len(added)} registers added, {len(changed)} endpoints changed; of the unchanged ones, "
          f"{exhaustive} were compared on every input pattern and the rest on {RANDOM_PATTERNS} random patterns")

    # Clock, reset and output ports must not change: the patch has no rule for them
    for name, pin in changed:
        master = new.cells[name][0] if name else ""
        if name == "" or pin in ("CLK", "RESET_B") or master in library.clock_gates or master in library.macros:
            print(f"eco patch: FAIL, {name or 'port'} {pin} changed, which the patch does not handle")
            return 1

    # Gather the cones that drive the changed pins and the added registers' data pins
    targets = [(name, pin, new_points[(name, pin)]) for name, pin in changed]
    for name in added:
        master, pins = new.cells[name]
        if master in library.clock_gates or master in library.macros:
            print(f"eco patch: FAIL, added cell {name} ({master}) is no register")
            return 1
        for pin, net in pins.items():
            if not library.is_output(master, pin) and pin not in ("CLK", "RESET_B"):
                targets.append((name, pin, net))
    cone_cells = set()
    leaves = set()
    for _, _, net in targets:
        cells, cone_leaves = new.cone(net)
        cone_cells |= cells
        leaves |= cone_leaves

    # Name the patch's cells and nets after the new netlist's, with a prefix
    def patch_net(net):
        return db_name(args.prefix + net)

    with open(args.patch, "w") as patch:
        patch.write(f"# Functional ECO patch, generated by eco/1_1/eco_patch.py from {args.new} and {args.old}\n")
        patch.write("set eco_leaves {\n")
        for net in sorted(leaves):
            leaf = new.leaf(net)
            if leaf[0] == "none":
                print(f"eco patch: FAIL, net {net} has no driver in {args.new}")
                return 1
            if leaf[0] == "pin":
                leaf = ("added" if leaf[1] in added else "pin", db_name(leaf[1]), leaf[2])
            patch.write("    {" + " ".join(tcl_word(word) for word in (patch_net(net),) + leaf) + "}\n")
        patch.write("}\n")
        patch.write("set eco_cells {\n")
        for name in sorted(cone_cells):
            master, pins = new.cells[name]
            connections = " ".join(tcl_word(pin) + " " + tcl_word(patch_net(net)) for pin, net in sorted(pins.items()))
            patch.write(f"    {{{tcl_word(db_name(args.prefix + name))} {master} {{{connections}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_registers {\n")
        for name in added:
            master, pins = new.cells[name]
            connections = " ".join(tcl_word(pin) + " " + tcl_word(patch_net(net))
                                   for pin, net in sorted(pins.items()) if pin not in ("CLK", "RESET_B"))
            clock = pins.get("CLK", "")
            reset = pins.get("RESET_B", "")
            # Existing registers on the same clock and reset nets, whose clock and reset wiring the new one joins
            peers = sorted(other for other, (other_master, other_pins) in new.cells.items()
                           if other not in added and library.is_boundary(other_master)
                           and other_master in library.sequential
                           and other_pins.get("CLK") == clock and other_pins.get("RESET_B") == reset)
            if not peers:
                print(f"eco patch: FAIL, added register {name} shares its clock and reset with no other register")
                return 1
            patch.write(f"    {{{tcl_word(db_name(name))} {master} {{{connections}}} "
                        f"{{{' '.join(tcl_word(db_name(p)) for p in peers)}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_targets {\n")
        for name, pin, net in targets:
            if name in added:
                continue
            patch.write(f"    {{{tcl_word(db_name(name))} {pin} {tcl_word(patch_net(net))}}}\n")
        patch.write("}\n")

    if args.patched:
        swept = write_patched(old, new, sorted(cone_cells), added, targets, args.prefix, args.patched)
        print(f"eco patch: {args.patched} written, {swept} cells of {args.old} swept")

    with open(args.report, "w") as report:
        report.write(f"# Functional ECO patch from {args.old} to {args.new}\n")
        report.write(f"registers added: {len(added)}\n")
        for name in added:
            report.write(f"    {name} {new.cells[name][0]}\n")
        report.write(f"register pins whose cone changed: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"    {name} {pin}\n")
        report.write(f"cone cells copied: {len(cone_cells)}\n")
        report.write(f"leaf nets: {len(leaves)}\n")
    print(f"eco patch: {len(cone_cells)} cone cells, {len(leaves)} leaf nets, written to {args.patch}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
