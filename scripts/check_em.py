#!/usr/bin/env python3
"""Supply current density and drop at 1.25 times the highest power of the functional and test runs."""

import argparse
import csv
import json
import math
import os
import re
import sys

from layout_files import LayoutError, dc_limit_at, instance_shapes, read_def, read_lef, via_shapes, wildcard

# Targets of the specification, section Power
LOAD_FACTOR = 1.25
EM_SHARE = 0.70
IR_TARGET_PCT = 2.0

# Maximum current densities of SG13G2 Process Specification, Rev. 1.2, section 2.15, for 11 years at 105 C: a
# metal's Imax in mA up to the width in um that it holds for, then its Jmax in mA per um of width, and each via's
# Jmax in mA per cut. The check takes the lower of these and the technology LEF's at every width.
DOCUMENT = "SG13G2 Process Specification, Rev. 1.2, section 2.15"
DOCUMENT_WIRES = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.3, 0.6, 2.0),
    "Metal3": (0.3, 0.6, 2.0),
    "Metal4": (0.3, 0.6, 2.0),
    "Metal5": (0.3, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
DOCUMENT_VIAS = {"Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# The document gives no figure at 125 C. This estimate from Black's equation assumes an activation energy of
# 0.8 eV and a current exponent of 2; neither comes from the kit.
ESTIMATE_EA_EV = 0.8
ESTIMATE_EXPONENT = 2.0
ESTIMATE_FROM_C = 105.0
ESTIMATE_AT_C = 125.0
BOLTZMANN_EV = 8.617333e-5

# A peak and a sign-off run belong together when their lengths agree this closely
SAME_SPAN_NS = 1.0

# The test figures are taken at the corner of the sign-off run's power
TEST_CORNER = "typ"

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
DROP_TEXT = re.compile(r"^([-+\d.eE]+) % \(at most ([-+\d.eE]+)\), ([-+\d.eE]+) mV at (.*)$")
BUCKET_UM = 20.0
# The solver joins a strap node up to about 1.2 um outside a TopVia1 array to the array; 2 um reaches it
# and stays well under the distance between arrays
VIA_REACH_UM = 2.0
VIA_GROUP_GAP_UM = 1.0
LISTED = 20


class InputError(Exception):
    """An input that is missing or cannot be read."""


class PeakError(InputError):
    """A sign-off run that does not give the steady-state peak."""


def log(text):
    print(f"check_em: {text}", flush=True)


class ShapeIndex:
    """Rectangles of one net and layer, bucketed on a square grid."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = {}

    def add(self, rect, item):
        for column in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for row in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                self.cells.setdefault((column, row), []).append((rect, item))

    def at(self, x, y):
        found = []
        for rect, item in self.cells.get((x // self.bucket, y // self.bucket), ()):
            if rect[0] - 1 <= x <= rect[2] + 1 and rect[1] - 1 <= y <= rect[3] + 1:
                found.append((rect, item))
        return found

    def nearest(self, x, y, reach):
        """The item whose rectangle lies nearest to a point, within reach."""
        best = None
        for column in range((x - reach) // self.bucket, (x + reach) // self.bucket + 1):
            for row in range((y - reach) // self.bucket, (y + reach) // self.bucket + 1):
                for rect, item in self.cells.get((column, row), ()):
                    distance = max(rect[0] - x, x - rect[2], 0) + max(rect[1] - y, y - rect[3], 0)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, item)
        return best


def read_run(run_folder):
    """Power, the drop of each net and the current files of a sign-off run."""
    report_path = os.path.join(run_folder, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"no sign-off report {report_path}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            raise InputError(f"{report_path} holds no {check} check; run the power and ir checks")
    if checks["power"].get("status") != "pass":
        raise InputError(f"the power check did not pass ({checks['power'].get('status')}), so the currents are not "
                         "the workload's")
    if checks["ir"].get("status") == "error":
        raise InputError("the ir check could not run, so its current files may be incomplete")
    if "power_mw" not in figures:
        raise InputError(f"{report_path} has no power_mw figure")
    # A figure is a number, or a record holding its value
    power = figures["power_mw"]
    power_mw = float(power["value"] if isinstance(power, dict) else power)
    if not power_mw > 0:
        raise InputError(f"power_mw is {power_mw}")
    span = figures.get("workload_ns")
    run_ns = float(span["value"] if isinstance(span, dict) else span) if span is not None else None

    drops = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        found = DROP_TEXT.match(item.get("text", ""))
        if not found:
            raise InputError(f"cannot read the drop of {net}: '{item.get('text', '')[:80]}'")
        drops[net] = {"pct": float(found[1]), "limit_pct": float(found[2]), "mv": float(found[3]),
                      "where": found[4], "status": item.get("status")}
    if not drops:
        raise InputError(f"{report_path} gives no drop for any net")

    ir_folder = os.path.join(run_folder, "ir")
    files = {}
    if os.path.isdir(ir_folder):
        for name in sorted(os.listdir(ir_folder)):
            if name.endswith(".current.csv"):
                files[name[:-len(".current.csv")]] = os.path.join(ir_folder, name)
    if not files:
        raise InputError(f"no current files (NET.current.csv) in {ir_folder}")
    missing = sorted(set(drops) - set(files))
    if missing:
        raise InputError(f"no current file for {', '.join(missing)}")
    return power_mw, run_ns, drops, files


def build_indexes(technology, design, net_name, units):
    """Wire and via indexes of one supply net: its special wiring, pins and the supply pins of its cells."""
    net = design.special_nets.get(net_name)
    if net is None:
        raise InputError(f"the DEF has no special net {net_name}")
    bucket = int(BUCKET_UM * units)
    wires = {}
    vias = {}
    records = {}

    def wire_index(layer):
        return wires.setdefault(layer, ShapeIndex(bucket))

    for layer, rect, shape in net["wires"]:
        wire_index(layer).add(rect, ("wire", shape))
    for name, x, y, orientation in net["vias"]:
        placed = via_shapes(technology, name, x, y, orientation)
        definition = technology.via_definitions[name]
        if definition.pattern:
            raise InputError(f"via {name} has a cut pattern, whose cuts are not counted")
        metal = [rect for layer, rect in placed if not technology.is_cut(layer)]
        box = (min(r[0] for r in metal), min(r[1] for r in metal), max(r[2] for r in metal), max(r[3] for r in metal))
        record = {"name": name, "x": x, "y": y, "cuts": definition.cuts, "layer": definition.cut_layer, "box": box}
        records.setdefault(definition.cut_layer, []).append(record)
        vias.setdefault(definition.cut_layer, ShapeIndex(bucket)).add(box, record)
        for layer, rect in placed:
            if not technology.is_cut(layer):
                wire_index(layer).add(rect, ("via", name))
    for cut_records in records.values():
        group_vias(cut_records, int(VIA_GROUP_GAP_UM * units))
    for pin_net, pin, layer, rect in design.pins:
        if pin_net == net_name:
            wire_index(layer).add(rect, ("pin", pin))

    # Supply pins of cells and macros on this net, by the net's connection list
    patterns = [(wildcard(instance), wildcard(pin)) for instance, pin in net["connections"] if instance != "PIN"]
    for instance, (master, placement) in design.components.items():
        if placement is None or master not in technology.macros:
            continue
        macro = technology.macros[master]
        for pin_name, pin in macro["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            if not any(pin_pattern.match(pin_name) and instance_pattern.match(instance)
                       for instance_pattern, pin_pattern in patterns):
                continue
            for layer, rect in instance_shapes(technology, master, placement, pin["def_shapes"]):
                wire_index(layer).add(rect, ("cell pin", f"{instance}/{pin_name}"))
    return wires, vias


def width_between(index, first, second):
    """The metal that carries a segment, as (width, own): the widest shape holding both ends, across the segment's
    direction, or else the narrower of the best at each end. own is false where only cell or macro pins hold it."""
    if index is None:
        return None, False
    horizontal = first[1] == second[1] and first[0] != second[0]
    vertical = first[0] == second[0] and first[1] != second[1]

    def across(rect):
        if horizontal:
            return rect[3] - rect[1]
        if vertical:
            return rect[2] - rect[0]
        return min(rect[2] - rect[0], rect[3] - rect[1])

    at_first = index.at(*first)
    both = [(across(rect), item[0] != "cell pin") for rect, item in at_first
            if rect[0] - 1 <= second[0] <= rect[2] + 1 and rect[1] - 1 <= second[1] <= rect[3] + 1]
    if both:
        return max(width for width, _ in both), any(own for _, own in both)
    at_second = index.at(*second)
    if not at_first or not at_second:
        return None, False
    width = min(max(across(rect) for rect, _ in at_first), max(across(rect) for rect, _ in at_second))
    return width, any(item[0] != "cell pin" for _, item in at_first + at_second)


def group_vias(records, gap):
    """Join vias of one cut layer whose metal lies within gap of each other into one array, since the solver joins
    such a field at shared nodes and its current divides over all of their cuts."""
    parent = list(range(len(records)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    order = sorted(range(len(records)), key=lambda index: records[index]["box"][0])
    for position, first in enumerate(order):
        box = records[first]["box"]
        for second in order[position + 1:]:
            other = records[second]["box"]
            if other[0] > box[2] + gap:
                break
            if other[1] <= box[3] + gap and box[1] <= other[3] + gap:
                parent[root(second)] = root(first)
    groups = {}
    for index, record in enumerate(records):
        groups.setdefault(root(index), []).append(record)
    for members in groups.values():
        shared = {"name": members[0]["name"] if len(members) == 1 else f"{len(members)} x {members[0]['name']}",
                  "x": members[0]["x"], "y": members[0]["y"], "cuts": sum(member["cuts"] for member in members),
                  "layer": members[0]["layer"], "current": 0.0, "rows": 0}
        for member in members:
            member["group"] = shared


def via_at(index, first, second, reach):
    """The via of a via segment: one that holds both ends, or else one that holds either end, or else the nearest
    to either end within reach. The solver can join a rail node outside the via's metal to a node inside it, and
    puts some nodes a few nanometres off the via's edge."""
    if index is None:
        return None
    at_first = index.at(*first)
    for rect, record in at_first:
        if rect[0] - 1 <= second[0] <= rect[2] + 1 and rect[1] - 1 <= second[1] <= rect[3] + 1:
            return record
    either = index.at(*second) + at_first
    if either:
        return either[0][1]
    near = [found for found in (index.nearest(*first, reach), index.nearest(*second, reach)) if found]
    return min(near, key=lambda found: found[0])[1] if near else None


def wire_limit(layer, lef_limit, width_um):
    """The lower of the LEF's and the document's current limit of a wire, in mA, and which one it is."""
    if layer not in DOCUMENT_WIRES:
        raise InputError(f"{DOCUMENT} gives no limit for {layer}")
    lef_ma = dc_limit_at(lef_limit, width_um) * width_um
    narrow_um, narrow_ma, density = DOCUMENT_WIRES[layer]
    document_ma = narrow_ma if width_um <= narrow_um else density * width_um
    return (lef_ma, "LEF") if lef_ma <= document_ma else (document_ma, "document")


def via_limit(cut, lef_limit):
    """The lower of the LEF's and the document's current limit per cut, in mA, and which one it is."""
    if cut not in DOCUMENT_VIAS:
        raise InputError(f"{DOCUMENT} gives no limit for {cut}")
    lef_ma = dc_limit_at(lef_limit, 0.0)
    return (lef_ma, "LEF") if lef_ma <= DOCUMENT_VIAS[cut] else (DOCUMENT_VIAS[cut], "document")


def limit_table(technology):
    """Each layer's limit as the LEF and the document state it."""
    rows = []
    for layer in technology.layer_order:
        lef_limit = technology.layers[layer].get("dc_limit")
        if layer in DOCUMENT_WIRES:
            narrow_um, narrow_ma, density = DOCUMENT_WIRES[layer]
            document = (f"{narrow_ma:g} mA up to {narrow_um:g} um, then {density:g} mA/um" if narrow_um
                        else f"{density:g} mA/um")
            lef = f"{dc_limit_at(lef_limit, 1.0):g} mA/um" if lef_limit else "none"
        elif layer in DOCUMENT_VIAS:
            document = f"{DOCUMENT_VIAS[layer]:g} mA per cut"
            lef = f"{dc_limit_at(lef_limit, 0.0):g} mA per cut" if lef_limit else "none"
        else:
            continue
        rows.append((layer, lef, document))
    return rows


def rail_worst(results):
    """Each rail's worst item, by the net that begins the item's place, as (rail, entry)."""
    worst = {}
    for entry in results:
        rail = entry[3].split()[0]
        if rail not in worst or entry[0] > worst[rail][0]:
            worst[rail] = entry
    return sorted(worst.items())


def derating_estimate():
    """The share of the 105 C limit that gives the same lifetime at 125 C, by the assumed Black's equation."""
    kelvin = 273.15
    exponent = ESTIMATE_EA_EV / (ESTIMATE_EXPONENT * BOLTZMANN_EV) * (
        1 / (ESTIMATE_AT_C + kelvin) - 1 / (ESTIMATE_FROM_C + kelvin))
    return math.exp(exponent)


def read_peak(path, run_mw, run_ns):
    """The peak power that the run's currents are scaled to: the sign-off run's own power, once it is seen to cover
    the peak-power window and to reach the peak measured there. Its macro figures carry the SRAM clock edges that
    its power engine weighs by time, so a run below the measured peak lacks them and is refused."""
    try:
        with open(path) as handle:
            peak = json.load(handle)
        measured_mw = float(peak["peak_mw"])
        window_ns = float(peak["window_ns"])
        window = peak["window"]
        corner = peak["corner"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the peak figures {path}: {error}")
    if run_ns is None:
        raise InputError("the sign-off run gives no workload_ns, so its span cannot be matched to the peak's")
    if abs(run_ns - window_ns) > SAME_SPAN_NS:
        raise PeakError(f"the sign-off run covers {run_ns:g} ns, not the window ({window_ns:g} ns) of the peak "
                        "figures; run sign-off's power and ir checks over the window")
    if run_mw < measured_mw:
        raise PeakError(f"the sign-off run's power, {run_mw:.4g} mW, is below the measured peak of "
                        f"{measured_mw:.4g} mW at {corner}, so its macro power lacks the SRAM clock edges; set "
                        "macro_mw for each SRAM master under [power]")
    text = (f"the sign-off run's own power over the window {window}, at or above the measured peak of "
            f"{measured_mw:.4g} mW at {corner}")
    return run_mw, text


def figure_value(value, what, path):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or not value > 0:
        raise InputError(f"the {what} in {path} is {value!r}, not a power")
    return float(value)


def read_mbist(path):
    """The memory test's highest pass at the typical corner."""
    try:
        with open(path) as handle:
            figures = json.load(handle)
        highest = figures["highest"][TEST_CORNER]
        value = figure_value(highest["total_mw"], f"memory test's highest power at {TEST_CORNER}", path)
        detail = f"pass {highest['pass']}, group {highest['group']}, port {highest['port']}"
        netlist = figures["netlist_sha256"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the memory test figures {path}: {error}")
    return [("the memory test's highest pass", value, detail, netlist)]


def read_scan(path):
    """The scan test's shift and its worst launch-to-capture cycle at the typical corner."""
    try:
        with open(path) as handle:
            figures = json.load(handle)
        shift = figure_value(figures["shift"][TEST_CORNER]["total_mw"], f"scan shift power at {TEST_CORNER}", path)
        capture = figures["capture"][TEST_CORNER]
        worst = figure_value(capture["worst_mw"], f"worst launch-to-capture power at {TEST_CORNER}", path)
        netlist = figures["netlist_sha256"]
        shift_detail = f"{figures['shift']['period_ns']:g} ns shift period"
        worst_detail = f"pattern {capture['worst_pattern']}"
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the scan test figures {path}: {error}")
    return [("the scan test's shift", shift, shift_detail, netlist),
            ("the scan test's worst launch-to-capture cycle", worst, worst_detail, netlist)]


def highest_figure(candidates):
    """The highest of the functional peak and the test figures."""
    netlists = sorted({candidate[3] for candidate in candidates[1:]})
    if len(netlists) > 1:
        raise InputError(f"the test figures are of different netlists (sha256 {', '.join(netlists)})")
    for name, value, detail, _ in candidates:
        log(f"{name}: {value:.4g} mW ({detail})")
    return max(candidates, key=lambda candidate: candidate[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with report.json and ir/")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout DEF that the run read")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--handoff", required=True, help="folder for the EM and IR reports")
    peak = parser.add_mutually_exclusive_group()
    peak.add_argument("--peak-mw", type=float,
                      help="peak power, when the run's workload is not the peak workload (default: the run's)")
    peak.add_argument("--peak-figures", help="the peak-power figures (JSON) of the steady-state window")
    parser.add_argument("--mbist-figures", help="the memory test power figures (JSON)")
    parser.add_argument("--test-figures", help="the scan test power figures (JSON)")
    args = parser.parse_args()

    try:
        power_mw, run_ns, drops, files = read_run(args.run)
        if args.peak_figures:
            peak_mw, source = read_peak(args.peak_figures, power_mw, run_ns)
        elif args.peak_mw is not None:
            peak_mw, source = args.peak_mw, "given"
        else:
            peak_mw, source = power_mw, "the run's workload, taken as the peak workload"
        candidates = [("the functional peak", peak_mw, source, None)]
        if args.mbist_figures:
            candidates += read_mbist(args.mbist_figures)
        if args.test_figures:
            candidates += read_scan(args.test_figures)
        listing = None
        if len(candidates) > 1:
            name, peak_mw, detail, _ = highest_figure(candidates)
            log(f"the highest is {name}, {peak_mw:.4g} mW")
            source = f"{name}, {detail}, the highest at {TEST_CORNER}"
            listing = "; ".join(f"{candidate[0]} {candidate[1]:.4g} mW" for candidate in candidates)
        factor = LOAD_FACTOR * peak_mw / power_mw
        log(f"run power {power_mw:.4g} mW, judged at {LOAD_FACTOR} x {peak_mw:.4g} mW")
        log(f"scale factor {LOAD_FACTOR} x {peak_mw:.4g} / {power_mw:.4g} = {factor:.4g}")

        log(f"reading {len(args.lef)} LEF files")
        technology = read_lef(args.lef)
        log(f"reading {args.def_file}")
        design = read_def(args.def_file, technology, net_filter=set(files))
        units = design.units
    except PeakError as error:
        log(f"error: {error}")
        log("FAIL (not the peak run)")
        return 2
    except (InputError, LayoutError) as error:
        log(f"error: {error}")
        log("FAIL (input not readable)")
        return 2

    via_reach = int(VIA_REACH_UM * units)
    results = []
    cell_rows = []
    unplaced = []
    limits_used = {}
    for net_name, path in files.items():
        try:
            wires, vias = build_indexes(technology, design, net_name, units)
        except (InputError, LayoutError) as error:
            log(f"error: {error}")
            log("FAIL (input not readable)")
            return 2
        rows = 0
        wire_rows = 0
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = [column.strip() for column in next(reader, [])]
            if header != CURRENT_COLUMNS:
                log(f"error: {path} does not start with the columns {','.join(CURRENT_COLUMNS)}")
                log("FAIL (input not readable)")
                return 2
            for line_number, row in enumerate(reader, 2):
                if not row:
                    continue
                try:
                    layers = (row[0].strip(), row[3].strip())
                    first = (round(float(row[1]) * units), round(float(row[2]) * units))
                    second = (round(float(row[4]) * units), round(float(row[5]) * units))
                    current = abs(float(row[6]))
                    if len(row) != len(CURRENT_COLUMNS) or not math.isfinite(current):
                        raise ValueError
                except (IndexError, ValueError):
                    log(f"error: {path}:{line_number}: cannot read '{','.join(row)[:80]}'")
                    log("FAIL (input not readable)")
                    return 2
                rows += 1
                where = f"{net_name} {first[0] / units:g},{first[1] / units:g}"
                if layers[0] == layers[1]:
                    layer = layers[0]
                    width, own = width_between(wires.get(layer), first, second)
                    limit = technology.layers.get(layer, {}).get("dc_limit")
                    if width is None or width <= 0 or limit is None:
                        unplaced.append(f"{path}:{line_number} {layer} ({'no limit' if limit is None else 'no shape'})")
                        continue
                    width_um = width / units
                    try:
                        limit_ma, limit_source = wire_limit(layer, limit, width_um)
                    except InputError as error:
                        log(f"error: {error}")
                        log("FAIL (no confirmed limit)")
                        return 2
                    limits_used.setdefault(layer, set()).add(limit_source)
                    entry = (current * 1e3 * factor / limit_ma, layer, "wire", where,
                             f"{width_um:g} um wide, {current * 1e3 * factor:.4g} mA")
                    if own:
                        wire_rows += 1
                        results.append(entry)
                    else:
                        cell_rows.append(entry)
                    continue
                cut = technology.cut_between(*layers)
                record = via_at(vias.get(cut), first, second, via_reach) if cut else None
                if record is None:
                    unplaced.append(f"{path}:{line_number} {layers[0]}-{layers[1]} (no via)")
                    continue
                record["group"]["current"] += current
                record["group"]["rows"] += 1
        via_count = 0
        for cut, index in vias.items():
            limit = technology.layers.get(cut, {}).get("dc_limit")
            seen = set()
            for entries in index.cells.values():
                for _, member in entries:
                    record = member["group"]
                    if id(record) in seen or record["rows"] == 0:
                        continue
                    seen.add(id(record))
                    if limit is None:
                        unplaced.append(f"{net_name} {cut} at {record['x'] / units:g},{record['y'] / units:g} (no limit)")
                        continue
                    per_cut_ma = record["current"] * 1e3 * factor / record["cuts"]
                    try:
                        limit_ma, limit_source = via_limit(cut, limit)
                    except InputError as error:
                        log(f"error: {error}")
                        log("FAIL (no confirmed limit)")
                        return 2
                    limits_used.setdefault(cut, set()).add(limit_source)
                    via_count += 1
                    results.append((per_cut_ma / limit_ma, cut, "via",
                                    f"{net_name} {record['x'] / units:g},{record['y'] / units:g}",
                                    f"{record['name']}, {record['cuts']} cuts, {per_cut_ma:.4g} mA per cut"))
        log(f"{net_name}: {rows} rows, {wire_rows} wire segments and {via_count} via arrays judged")

    if unplaced:
        for entry in unplaced[:10]:
            log(f"error: not placed on the layout: {entry}")
        log(f"error: {len(unplaced)} rows or vias could not be placed on the net's shapes or given a limit")
        log("FAIL (currents not matched to the layout)")
        return 2
    if not results:
        log("error: no segment was judged")
        log("FAIL (nothing to check)")
        return 2

    # Summarize by layer, worst first
    results.sort(key=lambda entry: -entry[0])
    over = [entry for entry in results if entry[0] > EM_SHARE]
    by_layer = {}
    for entry in results:
        summary = by_layer.setdefault(entry[1], {"count": 0, "over": 0, "worst": entry})
        summary["count"] += 1
        summary["over"] += entry[0] > EM_SHARE
    order = [name for name in technology.layer_order if name in by_layer]
    cell_rows.sort(key=lambda entry: -entry[0])
    cell_over = [entry for entry in cell_rows if entry[0] > EM_SHARE]

    os.makedirs(args.handoff, exist_ok=True)
    em_path = os.path.join(args.handoff, "em_report.txt")
    with open(em_path, "w") as report:
        report.write("Thornbill-ECC supply current density at 1.25 times the highest power\n\n")
        report.write(f"Sign-off run: {os.path.abspath(args.run)}\nLayout: {os.path.abspath(args.def_file)}\n")
        report.write(f"Run power: {power_mw:.4g} mW. Power judged: {peak_mw:.4g} mW ({source}).\n")
        if listing:
            report.write(f"Figures at {TEST_CORNER}: {listing}.\n")
        report.write(f"Currents are scaled by {LOAD_FACTOR} x {peak_mw:.4g} / {power_mw:.4g} = {factor:.4g}.\n")
        report.write(f"Limit: {EM_SHARE:.0%} of the lower of the technology LEF's DCCURRENTDENSITY AVERAGE and the "
                     f"maximum current density of {DOCUMENT}, at each wire's width and per cut for vias.\n\n")
        report.write(f"{'layer':<10} {'LEF':>16}  {'document':<36} used\n")
        for layer, lef, document in limit_table(technology):
            used = " and ".join(sorted(limits_used.get(layer, ()))) or "not met in the grid"
            report.write(f"{layer:<10} {lef:>16}  {document:<36} {used}\n")
        share = derating_estimate()
        report.write(f"\nThe document states its figures for 11 years at 105 C and gives none at 125 C, the slow "
                     f"corner's temperature. The check uses the 105 C figures there too. As an estimate only, Black's "
                     f"equation with an assumed activation energy of {ESTIMATE_EA_EV:g} eV and current exponent of "
                     f"{ESTIMATE_EXPONENT:g} gives the same lifetime at 125 C at {share:.0%} of the 105 C figure, so "
                     f"{EM_SHARE:.0%} of the 125 C estimate is {EM_SHARE * share:.1%} of the figure used here.\n\n")
        report.write(f"{'layer':<10} {'items':>8} {'over':>6} {'worst':>8}  worst item\n")
        for layer in order:
            summary = by_layer[layer]
            worst = summary["worst"]
            report.write(f"{layer:<10} {summary['count']:>8} {summary['over']:>6} {worst[0]:>8.1%}  "
                         f"{worst[3]} ({worst[4]})\n")
        worst_share = results[0][0]
        report.write(f"\nWorst item against the 125 C estimate: {worst_share / share:.1%} of its limit "
                     f"(an estimate, not judged).\n")
        report.write(f"\n{'rail':<8} {'worst':>8} {'headroom':>9} {'125 C':>8}  worst item\n")
        for rail, worst in rail_worst(results):
            report.write(f"{rail:<8} {worst[0]:>8.1%} {EM_SHARE - worst[0]:>9.1%} {worst[0] / share:>8.1%}  "
                         f"{worst[1]} {worst[3]} ({worst[4]})\n")
        report.write(f"\nItems over {EM_SHARE:.0%} of the limit: {len(over)}\n\n")
        report.write(f"Worst {min(LISTED, len(results))} items\n")
        for entry in results[:LISTED]:
            report.write(f"{entry[0]:>8.1%}  {entry[1]:<10} {entry[2]:<5} {entry[3]}  {entry[4]}\n")
        if cell_rows:
            report.write(f"\nSegments that lie only on the supply pins of cells and macros are their own metal, which "
                         f"the library answers for. They are listed and not judged: {len(cell_rows)} segments, "
                         f"{len(cell_over)} over {EM_SHARE:.0%}.\n")
            for entry in cell_rows[:5]:
                report.write(f"{entry[0]:>8.1%}  {entry[1]:<10} {entry[2]:<5} {entry[3]}  {entry[4]}\n")
        report.write(f"\nResult: {'FAIL' if over else 'PASS'}\n")
    log(f"wrote {em_path}")

    ir_path = os.path.join(args.handoff, "ir_report.txt")
    ir_missed = [net for net, drop in sorted(drops.items()) if drop["pct"] * factor > IR_TARGET_PCT]
    with open(ir_path, "w") as report:
        report.write("Thornbill-ECC static IR drop at 1.25 times the highest power\n\n")
        report.write(f"Sign-off run: {os.path.abspath(args.run)}\n")
        report.write(f"Run power: {power_mw:.4g} mW. Power judged: {peak_mw:.4g} mW ({source}).\n")
        if listing:
            report.write(f"Figures at {TEST_CORNER}: {listing}.\n")
        report.write(f"The run's static drop is scaled linearly by {LOAD_FACTOR} x {peak_mw:.4g} / {power_mw:.4g} = "
                     f"{factor:.4g}, since drop is linear in current.\n")
        report.write(f"Target: {IR_TARGET_PCT:g}% of the supply on each rail.\n\n")
        report.write(f"{'net':<8} {'run mV':>8} {'run %':>7} {'scaled mV':>10} {'scaled %':>9} {'target':>7}  "
                     "worst point\n")
        for net, drop in sorted(drops.items()):
            scaled = drop["pct"] * factor
            verdict = "met" if scaled <= IR_TARGET_PCT else "missed"
            report.write(f"{net:<8} {drop['mv']:>8.3g} {drop['pct']:>7.3g} {drop['mv'] * factor:>10.3g} "
                         f"{scaled:>9.3g} {verdict:>7}  {drop['where']}\n")
        report.write(f"\nResult: {'FAIL' if ir_missed else 'PASS'}\n")
    log(f"wrote {ir_path}")
    for net, drop in sorted(drops.items()):
        log(f"IR {net}: {drop['pct']:.3g}% at run power, {drop['pct'] * factor:.3g}% at 1.25 x the power judged "
            f"(target {IR_TARGET_PCT:g}%)")

    for layer in order:
        worst = by_layer[layer]["worst"]
        log(f"{layer}: worst {worst[0]:.1%} of the limit at {worst[3]} ({worst[4]})")
    share = derating_estimate()
    for rail, worst in rail_worst(results):
        log(f"rail {rail}: worst {worst[0]:.1%} of the limit, {100 * (EM_SHARE - worst[0]):.1f} points under "
            f"{EM_SHARE:.0%}, {worst[0] / share:.1%} of the 125 C estimate ({worst[1]} at {worst[3]})")
    if cell_rows:
        log(f"cell and macro pins: {len(cell_rows)} segments not judged, worst {cell_rows[0][0]:.1%} "
            f"({cell_rows[0][1]} at {cell_rows[0][3]}), {len(cell_over)} over {EM_SHARE:.0%}")
    for entry in over[:LISTED]:
        log(f"over {EM_SHARE:.0%}: {entry[0]:.1%} {entry[1]} {entry[2]} at {entry[3]} ({entry[4]})")
    for net in ir_missed:
        log(f"over {IR_TARGET_PCT:g}%: the static drop of {net}, {drops[net]['pct'] * factor:.3g}% at "
            f"{drops[net]['where']}")
    if over or ir_missed:
        reasons = []
        if over:
            reasons.append(f"{len(over)} item{'' if len(over) == 1 else 's'} over {EM_SHARE:.0%} of their limit")
        if ir_missed:
            reasons.append(f"the static drop of {' and '.join(ir_missed)} over {IR_TARGET_PCT:g}%")
        log(f"FAIL ({'; '.join(reasons)})")
        return 1
    worst_drop = max(drop["pct"] * factor for drop in drops.values())
    log(f"PASS (worst {results[0][0]:.1%} of the limit, {results[0][1]} at {results[0][3]}; static drop at most "
        f"{worst_drop:.3g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
