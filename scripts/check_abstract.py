#!/usr/bin/env python3
"""Abstract check against the final layout."""

import argparse
import re
import sys

from layout_files import LayoutError, read_def, read_lef

# Edge of the die on which each signal pin is placed
EDGES = [
    ("west", r"clk|rst_n|in_valid|in_first|in_data\[\d+\]|in_ready"),
    ("east", r"out_valid|out_first|out_data\[\d+\]|out_status\[\d+\]"),
    ("north", r"pclk|presetn|psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr|irq"),
    ("south", r"scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode"),
]
SUPPLY_PINS = {"VDD": ("POWER", {"north": 3, "south": 2}), "VSS": ("GROUND", {"north": 3, "south": 2})}
SUPPLY_LAYER = "TopMetal2"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["TopMetal1", "TopMetal2"]
# Part of a signal pin, from the die edge inwards, that must stay free for the top's wire
EDGE_REACH_UM = 0.1
TURNED = {"E", "W", "FE", "FW"}


def log(text):
    print(f"check_abstract: {text}", flush=True)


def expected_edge(name):
    for edge, pattern in EDGES:
        if re.fullmatch(pattern, name):
            return edge
    return None


def read_abstract(path):
    """The macro of an abstract: name, size, pins with use and shapes, and obstructions by layer."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    stack = []
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        tokens = line.replace(";", " ; ").split()
        keyword = tokens[0]
        where = stack[-1] if stack else None
        if keyword == "MACRO":
            macro["name"] = tokens[1]
            stack.append("MACRO")
        elif keyword == "PIN" and where == "MACRO":
            pin = macro["pins"].setdefault(tokens[1], {"use": "SIGNAL", "direction": None, "shapes": []})
            stack.append("PIN")
        elif keyword == "PORT" and where == "PIN":
            stack.append("PORT")
        elif keyword == "OBS" and where == "MACRO":
            stack.append("OBS")
        elif keyword == "END":
            if tokens[1:2] == ["LIBRARY"]:
                break
            if not stack and tokens[1:2] == ["UNITS"]:
                continue
            if not stack:
                raise LayoutError(f"{path}:{number}: END without a block")
            stack.pop()
            layer = None
        elif keyword == "SIZE" and where == "MACRO":
            macro["size"] = (float(tokens[1]), float(tokens[3]))
        elif keyword == "USE" and where == "PIN":
            pin["use"] = tokens[1]
        elif keyword == "DIRECTION" and where == "PIN":
            pin["direction"] = tokens[1]
        elif keyword == "LAYER" and where in ("PORT", "OBS"):
            layer = tokens[1]
        elif keyword == "RECT" and where in ("PORT", "OBS"):
            values = [float(value) for value in tokens[1:] if value != ";"]
            if len(values) != 4 or layer is None:
                raise LayoutError(f"{path}:{number}: cannot read '{line}'")
            rect = (min(values[0], values[2]), min(values[1], values[3]),
                    max(values[0], values[2]), max(values[1], values[3]))
            if where == "PORT":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif keyword == "UNITS" or stack or keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
            continue
        else:
            raise LayoutError(f"{path}:{number}: unexpected '{line}'")
    if macro["name"] is None or macro["size"] is None:
        raise LayoutError(f"{path}: no MACRO with a SIZE")
    return macro


def read_core(path):
    """The box of the DEF's rows, in DEF units, taking the row height as the spacing of the rows."""
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            tokens = line.split()
            if tokens[:1] == ["ROW"]:
                x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
                rows.append((x, y, x + count * step))
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise LayoutError(f"{path}: fewer than two rows")
    height = heights[1] - heights[0]
    return (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)


def edge_of(rect, die):
    """The die edge that a pin shape touches, or None."""
    x0, y0, x1, y1 = rect
    touching = [edge for edge, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def overlaps(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def covers(rects, box, tolerance=1e-6):
    return any(r[0] <= box[0] + tolerance and r[1] <= box[1] + tolerance and r[2] >= box[2] - tolerance
               and r[3] >= box[3] - tolerance for r in rects)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the DEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the macros placed in the block")
    args = parser.parse_args()

    failures = []
    try:
        log(f"reading {args.abstract}")
        abstract = read_abstract(args.abstract)
        log(f"reading {args.def_file}")
        technology = read_lef(args.lef + args.macro_lef)
        macro_names = set(read_lef(args.macro_lef).macros)
        design = read_def(args.def_file, technology)
        units = design.units
        core = read_core(args.def_file)
    except LayoutError as error:
        log(f"FAIL, {error}")
        return 1

    def microns(rect):
        return tuple(round(value / units, 4) for value in rect)

    # Outline
    die = microns(design.die)
    if abstract["name"] != design.name:
        failures.append(f"macro {abstract['name']}, the DEF's design is {design.name}")
    if (die[0], die[1]) != (0, 0) or abs(abstract["size"][0] - die[2]) > 1e-6 or abs(abstract["size"][1] - die[3]) > 1e-6:
        failures.append(f"size {abstract['size']}, the DEF's die is {die}")
    log(f"outline {abstract['size'][0]} x {abstract['size'][1]} um")

    # Pins, shape for shape
    def_pins = {}
    for net, name, layer, rect in design.pins:
        def_pins.setdefault(name, []).append((layer, microns(rect)))
    for name in sorted(set(def_pins) - set(abstract["pins"])):
        failures.append(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(set(abstract["pins"]) - set(def_pins)):
        failures.append(f"pin {name} is in the abstract but not in the DEF")
    edges = {}
    for name in sorted(set(def_pins) & set(abstract["pins"])):
        pin = abstract["pins"][name]
        drawn = sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in pin["shapes"])
        if drawn != sorted(def_pins[name]):
            failures.append(f"pin {name}: shapes {drawn} in the abstract, {sorted(def_pins[name])} in the DEF")
            continue
        if name in SUPPLY_PINS:
            use, counts = SUPPLY_PINS[name]
            found = {}
            for layer, rect in drawn:
                if layer != SUPPLY_LAYER:
                    failures.append(f"supply pin {name} has a shape on {layer}, expected only {SUPPLY_LAYER}")
                found[edge_of(rect, die)] = found.get(edge_of(rect, die), 0) + 1
            if pin["use"] != use:
                failures.append(f"supply pin {name} has USE {pin['use']}, expected {use}")
            if found != counts:
                failures.append(f"supply pin {name} has taps {found}, expected {counts}")
            log(f"supply pin {name}: {', '.join(f'{count} {edge}' for edge, count in sorted(found.items()))}"
                f" on {SUPPLY_LAYER}, as in the DEF")
            continue
        expected = expected_edge(name)
        placed = {edge_of(rect, die) for _, rect in drawn}
        if expected is None:
            failures.append(f"pin {name} belongs to no edge group of the check")
        elif placed != {expected}:
            failures.append(f"pin {name} lies on {sorted(str(edge) for edge in placed)}, expected {expected}")
        edges.setdefault(expected, []).append(name)
    for edge, _ in EDGES:
        log(f"{edge} edge: {len(edges.get(edge, []))} pins, shapes as in the DEF")

    # Obstructions over the core and its macros
    core = microns(core)
    macro_boxes = []
    for name, (master, placement) in sorted(design.components.items()):
        if master not in macro_names or placement is None:
            continue
        width, height = technology.macros[master]["size"]
        if placement[2] in TURNED:
            width, height = height, width
        x, y = placement[0] / units, placement[1] / units
        macro_boxes.append((name, (x, y, x + width, y + height)))
    for name, box in macro_boxes:
        if not covers([core], box):
            failures.append(f"macro {name} at {box} lies outside the core {core}")
    for layer in BLOCKED_LAYERS:
        rects = abstract["obs"].get(layer, [])
        if not covers(rects, core):
            failures.append(f"{layer}: no obstruction covers the core {core}")
        else:
            log(f"{layer}: the core {core} and its {len(macro_boxes)} macros are blocked")

    # The grid's wires on the top layers, and nothing else, are obstructed there
    for layer in GRID_LAYERS:
        wires = [microns(rect) for net in design.special_nets.values() for wire_layer, rect, _ in net["wires"]
                 if wire_layer == layer]
        rects = abstract["obs"].get(layer, [])
        pins = [rect for pin in abstract["pins"].values() for pin_layer, rect in pin["shapes"] if pin_layer == layer]
        if not wires:
            failures.append(f"{layer}: the DEF has no grid wire")
            continue
        uncovered = [wire for wire in wires if not covers(rects + pins, wire)]
        blanket = [rect for rect in rects if not covers(wires, rect)]
        for wire in uncovered[:5]:
            failures.append(f"{layer}: grid wire {wire} is neither obstructed nor a pin")
        for rect in blanket[:5]:
            failures.append(f"{layer}: obstruction {rect} covers more than the grid's wires")
        if len(uncovered) > 5 or len(blanket) > 5:
            failures.append(f"{layer}: {len(uncovered)} wires uncovered and {len(blanket)} obstructions too wide in all")
        if not uncovered and not blanket:
            log(f"{layer}: {len(rects)} obstructions and the pins cover exactly the DEF's {len(wires)} grid wires")

    # No obstruction may cover a supply pin on its layer, or the end of a signal pin at the die edge, where the
    # top's wire arrives. A signal pin's own wire inside the die is obstructed further in.
    for name, pin in sorted(abstract["pins"].items()):
        for pin_layer, shape in pin["shapes"]:
            reach = shape
            if name not in SUPPLY_PINS:
                x0, y0, x1, y1 = shape
                edge = edge_of(shape, die)
                reach = {"west": (x0, y0, x0 + EDGE_REACH_UM, y1), "east": (x1 - EDGE_REACH_UM, y0, x1, y1),
                         "south": (x0, y0, x1, y0 + EDGE_REACH_UM), "north": (x0, y1 - EDGE_REACH_UM, x1, y1)}.get(edge)
                if reach is None:
                    continue
            blocking = [rect for rect in abstract["obs"].get(pin_layer, []) if overlaps(rect, reach)]
            if blocking:
                failures.append(f"pin {name}: {pin_layer} shape {shape} lies under the obstruction {blocking[0]}")
    log(f"pins: {len(abstract['pins'])} reachable, none under an obstruction of its layer")

    if failures:
        for failure in failures:
            log(f"FAIL {failure}")
        log(f"FAIL, {len(failures)} findings in {args.abstract}")
        return 1
    log(f"PASS, {args.abstract} matches {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
