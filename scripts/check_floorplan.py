#!/usr/bin/env python3
"""Floorplan and scan check of a placed Thornbill-ECC layout."""

import argparse
import math
import os
import re
import sys

# Targets of the specification, section Floorplan and section Test, for each configuration. Release 4.0 adds
# the memory test to the drop-in outline, so its netlist fills the frozen core to 53.97%; the bound stands 1 point
# above it, where that layout routed with no overflow and no router violation. The compact outline holds release
# 4.0's netlist at 63.8% in at most 2,600,000 um2, with its core at 1.6:1 within 0.5%.
TARGETS = {
    "main": {"utilization": 0.53, "utilization_tolerance": 0.02, "aspect_tolerance": 0.01, "die_area_um2": None,
             "strip_channel_um": 20.0},
    "compact": {"utilization": 0.638, "utilization_tolerance": 0.01, "aspect_tolerance": 0.005,
                "die_area_um2": 2600000.0, "strip_channel_um": 40.0},
}
UTILIZATION_SHRINK = 0.15
ASPECT_RATIO = 1.6
STRIP_EAST_GAP_UM = 80.0
STRIP_EAST_TOLERANCE_UM = 5.0
MACRO_COUNT = 11
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal2"
SUPPLY_PINS = {"north": 3, "south": 2}
BAND_CLEARANCE_UM = 100.0

EDGE_PORTS = {
    "west": ["clk", "rst_n", "in_valid", "in_first", "in_data", "in_ready"],
    "east": ["out_valid", "out_first", "out_data", "out_status"],
    "north": ["pclk", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
              "irq"],
    "south": ["test_mode", "scan_en", "scan_in", "scan_out"],
}

# Direction in which the signal pins of a kit SRAM face, by DEF orientation (pins lie south in N)
PIN_SIDE = {"N": "south", "FN": "south", "S": "north", "FS": "north", "W": "east", "FE": "east", "E": "west",
            "FW": "west"}

BUFFER_MASTER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_MASTER = re.compile(r"^sg13g2_sdfrbpq?_\d$")
PLAIN_FLOP_MASTER = re.compile(r"^sg13g2_dfrbpq?_\d$")


class CheckError(Exception):
    """An input that cannot be read."""


def read_settings(path, settings=None):
    """Read the 'set NAME VALUE' lines of the flow settings, with $NAME and $::env(NAME) substituted, over any
    settings read before."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    settings = dict(settings or {})
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] in "{[":
            opening, closing = text[start], "}" if text[start] == "{" else "]"
            depth = 0
            for index in range(start, len(text)):
                depth += text[index] == opening
                depth -= text[index] == closing
                if depth == 0:
                    break
            else:
                raise CheckError(f"{path}: unbalanced value of {name}")
            value = text[start + 1:index]
            if opening == "[":
                if not value.startswith("list"):
                    position = index + 1
                    continue
                value = value[len("list"):]
            position = index + 1
        else:
            end = text.find("\n", start)
            value = text[start:end].strip()
            position = end
        value = re.sub(r"\$::env\((\w+)\)", lambda found: os.environ.get(found.group(1), ""), value)
        value = re.sub(r"\$(\w+)", lambda found: str(settings.get(found.group(1), found.group(0))), value)
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Return {master: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return sizes


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path, row_height):
        self.row_height = row_height
        if not os.path.isfile(path):
            raise CheckError(f"missing DEF {path}")
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.path = path
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES", required=False))

    def _section(self, text, name, required=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if required:
                raise CheckError(f"{self.path}: no {name} section")
            return ""
        return match.group(1)

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu,
                         y / self.dbu + (count_y - 1) * step_y / self.dbu + self.row_height))
        if not rows:
            raise CheckError(f"{self.path}: no rows")
        return rows

    def _components(self, section):
        components = {}
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            components[name] = (master, location)
        return components

    def _pins(self, section):
        pins = {}
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            ports = []
            for port in statement.split("+ PORT")[1:] or [statement]:
                layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \)", port)
                if not layers or not place:
                    continue
                x, y = int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu
                for layer, *corners in layers:
                    x0, y0, x1, y1 = (int(value) / self.dbu for value in corners)
                    ports.append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2))
            pins[name] = ports
        return pins

    def _nets(self, section):
        nets = {}
        for statement in section.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            connections = [(instance.replace("\\", ""), pin)
                           for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
            nets[name] = (connections, layers)
        return nets

    def _blockages(self, section):
        blockages = []
        for statement in section.split(";"):
            kind = re.search(r"- (PLACEMENT|LAYER (\S+))", statement)
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if kind and box:
                blockages.append((kind.group(2) or "PLACEMENT", "EXCEPTPGNET" in statement,
                                  tuple(int(value) / self.dbu for value in box.groups())))
        return blockages

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


class Checks:
    """Collect and print each check's outcome."""

    def __init__(self):
        self.failed = 0
        self.count = 0

    def record(self, name, passed, detail):
        self.count += 1
        self.failed += not passed
        print(f"check_floorplan: {name}: {'pass' if passed else 'FAIL'} {detail}", flush=True)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner, tolerance=0.001):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and inner[2] <= outer[2] + tolerance
            and inner[3] <= outer[3] + tolerance)


def macro_boxes(layout, sizes):
    """Return {name: (box, orientation, master)} of the placed block macros."""
    boxes = {}
    for name, (master, location) in layout.components.items():
        if not master.startswith("RM_IHPSG13_") or location is None:
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = ((x, y, x + width, y + height), orient, master)
    return boxes


def bus_bits(ports, name):
    bits = {}
    for port in ports:
        found = re.fullmatch(rf"{name}\[(\d+)\]", port)
        if found:
            bits[int(found.group(1))] = port
    return [bits[index] for index in sorted(bits)]


def check_settings(checks, settings, targets):
    try:
        utilization = float(settings["core_utilization"])
        aspect = float(settings["aspect_ratio"])
        chains = int(settings["scan_chains"])
        channel = float(settings["strip_channel"])
        east_gap = float(settings["strip_east_gap"])
        layers = (settings["min_routing_layer"], settings["max_routing_layer"])
        clock_layers = (settings["min_clock_layer"], settings["max_routing_layer"])
    except (KeyError, ValueError) as error:
        raise CheckError(f"settings: missing or unreadable {error}")
    checks.record("settings", utilization == targets["utilization"] and aspect == ASPECT_RATIO and chains == SCAN_CHAINS
                  and channel == targets["strip_channel_um"] and abs(east_gap - STRIP_EAST_GAP_UM) <= STRIP_EAST_TOLERANCE_UM
                  and all(layer in SIGNAL_LAYERS for layer in layers + clock_layers)
                  and layers[1] == clock_layers[1] == SIGNAL_LAYERS[-1],
                  f"utilization {utilization}, aspect {aspect}, {chains} chains, channel {channel} um, "
                  f"east gap {east_gap} um, signals {layers[0]} to {layers[1]}, clocks {clock_layers[0]} to "
                  f"{clock_layers[1]}")


def check_outline(checks, floorplan, sizes, targets):
    core = floorplan.core()
    width, height = core[2] - core[0], core[3] - core[1]
    missing = sorted({master for master, _ in floorplan.components.values() if master not in sizes})
    if missing:
        raise CheckError(f"no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    utilization = area / (width * height)
    # The core was fixed at the RTL freeze of release 1.0 from 53% and is kept for the drop-in releases, so a
    # netlist that shrank since fills it less, and one that grew fills it more. One more than 2 points past the
    # freeze's figure fails, and so does one that shrank by more than 15%, which would call for a new outline.
    highest = targets["utilization"] + targets["utilization_tolerance"]
    lowest = targets["utilization"] * (1 - UTILIZATION_SHRINK)
    checks.record("utilization", lowest <= utilization <= highest,
                  f"{100 * utilization:.2f}% of a {width:.1f} x {height:.1f} um core at the floorplan, "
                  f"within {100 * lowest:.1f}% to {100 * highest:.1f}%")
    aspect_tolerance = ASPECT_RATIO * targets["aspect_tolerance"]
    die_area = (floorplan.die[2] - floorplan.die[0]) * (floorplan.die[3] - floorplan.die[1])
    largest = targets["die_area_um2"]
    checks.record("outline", abs(width / height - ASPECT_RATIO) <= aspect_tolerance and (largest is None or die_area <= largest),
                  f"{width / height:.3f}:1, long west to east, within {aspect_tolerance:.3f} of {ASPECT_RATIO}; die "
                  f"{die_area:,.0f} um2" + (f", at most {largest:,.0f}" if largest else ""))


def check_macros(checks, layout, sizes, settings, targets):
    boxes = macro_boxes(layout, sizes)
    core = layout.core()
    faults = []
    if len(boxes) != MACRO_COUNT:
        faults.append(f"{len(boxes)} macros placed")
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name][0]
        if not contains(core, box):
            faults.append(f"{name} leaves the core")
        for other in names[index + 1:]:
            if overlaps(box, boxes[other][0]):
                faults.append(f"{name} overlaps {other}")

    # Strips: pairs on one row, the channel between them, the east gap, the top strip on the north edge
    two_port = sorted((box for box, _, master in boxes.values() if "_2P_" in master), key=lambda box: (-box[1], box[0]))
    strips = [two_port[index:index + 2] for index in range(0, len(two_port) - 1, 2)]
    for west, east in strips:
        if abs(west[1] - east[1]) > 0.01 or abs(east[0] - west[2] - targets["strip_channel_um"]) > 0.01:
            faults.append(f"strip at y {west[1]:.2f} is not a pair with a {targets['strip_channel_um']} um channel")
        if abs(core[2] - east[2] - STRIP_EAST_GAP_UM) > STRIP_EAST_TOLERANCE_UM:
            faults.append(f"strip at y {west[1]:.2f} lies {core[2] - east[2]:.1f} um from the east edge")
    if strips and abs(strips[0][0][3] - core[3]) > 0.01:
        faults.append("the north strip is not on the north edge")
    checks.record("macro placement", not faults, "; ".join(faults[:6]) or f"{len(boxes)} macros, {len(strips)} strips")

    # Each macro's signal pins face a band: free core on that side for the band's depth
    faults = []
    for name, (box, orient, master) in sorted(boxes.items()):
        side = PIN_SIDE.get(orient)
        if side is None:
            faults.append(f"{name} has orientation {orient}")
            continue
        clearance = {
            "south": (box[0], box[1] - BAND_CLEARANCE_UM, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + BAND_CLEARANCE_UM),
            "east": (box[2], box[1], box[2] + BAND_CLEARANCE_UM / 2, box[3]),
            "west": (box[0] - BAND_CLEARANCE_UM / 2, box[1], box[0], box[3]),
        }[side]
        inside = contains(core, clearance)
        blocked = [other for other, (other_box, _, _) in boxes.items() if other != name
                   and overlaps(clearance, other_box)]
        if not inside or blocked:
            faults.append(f"{name} ({orient}) has its pins {side} against {'the edge' if not inside else blocked[0]}")
    symbol = [name for name, (_, _, master) in boxes.items() if "_1P_" in master]
    if len(strips) == 5 and symbol:
        box = boxes[symbol[0]][0]
        band = (strips[3][0][3], strips[2][0][1])
        if not (band[0] <= (box[1] + box[3]) / 2 <= band[1] and box[2] < strips[0][0][0]):
            faults.append(f"{symbol[0]} is not in the west column beside band 2")
    checks.record("macro orientation", not faults, "; ".join(faults[:6]) or "every macro faces a band")

    # Keep-outs: no cell in a halo or channel, and no signal on Metal5 over a strip
    halo = float(settings.get("macro_halo", "0"))
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box, _, _ in boxes.values()]
    intruders = []
    for name, (master, location) in layout.components.items():
        if location is None or master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    uncovered = [name for name, (box, _, master) in boxes.items() if "_2P_" in master and not any(
        layer == "Metal5" and except_supply and contains(blockage, box) for layer, except_supply, blockage in layout.blockages)]
    checks.record("keep-outs", not intruders and not uncovered,
                  f"{len(intruders)} cells in a {halo} um halo or channel"
                  + (f" (such as {intruders[0]})" if intruders else "")
                  + f", {len(uncovered)} strip macros without a Metal5 signal blockage")


def check_pins(checks, layout):
    x0, y0, x1, y1 = layout.die
    tolerance = 2.0
    sides = {}
    faults = []
    for name, ports in layout.pins.items():
        for layer, x, y in ports:
            if abs(x - x0) <= tolerance:
                side = "west"
            elif abs(x - x1) <= tolerance:
                side = "east"
            elif abs(y - y1) <= tolerance + 10:
                side = "north"
            elif abs(y - y0) <= tolerance + 10:
                side = "south"
            else:
                faults.append(f"{name} lies off the die edge")
                continue
            sides.setdefault(name, []).append((side, layer, x, y))

    # Signal pins on their edge and layers
    for side, bases in EDGE_PORTS.items():
        for name in layout.pins:
            base = name.split("[")[0]
            if base in bases:
                found = sides.get(name, [])
                if len(found) != 1 or found[0][0] != side:
                    faults.append(f"{name} is not on the {side} edge")
                elif found[0][1] not in SIGNAL_LAYERS:
                    faults.append(f"{name} is on {found[0][1]}")
    expected = {base for bases in EDGE_PORTS.values() for base in bases}
    for name in layout.pins:
        if name.split("[")[0] not in expected and name not in ("VDD", "VSS"):
            faults.append(f"{name} is an unexpected port")
    for base in expected:
        if not any(name.split("[")[0] == base for name in layout.pins):
            faults.append(f"port {base} is missing")

    # Bit order: low words in the upper half from the north, buses in order along north and south
    middle = (y0 + y1) / 2
    for bus in ("in_data", "out_data"):
        bits = bus_bits(layout.pins, bus)
        heights = [sides[bit][0][3] for bit in bits if bit in sides]
        if len(bits) != 64 or len(heights) != 64:
            faults.append(f"{bus} has {len(heights)} of 64 placed bits")
            continue
        if not all(height > middle for height in heights[:32]) or not all(height < middle for height in heights[32:]):
            faults.append(f"{bus}[31:0] is not in the upper half and {bus}[63:32] in the lower")
        if any(later >= earlier for earlier, later in zip(heights, heights[1:]) if not
               (earlier > middle > later)):
            faults.append(f"{bus} bits are out of order")
    for bus in ("paddr", "pwdata", "prdata", "scan_in", "scan_out"):
        places = [sides[bit][0][2] for bit in bus_bits(layout.pins, bus) if bit in sides]
        if any(later <= earlier for earlier, later in zip(places, places[1:])):
            faults.append(f"{bus} bits are out of order")
    checks.record("signal pins", not faults, "; ".join(faults[:6]) or f"{len(layout.pins) - 2} ports on their edges in order")

    # Supply pins: TopMetal2, three north and two south for each rail
    faults = []
    for rail in ("VDD", "VSS"):
        found = sides.get(rail, [])
        for side, count in SUPPLY_PINS.items():
            placed = [pin for pin in found if pin[0] == side and pin[1] == SUPPLY_PIN_LAYER]
            if len(placed) != count:
                faults.append(f"{rail} has {len(placed)} {SUPPLY_PIN_LAYER} pins {side}, not {count}")
        if len(found) != sum(SUPPLY_PINS.values()):
            faults.append(f"{rail} has {len(found)} pins in all")
    checks.record("supply pins", not faults, "; ".join(faults) or "five TopMetal2 pins a rail, three north and two south")


def check_scan(checks, layout):
    masters = {name: master for name, (master, _) in layout.components.items()}
    plain = [name for name, master in masters.items() if PLAIN_FLOP_MASTER.match(master)]
    scan = {name for name, master in masters.items() if SCAN_MASTER.match(master)}
    loads = {}
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            if (instance in scan and pin == "Q") or (BUFFER_MASTER.match(masters.get(instance, "")) and pin == "X"):
                output_net[instance] = net
            elif INVERTER_MASTER.match(masters.get(instance, "")) and pin == "Y":
                output_net[instance] = net
    port_net = {}
    for net, (connections, _) in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net

    def successors(net, depth=0, inverted=False):
        """Scan inputs and scan outputs that a net reaches directly, through buffers or through inverter pairs."""
        found = []
        for instance, pin in loads.get(net, []):
            master = masters.get(instance, "")
            if instance == "PIN" and pin.startswith("scan_out["):
                found.append(("port" if not inverted else "inverted", pin))
            elif instance in scan and pin == "SCD":
                found.append(("flop" if not inverted else "inverted", instance))
            elif pin == "A" and BUFFER_MASTER.match(master) and depth < 32:
                found.extend(successors(output_net.get(instance), depth + 1, inverted))
            elif pin == "A" and INVERTER_MASTER.match(master) and depth < 32:
                found.extend(successors(output_net.get(instance), depth + 1, not inverted))
        return found

    lengths = []
    visited = set()
    faults = []
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            faults.append(f"scan_in[{chain}] drives nothing")
            lengths.append(0)
            continue
        net, flops, end = start, [], None
        while end is None:
            found = successors(net)
            if len(found) != 1:
                faults.append(f"chain {chain} forks or stops after {len(flops)} flops")
                break
            kind, name = found[0]
            if kind == "inverted":
                faults.append(f"chain {chain} reaches {name} through an odd number of inverters")
                break
            if kind == "port":
                end = name
            elif name in visited:
                faults.append(f"chain {chain} meets {name} twice")
                break
            else:
                visited.add(name)
                flops.append(name)
                net = output_net.get(name)
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {end}")
        if flops and re.search(r"sync_stage\[0\]", flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
        lengths.append(len(flops))
    unchained = len(scan - visited)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    checks.record("scan chains", not faults and not plain and not unchained and balanced,
                  f"lengths {lengths}, {unchained} scan flops outside the chains, {len(plain)} plain flops"
                  + (f"; {'; '.join(faults[:4])}" if faults else ""))


def check_layers(checks, layout):
    above = sorted({net for net, (_, layers) in layout.nets.items()
                    if any(layer not in SIGNAL_LAYERS for layer in layers)})
    checks.record("routing layers", not above,
                  f"{len(above)} signal nets above {SIGNAL_LAYERS[-1]}" + (f" (such as {above[0]})" if above else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", help="flow settings, each file over the ones before "
                        "(default flow/settings.tcl)")
    parser.add_argument("--config", choices=sorted(TARGETS), default="main", help="the targets of this configuration")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        settings = {}
        for path in arguments.settings or ["flow/settings.tcl"]:
            settings = read_settings(path, settings)
        targets = TARGETS[arguments.config]
        print(f"check_floorplan: configuration {arguments.config}", flush=True)
        lefs = [settings.get("tech_lef", ""), settings.get("cell_lef", "")] + settings.get("macro_lefs", "").split()
        print(f"check_floorplan: reading {arguments.floorplan} and {arguments.placed}", flush=True)
        sizes = read_lef_sizes([path for path in lefs if path])
        row_height = float(settings["row_height"])
        floorplan = Layout(arguments.floorplan, row_height)
        placed = Layout(arguments.placed, row_height)
        check_settings(checks, settings, targets)
        check_outline(checks, floorplan, sizes, targets)
        check_macros(checks, placed, sizes, settings, targets)
        check_pins(checks, placed)
        check_scan(checks, placed)
        check_layers(checks, placed)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error}", flush=True)
        return 2
    print(f"{checks.count - checks.failed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
