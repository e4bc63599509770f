# Netlist, cell and placement readers

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
LIBERTY = os.path.join(KIT, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
CELL_LEF = os.path.join(KIT, "lef", "sg13g2_stdcell.lef")


def plain(name):
    """A Verilog or DEF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def read_netlist(path):
    """Instances of a flat netlist as {name: [master, {pin: net}]}."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            if pin.group(2).strip():
                pins[pin.group(1)] = plain(pin.group(2))
        instances[plain(name)] = [master, pins]
    if not instances:
        raise SystemExit(f"netlist: no instances in {path}")
    return instances


def read_cells(path=LIBERTY):
    """Pin directions and output functions of the kit's cells."""
    cells = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch)\s*\(", line):
            cell["sequential"] = True
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin:
            if match.group(1) == "output":
                cell["outputs"][pin] = None
            elif match.group(1) == "input":
                cell["inputs"].append(pin)
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and pin and pin in cell["outputs"]:
            cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over words of lanes, with MASK for the lane count."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"liberty function {text}")
        elif token == "!":
            value = f"(MASK & ~{primary()})"
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(MASK & ~{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"liberty function {text}")
    return result


class Netlist:
    """Drivers and loads of a netlist, with the combinational cone of any net."""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.refresh()

    def refresh(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = self.cells[master]["outputs"] if master in self.cells else {}
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"netlist: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, net):
        if net not in self.driver:
            return True
        master = self.instances[self.driver[net][0]][0]
        return master not in self.cells or self.cells[master]["sequential"]

    def cone(self, net):
        """Gates from the boundary nets to NET in evaluation order, and the boundary nets."""
        order, boundary, state = [], set(), {}
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(self.driver[current][0])
                state[current] = 2
                continue
            if current in state:
                if state[current] == 1:
                    raise SystemExit(f"netlist: loop through {current}")
                continue
            if self.is_boundary(current):
                boundary.add(current)
                state[current] = 2
                continue
            state[current] = 1
            stack.append((current, True))
            name = self.driver[current][0]
            master, pins = self.instances[name]
            for pin in self.cells[master]["inputs"]:
                if pin not in pins:
                    raise SystemExit(f"netlist: {name} pin {pin} is unconnected")
                stack.append((pins[pin], False))
        return order, boundary

    def evaluate(self, net, values, lanes):
        """NET's value in each lane, from the boundary nets' words in VALUES."""
        order, boundary = self.cone(net)
        missing = sorted(boundary - set(values))
        if missing:
            raise SystemExit(f"netlist: no value for {len(missing)} cone inputs, first {missing[0]}")
        mask = (1 << lanes) - 1
        nets = dict(values)
        compiled = {}
        for name in order:
            master, pins = self.instances[name]
            for pin, function in self.cells[master]["outputs"].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(compile_function(function), key[0], "eval")
                inputs = {input_pin: nets[pins[input_pin]] for input_pin in self.cells[master]["inputs"]}
                nets[pins[pin]] = eval(compiled[key], {"MASK": mask, "pins": inputs})
        return nets[net]


def read_def_places(path):
    """Placed instances of a DEF as {name: (master, x, y, orient)} in database units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                places[plain(name)] = (master, int(x), int(y), orient)
    if not places:
        raise SystemExit(f"def: no placed components in {path}")
    return places


def read_cell_sizes(path=CELL_LEF):
    """Width and height of each cell in microns."""
    sizes = {}
    macro = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes
