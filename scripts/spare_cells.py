#!/usr/bin/env python3
"""Spare cell listing of a final layout."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import LayoutError, read_def, read_lef

CELL_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SPARE = re.compile(r"^(spare_(\d+)_(\d+))_([a-z]+)\d+$")
TIE_NET = re.compile(r"^(spare_\d+_\d+)_(high|low)\d+$")
TURNED = {"E", "W", "FE", "FW"}
# Cells with no logic, which need no spare within reach
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
# The flop's scan and clock pins are the flow's own wiring, so only these pins show that an ECO has used it
USE_PINS = {"dff": {"D", "RESET_B"}}


def log(text):
    print(f"spare cells: {text}", flush=True)


def spare_nets(path):
    """The regular net on each spare cell's pins, from the NETS section of a DEF."""
    nets = {}
    statement = []
    inside = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "spare_" not in text:
                continue
            tokens = text.split()
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                words = tokens[index + 1:close]
                if len(words) >= 2 and SPARE.match(words[0]):
                    nets.setdefault(words[0], {})[words[1]] = tokens[1]
                index = close + 1
    raise LayoutError(f"{path}: no NETS section")


def group_order(name):
    return tuple(int(value) for value in name.split("_")[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, for the cells' sizes (default: the kit's)")
    parser.add_argument("--output", required=True, help="the listing, written only when every check passes")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest distance from a standard cell to the nearest group centre, in um")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    lefs = args.lef
    if not lefs:
        if "PDK_ROOT" not in os.environ:
            log("FAIL, PDK_ROOT is not set, so give the cell LEF with --lef")
            return 1
        lefs = [os.path.join(os.environ["PDK_ROOT"], CELL_LEF)]
    try:
        log(f"reading {args.def_file}")
        technology = read_lef(lefs)
        design = read_def(args.def_file, technology)
        nets = spare_nets(args.def_file)
    except LayoutError as error:
        log(f"FAIL, {error}")
        return 1
    units = design.units

    # Group the spares by name
    failures = []
    groups = {}
    for name, (master, placement) in design.components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if placement is None:
            failures.append(f"{name} is not placed")
        elif master not in technology.macros:
            failures.append(f"{name} is a {master}, which no LEF given holds")
        else:
            groups.setdefault(match.group(1), []).append((name, master, placement))
    if not groups and not failures:
        failures.append(f"no spare cell in {args.def_file}")
    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        return 1

    # One line a group: its centre, then each cell with its place and whether an ECO has wired it
    lines = []
    centres = []
    used = 0
    for group in sorted(groups, key=group_order):
        cells = sorted(groups[group])
        sum_x = 0.0
        sum_y = 0.0
        entries = []
        for name, master, (x, y, orientation) in cells:
            width, height = technology.macros[master]["def_size"]
            if orientation in TURNED:
                width, height = height, width
            sum_x += x + width / 2.0
            sum_y += y + height / 2.0
            use_pins = USE_PINS.get(SPARE.match(name).group(4))
            foreign = [net for pin, net in nets.get(name, {}).items()
                       if (use_pins is None or pin in use_pins)
                       and not (TIE_NET.match(net) and TIE_NET.match(net).group(1) == group)]
            state = "used" if foreign else "free"
            used += bool(foreign)
            entries.append(f"{name} {master} {x / units:.2f} {y / units:.2f} {state}")
        lines.append(f"{group} {sum_x / len(cells) / units:.2f} {sum_y / len(cells) / units:.2f} "
                     + " ".join(entries))
        centres.append((sum_x / len(cells), sum_y / len(cells)))
    count = sum(len(cells) for cells in groups.values())

    # Measure every other standard cell's distance to the nearest group centre
    worst = 0.0
    worst_cell = None
    checked = 0
    for name, (master, placement) in design.components.items():
        if SPARE.match(name) or placement is None or master not in technology.macros or PHYSICAL.match(master):
            continue
        width, height = technology.macros[master]["def_size"]
        x = placement[0] + width / 2.0
        y = placement[1] + height / 2.0
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) / units
        checked += 1
        if nearest > worst:
            worst, worst_cell = nearest, name
    log(f"worst distance to a group centre {worst:.1f} um ({worst_cell}), of {checked} cells, reach {args.reach:.0f} um")
    if checked == 0:
        log(f"FAIL, no standard cell in {args.def_file} to measure the reach against")
        return 1
    if worst > args.reach:
        log(f"FAIL, {worst_cell} lies {worst:.1f} um from the nearest group centre, over the reach of "
            f"{args.reach:.0f} um")
        return 1

    header = [
        f"# Spare cell groups of {design.name}, generated by scripts/spare_cells.py from the final DEF "
        f"({os.path.basename(args.def_file)}) in make handoff; do not edit",
        f"# groups {len(groups)}, cells {count}, used {used}",
        f"# every standard cell within {worst:.1f} um of a group centre",
        "# group, centre x y (um), then each cell: name, master, location x y (um), free or used",
    ]
    temporary = f"{args.output}.new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    os.replace(temporary, args.output)
    log(f"{len(groups)} groups, {count} cells, {used} used, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
