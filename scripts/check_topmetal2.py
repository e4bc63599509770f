#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check."""

import argparse
import sys
from collections import Counter

from layout_files import LayoutError, instance_shapes, read_def, read_lef, via_shapes

# The kit's rule TM2.bR: lines where at least one is wider than 5 um, side by side for more than 50 um,
# keep 5 um apart
LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def log(text):
    print(f"check_topmetal2: {text}", flush=True)


def collect_shapes(technology, design):
    """Every TopMetal2 rectangle of the DEF as (rect, net, kind)."""
    shapes = []
    for nets, special in ((design.special_nets, True), (design.nets, False)):
        for name, net in nets.items():
            for layer, rect, shape in net["wires"]:
                if layer == LAYER:
                    kind = (shape or "WIRE").lower() if special else "signal wire"
                    shapes.append((rect, name, kind))
            for via_name, x, y, orientation in net["vias"]:
                for layer, rect in via_shapes(technology, via_name, x, y, orientation):
                    if layer == LAYER:
                        shapes.append((rect, name, "via"))
    for net, pin, layer, rect in design.pins:
        if layer == LAYER:
            shapes.append((rect, net, "pin"))

    # Cells and macros with TopMetal2 in their views
    masters = {name for name, macro in technology.macros.items()
               if any(layer == LAYER for pin in macro["pins"].values() for layer, _ in pin["shapes"])
               or any(layer == LAYER for layer, _ in macro["obs"])}
    for name, (master, placement) in design.components.items():
        if master not in masters or placement is None:
            continue
        macro = technology.macros[master]
        for pin_name, pin in macro["pins"].items():
            for layer, rect in instance_shapes(technology, master, placement, pin["def_shapes"]):
                if layer == LAYER:
                    shapes.append((rect, f"{name}/{pin_name}", "macro pin"))
        for layer, rect in instance_shapes(technology, master, placement, macro["def_obs"]):
            if layer == LAYER:
                shapes.append((rect, f"{name}/OBS", "macro obstruction"))
    return shapes


def merge_collinear(shapes):
    """Join pieces of one net that continue each other with the same cross-section, so that a strap split at a via
    or a pin counts with its whole run."""
    changed = True
    while changed:
        changed = False
        groups = {}
        for index, (rect, net, _) in enumerate(shapes):
            groups.setdefault((net, "x", rect[1], rect[3]), []).append(index)
            groups.setdefault((net, "y", rect[0], rect[2]), []).append(index)
        used = set()
        merged = []
        for (net, axis, _, _), members in groups.items():
            members = [index for index in members if index not in used]
            if len(members) < 2:
                continue
            along = 0 if axis == "x" else 1
            members.sort(key=lambda index: shapes[index][0][along])
            run = [members[0]]
            for index in members[1:]:
                last_end = max(shapes[member][0][along + 2] for member in run)
                if shapes[index][0][along] <= last_end:
                    run.append(index)
                    continue
                if len(run) > 1:
                    merged.append(_join(shapes, run))
                    used.update(run)
                run = [index]
            if len(run) > 1:
                merged.append(_join(shapes, run))
                used.update(run)
        if merged:
            shapes = [shape for index, shape in enumerate(shapes) if index not in used] + merged
            changed = True
    return shapes


def _join(shapes, members):
    rects = [shapes[index][0] for index in members]
    kinds = sorted({shapes[index][2] for index in members})
    rect = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    return (rect, shapes[members[0]][1], "+".join(kinds))


def facing(first, second):
    """(space, run) of two rectangles that face each other across a gap, or None where they touch or only meet
    corner to corner."""
    gap_x = max(first[0], second[0]) - min(first[2], second[2])
    gap_y = max(first[1], second[1]) - min(first[3], second[3])
    if gap_x > 0 and gap_y < 0:
        return gap_x, -gap_y
    if gap_y > 0 and gap_x < 0:
        return gap_y, -gap_x
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--report", help="text report of every violation")
    args = parser.parse_args()

    try:
        log(f"reading {len(args.lef)} LEF files")
        technology = read_lef(args.lef)
        if LAYER not in technology.layers:
            raise LayoutError(f"the technology LEF has no layer {LAYER}")
        log(f"reading {args.def_file}")
        design = read_def(args.def_file, technology, nets_layer=LAYER)
        shapes = collect_shapes(technology, design)
    except LayoutError as error:
        log(f"error: {error}")
        log("FAIL (input not readable)")
        return 2

    units = design.units
    kinds = Counter(kind for _, _, kind in shapes)
    log(f"{len(shapes)} {LAYER} shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if not shapes:
        log(f"error: the layout has no {LAYER} shape, so it has no straps, ring or supply pins to check")
        log("FAIL (nothing to check)")
        return 2

    shapes = merge_collinear(shapes)
    wide = int(round(WIDE_UM * units))
    run_limit = int(round(RUN_UM * units))
    space_limit = int(round(SPACE_UM * units))
    wide_count = sum(1 for rect, _, _ in shapes if min(rect[2] - rect[0], rect[3] - rect[1]) > wide)
    log(f"{len(shapes)} lines after joining continued pieces, {wide_count} wider than {WIDE_UM:g} um")

    # Compare every pair that faces across a gap, sweeping from west to east
    order = sorted(range(len(shapes)), key=lambda index: shapes[index][0][0])
    violations = []
    closest = None
    pairs = 0
    for position, first_index in enumerate(order):
        first = shapes[first_index]
        for second_index in order[position + 1:]:
            second = shapes[second_index]
            if second[0][0] >= first[0][2] + space_limit:
                break
            found = facing(first[0], second[0])
            if found is None:
                continue
            space, run = found
            widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in (first[0], second[0])]
            if max(widths) <= wide or run <= run_limit:
                continue
            pairs += 1
            entry = (space, run, first, second)
            if closest is None or space < closest[0]:
                closest = entry
            if space < space_limit:
                violations.append(entry)

    def describe(entry):
        space, run, first, second = entry
        where = [f"{shape[1]} {shape[2]} ({shape[0][0] / units:g} {shape[0][1] / units:g} "
                 f"{shape[0][2] / units:g} {shape[0][3] / units:g})" for shape in (first, second)]
        return f"space {space / units:.3f} um over {run / units:.1f} um: {where[0]} and {where[1]}"

    log(f"{pairs} pairs with a wide line and a run over {RUN_UM:g} um")
    if closest:
        log(f"closest such pair: {describe(closest)}")
    violations.sort(key=lambda entry: entry[0])
    for entry in violations[:20]:
        log(f"violation: {describe(entry)}")
    if len(violations) > 20:
        log(f"... and {len(violations) - 20} more")
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"{LAYER} spacing of {args.def_file}\n")
            report.write(f"rule: space >= {SPACE_UM:g} um where one line is wider than {WIDE_UM:g} um "
                         f"and the run exceeds {RUN_UM:g} um\n")
            report.write(f"pairs checked: {pairs}\nviolations: {len(violations)}\n")
            if closest:
                report.write(f"closest: {describe(closest)}\n")
            for entry in violations:
                report.write(describe(entry) + "\n")

    if violations:
        log(f"FAIL ({len(violations)} pair{'' if len(violations) == 1 else 's'} closer than {SPACE_UM:g} um)")
        return 1
    log(f"PASS (no pair closer than {SPACE_UM:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
