#!/usr/bin/env python3
"""Scan chain listing for the tester."""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict, deque

GENERATOR = "scripts/scan_description.py"


class DescriptionError(Exception):
    pass


def log(text):
    print(f"scan description: {text}", flush=True)


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\w+\[\d+:\d+\]|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """The library as a tree of groups with their simple attributes."""
    with open(path) as handle:
        tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise DescriptionError(f"{path}: unbalanced braces")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            # Some kit files leave out the semicolon, so a value is one token
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            end = tokens.index(")", index + 2)
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        elif token == ";":
            index += 1
        else:
            raise DescriptionError(f"{path}: cannot read the Liberty statement at '{token} {following}'")
    if len(stack) != 1:
        raise DescriptionError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.scan_in = None
        self.scan_enable = None
        self.test_enable = None


def read_cells(paths):
    cells = {}
    for path in paths:
        log(f"reading {path}")
        root = parse_liberty(path)
        for library in root.children("library"):
            for group in library.children("cell"):
                cell = Cell(group.args[0])
                for pin in group.children("pin"):
                    for pin_name in (re.sub(r"\[[\d:]+\]$", "", arg) for arg in pin.args):
                        cell.directions[pin_name] = pin.attributes.get("direction", "")
                        if "function" in pin.attributes:
                            cell.functions[pin_name] = pin.attributes["function"].replace(" ", "")
                        if pin.attributes.get("clock_gate_test_pin") == "true":
                            cell.test_enable = pin_name
                for bus in group.children("bus"):
                    cell.directions[bus.args[0]] = bus.attributes.get("direction", "")
                if "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock gate"
                elif group.children("ff") or group.children("ff_bank"):
                    cell.kind = "flop"
                elif group.children("latch") or group.children("latch_bank"):
                    cell.kind = "latch"
                elif any(direction == "output" for direction in cell.directions.values()) and not cell.functions:
                    cell.kind = "macro"
                for test_cell in group.children("test_cell"):
                    for pin in test_cell.children("pin"):
                        signal = pin.attributes.get("signal_type", "")
                        if signal == "test_scan_in":
                            cell.scan_in = pin.args[0]
                        elif signal == "test_scan_enable":
                            cell.scan_enable = pin.args[0]
                if cell.kind == "logic":
                    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
                    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
                    if not inputs and all(cell.functions.get(pin) in ("0", "1", "1'b0", "1'b1") for pin in outputs):
                        cell.kind = "constant"
                    elif len(inputs) == 1 and len(outputs) == 1:
                        function = cell.functions.get(outputs[0], "")
                        if function == inputs[0]:
                            cell.kind = "buffer"
                        elif function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                            cell.kind = "inverter"
                    if not outputs:
                        cell.kind = "no output"
                cells[cell.name] = cell
    if not any(cell.scan_in for cell in cells.values()):
        raise DescriptionError("no Liberty file describes a scan flop (a test_cell with a scan input)")
    return cells


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},;:\[\]]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.buses = {}


def bus_bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_netlist(path):
    """One flat module: its ports and its instances with each pin's nets."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    netlist = Netlist()
    tokens = VERILOG_TOKEN.findall(text)
    leftover = VERILOG_TOKEN.sub("", text).split()
    if leftover:
        raise DescriptionError(f"{path}: cannot read '{leftover[0]}'")
    index = 0

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            if netlist.module is not None:
                raise DescriptionError(f"{path}: more than one module; a flat netlist is expected")
            netlist.module = net_name(tokens[index + 1])
            index = statement_end(index) + 1
        elif token == "endmodule":
            index += 1
        elif token in ("input", "output", "inout", "wire"):
            end = statement_end(index)
            words = tokens[index + 1:end]
            bits = None
            if words and words[0] == "[":
                msb, lsb = int(words[1]), int(words[3])
                words = words[5:]
                bits = (msb, lsb)
            for word in words:
                if word == ",":
                    continue
                name = net_name(word)
                names = bus_bits(name, *bits) if bits else [name]
                if bits:
                    netlist.buses[name] = names
                if token == "input":
                    netlist.inputs.update(names)
                elif token == "output":
                    netlist.outputs.update(names)
                elif token == "inout":
                    raise DescriptionError(f"{path}: inout port {name} is not expected in this netlist")
            index = end + 1
        elif token == "assign":
            raise DescriptionError(f"{path}: assign statements are not expected in a layout netlist")
        else:
            cell = net_name(token)
            name = net_name(tokens[index + 1])
            if tokens[index + 2] != "(":
                raise DescriptionError(f"{path}: cannot read the statement at '{token} {tokens[index + 1]}'")
            end = statement_end(index)
            connections = {}
            cursor = index + 3
            while cursor < end - 1:
                if tokens[cursor] == ",":
                    cursor += 1
                    continue
                if tokens[cursor] != "." or tokens[cursor + 2] != "(":
                    raise DescriptionError(f"{path}: instance {name} has a connection by order, not by name")
                pin = tokens[cursor + 1]
                depth = 0
                nets = []
                cursor += 2
                while True:
                    word = tokens[cursor]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif word not in ("{", "}", ","):
                        nets.append(net_name(word))
                    cursor += 1
                connections[pin] = [netlist.buses.get(net, [net]) for net in nets]
                connections[pin] = [bit for group in connections[pin] for bit in group]
                cursor += 1
            if name in netlist.instances:
                raise DescriptionError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (cell, connections)
            index = end + 1
    if netlist.module is None:
        raise DescriptionError(f"{path}: no module")
    return netlist


# Connectivity

def is_constant(net):
    return bool(re.fullmatch(r"\d+'[bBhH][0-9a-fA-FxXzZ_]+", net))


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise DescriptionError(f"no Liberty file has the cell {missing[0]} ({len(missing)} cells unknown)")
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, nets in connections.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise DescriptionError(f"instance {name}: {cell_name} has no pin {pin}")
                for net in nets:
                    if is_constant(net):
                        continue
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    elif direction == "input":
                        self.loads[net].append((name, pin))
        for net in netlist.inputs:
            self.drivers[net].append((None, net))
        for net in netlist.outputs:
            self.loads[net].append((None, net))

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def output_net(self, instance):
        cell = self.cell_of(instance)
        for pin, nets in self.netlist.instances[instance][1].items():
            if cell.directions.get(pin) == "output" and nets:
                return nets[0]
        return None

    def single_input(self, instance):
        cell = self.cell_of(instance)
        for pin, nets in self.netlist.instances[instance][1].items():
            if cell.directions.get(pin) == "input":
                return nets[0]
        return None

    def source_of(self, net):
        """Follow buffers and inverters back from a net: the first other driver and the inversion on the way."""
        inverted = 0
        seen = set()
        while True:
            if is_constant(net):
                return ("constant", net), inverted
            if net in seen:
                raise DescriptionError(f"net {net} lies on a loop of buffers")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers", net), inverted
            instance, pin = drivers[0]
            if instance is None:
                return ("port", pin), inverted
            kind = self.cell_of(instance).kind
            if kind not in ("buffer", "inverter"):
                return (kind, instance), inverted
            inverted ^= kind == "inverter"
            net = self.single_input(instance)

    def scan_successors(self, net, scan_in_pins, scan_outputs):
        """Scan inputs and scan output ports reached from a net through buffers and inverters, with their
        inversion. Functional loads, output ports among them, are passed over."""
        found = []
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            current, inverted = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    if pin in scan_outputs:
                        found.append(("port", pin, inverted))
                    continue
                cell = self.cell_of(instance)
                if cell.kind in ("buffer", "inverter"):
                    queue.append((self.output_net(instance), inverted ^ (cell.kind == "inverter")))
                elif (instance, pin) in scan_in_pins:
                    found.append(("flop", instance, inverted))
        return found


# Chains

def trace_chains(design, chain_count, failures):
    scan_flops = {name for name, (cell, _) in design.netlist.instances.items() if design.cells[cell].scan_in}
    scan_in_pins = {(name, design.cell_of(name).scan_in) for name in scan_flops}
    scan_outputs = set(design.netlist.buses["scan_out"])
    chains = []
    owner = {}
    for chain in range(chain_count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members = []
        net = port_in
        inverted = 0
        ended = False
        while not ended:
            successors = design.scan_successors(net, scan_in_pins, scan_outputs)
            where = members[-1][0] if members else port_in
            if not successors:
                failures.append(f"chain {chain} stops at {where}, which reaches no scan input and not {port_out}")
                break
            if len(successors) > 1:
                names = ", ".join(name for _, name, _ in successors[:4])
                failures.append(f"chain {chain} forks at {where}, which reaches {len(successors)} scan inputs or "
                                f"ports ({names}), so a flop behind it would be listed twice")
                break
            kind, name, step = successors[0]
            inverted ^= step
            if kind == "port":
                if name != port_out:
                    failures.append(f"chain {chain} runs from {port_in} to {name}, not to {port_out}")
                else:
                    ended = True
                break
            if name in owner:
                failures.append(f"flop {name} is listed twice: at position {owner[name][1]} of chain {owner[name][0]} "
                                f"and at position {len(members) + 1} of chain {chain}")
                break
            owner[name] = (chain, len(members) + 1)
            members.append((name, inverted))
            net = design.output_net(name)
            if net is None:
                failures.append(f"chain {chain} stops at {name}, whose output is not connected")
                break
        if ended and not members:
            failures.append(f"chain {chain} runs from {port_in} to {port_out} through no flop")
            ended = False
        chains.append({"chain": chain, "scan_in": port_in, "scan_out": port_out, "flops": members,
                       "output_inverted": inverted, "complete": ended})
        log(f"chain {chain}: {len(members)} flops" + ("" if ended else ", broken"))
    missing = sorted(scan_flops - set(owner))
    for name in missing[:20]:
        failures.append(f"scan flop {name} is on no chain")
    if len(missing) > 20:
        failures.append(f"{len(missing) - 20} more scan flops are on no chain")
    return chains, scan_flops


def check_spares(design, chains, spares, failures):
    """Spare flops stand at the ends of the chains, behind every other flop of theirs, and drive only the chain."""
    found = set()
    for chain in chains:
        names = [name for name, _ in chain["flops"]]
        marks = [name in spares for name in names]
        chain["spares"] = sum(marks)
        found.update(name for name in names if name in spares)
        if True in marks and False in marks[marks.index(True):]:
            first = names[marks.index(True)]
            later = next(name for name, mark in zip(names[marks.index(True):], marks[marks.index(True):]) if not mark)
            failures.append(f"chain {chain['chain']}: spare flop {first} stands ahead of {later}, "
                            "so the chain does not end in its spares")
    for name in sorted(spares - found):
        failures.append(f"spare flop {name} stands on no chain")
    for name in sorted(spares):
        queue = deque([design.output_net(name)])
        seen = set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                if instance is None:
                    if not pin.startswith("scan_out["):
                        failures.append(f"spare flop {name} drives the port {pin}")
                    continue
                cell = design.cell_of(instance)
                if cell.kind in ("buffer", "inverter"):
                    queue.append(design.output_net(instance))
                elif pin != cell.scan_in:
                    failures.append(f"spare flop {name} drives {instance}/{pin}, which is no scan input")


def check_enables(design, scan_flops, failures):
    """Every scan flop's scan enable and every clock gate's test enable must come from scan_en without inversion."""
    gates = []
    wrong = []
    for name, (cell_name, _) in sorted(design.netlist.instances.items()):
        cell = design.cells[cell_name]
        pin = cell.scan_enable if name in scan_flops else cell.test_enable if cell.kind == "clock gate" else None
        if pin is None:
            if cell.kind == "clock gate":
                wrong.append(f"clock gate {name} ({cell_name}) has no test enable pin in its Liberty")
            continue
        net = design.pin_net(name, pin)
        source, inverted = design.source_of(net) if net else (("unconnected", pin), 0)
        if source != ("port", "scan_en") or inverted:
            what = "clock gate" if cell.kind == "clock gate" else "scan flop"
            polarity = " through an odd number of inverters" if inverted else ""
            wrong.append(f"{what} {name}: {pin} comes from {source[0]} {source[1]}{polarity}, not from scan_en")
        if cell.kind == "clock gate":
            gates.append(name)
    failures.extend(wrong[:20])
    if len(wrong) > 20:
        failures.append(f"{len(wrong) - 20} more enables do not come from scan_en")
    return gates


def compare_report(path, chains, failures):
    """The stitch stage's chain report must agree with the traced chains in length and ends."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) not in (8, 10) or words[0] != "chain" or words[2] != "flops" or words[4] != "first" \
                    or words[6] != "last" or (len(words) == 10 and words[8] != "spares"):
                raise DescriptionError(f"{path}:{number}: cannot read '{line.strip()}'")
            spares = int(words[9]) if len(words) == 10 else 0
            listed[int(words[1])] = (int(words[3]), words[5].replace("\\", ""), words[7].replace("\\", ""), spares)
    for chain in chains:
        entry = listed.pop(chain["chain"], None)
        if entry is None:
            failures.append(f"chain {chain['chain']} is missing from {path}")
            continue
        flops = [name for name, _ in chain["flops"]]
        length, first, last, spares = entry
        if not chain["complete"]:
            continue
        if length != len(flops) or first != flops[0] or last != flops[-1]:
            failures.append(f"chain {chain['chain']}: {path} gives {length} flops from {first} to {last}, "
                            f"the netlist {len(flops)} from {flops[0]} to {flops[-1]}")
        elif spares != chain["spares"]:
            failures.append(f"chain {chain['chain']}: {path} gives {spares} spare flops, the netlist {chain['spares']}")
    for chain in sorted(listed):
        failures.append(f"{path} lists chain {chain}, which the netlist does not have")


# Logic that scan cannot reach

def shadow_logic(design):
    """Cells observed only by macros, cells driven only from macros, and flops that capture macro outputs."""
    instances = design.netlist.instances
    kinds = {name: design.cells[cell].kind for name, (cell, _) in instances.items()}
    logic = {name for name, kind in kinds.items() if kind in ("logic", "buffer", "inverter", "clock gate")}

    def inputs_of(name):
        cell = design.cell_of(name)
        return [net for pin, nets in instances[name][1].items() if cell.directions.get(pin) == "input"
                for net in nets if not is_constant(net)]

    def outputs_of(name):
        cell = design.cell_of(name)
        return [net for pin, nets in instances[name][1].items() if cell.directions.get(pin) == "output" for net in nets]

    # Observed: reaches a flop, a latch or an output port
    observed = set()
    queue = deque()
    for net, loads in design.loads.items():
        if any(instance is None or kinds[instance] in ("flop", "latch") for instance, _ in loads):
            queue.append(net)
    seen_nets = set()
    while queue:
        net = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, _ in design.drivers.get(net, []):
            if instance in logic and instance not in observed:
                observed.add(instance)
                queue.extend(inputs_of(instance))
    unobserved = logic - observed
    macro_observed = {name for name in unobserved
                      if any(design.loads.get(net) for net in outputs_of(name))}

    # Controlled: reached from a flop, a latch or an input port
    controlled = set()
    queue = deque(net for net, drivers in design.drivers.items()
                  if any(instance is None or kinds[instance] in ("flop", "latch") for instance, _ in drivers))
    seen_nets = set()
    while queue:
        net = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, _ in design.loads.get(net, []):
            if instance in logic and instance not in controlled:
                controlled.add(instance)
                queue.extend(outputs_of(instance))
    macro_outputs = {net for net, drivers in design.drivers.items()
                     if any(instance is not None and kinds[instance] == "macro" for instance, _ in drivers)}
    from_macro = set()
    queue = deque(macro_outputs)
    seen_nets = set()
    while queue:
        net = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for instance, _ in design.loads.get(net, []):
            if instance in logic and instance not in from_macro:
                from_macro.add(instance)
                queue.extend(outputs_of(instance))
    macro_driven = (logic - controlled) & from_macro

    # Flops whose data input lies in a macro output's cone
    capturing = set()
    for name, kind in kinds.items():
        if kind not in ("flop", "latch"):
            continue
        for pin, nets in instances[name][1].items():
            if pin == design.cell_of(name).scan_in or design.cell_of(name).directions.get(pin) != "input":
                continue
            if any(net in seen_nets for net in nets if not is_constant(net)):
                capturing.add(name)
    return {
        "observed only by macros": sorted(macro_observed),
        "driven only by macros": sorted(macro_driven),
        "capturing macro outputs": sorted(capturing),
        "that drive nothing": sorted(unobserved - macro_observed),
    }


# Listing

def write_listing(path, netlist_path, chains_path, digest, chains, counts, shadow, gates, macros, spares):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [
        "# Thornbill-ECC scan chains",
        f"# generator {GENERATOR}",
        f"# netlist {os.path.relpath(netlist_path)} sha256 {digest}",
        f"# chain report {os.path.relpath(chains_path) if chains_path else 'none'}"
        f"{', agreeing in lengths and ends' if chains_path else ''}",
        f"# chains {len(chains)}, scan flops {sum(len(chain['flops']) for chain in chains)}, longest chain {longest}",
        "# Position 1 takes its scan input from scan_in, the last position drives scan_out. After a full load the",
        "# first bit shifted in sits in the last position, and it is the first bit to appear at scan_out.",
        "# inv 1 marks a flop that holds the complement of the bit applied at scan_in.",
        "# spare marks a spare flop, whose D input is tied low, so it captures 0.",
        "",
        "summary",
    ]
    for label, value in counts:
        lines.append(f"  {label}: {value}")
    lines.append(f"  clock gates with their test enable on scan_en: {len(gates)}")
    lines.append(f"  macros: {len(macros)}")
    for label, names in shadow.items():
        lines.append(f"  cells {label}: {len(names)}" if label != "capturing macro outputs"
                     else f"  flops {label}: {len(names)}")
    lines.append("")
    for chain in chains:
        lines.append(f"chain {chain['chain']} in {chain['scan_in']} out {chain['scan_out']} length {len(chain['flops'])}"
                     f" out_inverted {chain['output_inverted']} spares {chain['spares']}")
        for position, (name, inverted) in enumerate(chain["flops"], 1):
            lines.append(f"  {position:4d} inv {inverted} {name}" + (" spare" if name in spares else ""))
        lines.append("")
    lines.append("spare flops")
    for chain in chains:
        lines.extend(f"  {name} chain {chain['chain']} position {position}"
                     for position, (name, _) in enumerate(chain["flops"], 1) if name in spares)
    lines.append("")
    lines.append("clock gates")
    lines.extend(f"  {name}" for name in gates)
    lines.append("")
    lines.append("macros")
    lines.extend(f"  {name}" for name in macros)
    lines.append("")
    lines.append("flops capturing macro outputs")
    lines.extend(f"  {name}" for name in shadow["capturing macro outputs"])
    temporary = f"{path}.new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the final layout's netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty files")
    parser.add_argument("--chains", help="the stitch stage's chain report, compared with the netlist")
    parser.add_argument("--output", help="the listing; written only when every check passes")
    parser.add_argument("--spare", action="append", default=[],
                        help="name pattern of spare flops, which stand at the chains' ends and drive only the chain")
    args = parser.parse_args()

    if args.output and os.path.exists(args.output):
        os.remove(args.output)
    failures = []
    try:
        cells = read_cells(args.liberty)
        log(f"reading {args.netlist}")
        with open(args.netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        netlist = parse_netlist(args.netlist)
        design = Design(netlist, cells)
        log(f"module {netlist.module}, {len(netlist.instances)} instances, sha256 {digest[:16]}")

        # Chains from the port widths
        chain_count = len(netlist.buses.get("scan_in", []))
        if chain_count == 0 or chain_count != len(netlist.buses.get("scan_out", [])):
            raise DescriptionError("the netlist needs scan_in and scan_out buses of one width")
        chains, scan_flops = trace_chains(design, chain_count, failures)
        gates = check_enables(design, scan_flops, failures)

        # Flops and latches that no chain can hold
        kinds = defaultdict(list)
        for name, (cell_name, _) in netlist.instances.items():
            kinds[cells[cell_name].kind].append(name)
        spares = sorted(name for name in kinds["flop"]
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare))
        check_spares(design, chains, set(spares), failures)
        if args.chains:
            compare_report(args.chains, chains, failures)
        plain = sorted(set(kinds["flop"]) - scan_flops)
        for name in plain[:20]:
            failures.append(f"flop {name} ({netlist.instances[name][0]}) is no scan flop, so no chain holds it")
        for name in sorted(kinds["latch"])[:20]:
            failures.append(f"latch {name} ({netlist.instances[name][0]}) is on no chain")
        if not scan_flops:
            failures.append("the netlist has no scan flop")

        log("tracing the logic that only macros observe or drive")
        shadow = shadow_logic(design)
        for label, names in shadow.items():
            log(f"{len(names)} {'flops' if label.startswith('capturing') else 'cells'} {label}")
    except (DescriptionError, OSError) as error:
        log(f"FAIL, {error}")
        return 1

    if failures:
        for failure in failures:
            log(f"FAIL, {failure}")
        log(f"FAIL, {len(failures)} findings; no listing written")
        return 1
    counts = [
        ("flops in the netlist", len(kinds["flop"])),
        ("scan flops on a chain", sum(len(chain["flops"]) for chain in chains)),
        ("spare flops, at the chains' ends", len(spares)),
        ("flops on no chain", len(kinds["flop"]) - sum(len(chain["flops"]) for chain in chains)),
        ("latches", len(kinds["latch"])),
        ("logic cells and clock gates", sum(len(kinds[kind]) for kind in ("logic", "buffer", "inverter", "clock gate"))),
    ]
    if args.output:
        write_listing(args.output, args.netlist, args.chains, digest, chains, counts, shadow, sorted(gates),
                      sorted(kinds["macro"]), set(spares))
        log(f"wrote {args.output}")
    lengths = sorted(len(chain["flops"]) for chain in chains)
    log(f"PASS, {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops from scan_in to scan_out, "
        f"{counts[1][1]} scan flops with {len(spares)} spares at the ends, none twice, none missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
