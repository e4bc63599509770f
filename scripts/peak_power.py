#!/usr/bin/env python3
"""Peak power of the steady-state window."""

import argparse
import json
import os
import re
import sys

PAGE_LINE = re.compile(r"^cycle (\d+): accepted (.*) \(page (\d+), t0 (\d+)\), status ")
RUN_LINE = re.compile(r"^test (\S+), seed \d+, P \d+, page period (\d+), clk ([\d.]+) ns$")
TRACE_LINE = re.compile(r"^power_trace: window (opened|closed) at ([\d.]+) ns$")
FIGURE_LINE = re.compile(r"^FIGURE (peak_from_ns|peak_to_ns|peak_pages) (\S+)$")
MACRO_START = re.compile(r"^\s*(RM_IHPSG13_\S+)\s+(\S+)\s*\(")
MACRO_PIN = re.compile(r"\.([AB])_(CLK|MEN|WEN|REN)\(\\?([^\s()]+)\s*\)")
PORT_PINS = ("MEN", "WEN", "REN")

GROUPS = ["macro", "clock", "sequential", "combinational"]
LISTED = 10


class InputError(Exception):
    """An input that is missing or cannot be read."""


def log(text):
    print(f"peak_power: {text}", flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def bench_window(lines):
    """The window from the bench's peak figures, or else from its page lines: from row 0 of the second page to one
    page period after row 0 of the last, in which every period fills, decodes and drains peak pages."""
    figures = {}
    for line in lines:
        found = FIGURE_LINE.match(line)
        if found:
            figures[found[1]] = found[2]
    if figures:
        missing = sorted({"peak_from_ns", "peak_to_ns", "peak_pages"} - set(figures))
        if missing:
            raise InputError(f"the run prints peak figures but not {', '.join(missing)}")
        try:
            return (float(figures["peak_from_ns"]), float(figures["peak_to_ns"]), int(figures["peak_pages"]),
                    "the bench's peak figures")
        except ValueError:
            raise InputError("a peak figure is not a number")

    run = None
    starts = []
    for line in lines:
        found = RUN_LINE.match(line)
        if found:
            run = found
        found = PAGE_LINE.match(line)
        if found:
            if "peak" not in found[2]:
                raise InputError(f"page {found[3]} ({found[2]}) is not a peak page")
            starts.append(int(found[4]))
    if run is None or run[1] != "workload":
        raise InputError("the run's first line (test workload, ... page period, clk) is missing")
    if len(starts) < 2:
        raise InputError(f"{len(starts)} pages accepted, at least 2 are needed for a steady-state page period")
    period = int(run[2])
    clock_ns = float(run[3])
    for first, second in zip(starts, starts[1:]):
        if second - first != period:
            raise InputError(f"pages start {second - first} cycles apart, not one page period ({period})")
    # The bench counts cycle k at the clock's rising edge k, and the first edge comes half a period in
    edge_ns = lambda cycle: clock_ns / 2 + cycle * clock_ns
    return edge_ns(starts[1]), edge_ns(starts[-1] + period), len(starts) - 1, "the bench's page lines"


def run_clock_ns(lines):
    """The clock period of the run, from its first line."""
    for line in lines:
        found = RUN_LINE.match(line)
        if found:
            return float(found[3])
    raise InputError("the run's first line (test workload, ... page period, clk) is missing")


def window_command(args):
    lines = read_lines(args.log)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise InputError(f"{args.log} does not end in BENCH PASS")
    clock_ns = args.clock_ns if args.clock_ns is not None else run_clock_ns(lines)
    page_ns = args.page_cycles * clock_ns
    if args.from_ns is not None or args.to_ns is not None:
        if args.from_ns is None or args.to_ns is None:
            raise InputError("give both ends of the window")
        start, end = args.from_ns, args.to_ns
        pages = (end - start) / page_ns
        source = "given on the command line"
    else:
        start, end, pages, source = bench_window(lines)
    if not end > start:
        raise InputError(f"the window {start:g} to {end:g} ns is empty")
    periods = (end - start) / page_ns
    if abs(periods - round(periods)) > 1e-6 or round(periods) < 1:
        raise InputError(f"the window {start:g} to {end:g} ns is {periods:.4g} page periods, not a whole number")
    if round(periods) != round(pages):
        raise InputError(f"the window is {periods:g} page periods, the run gives {pages}")
    window = {"from_ns": start, "to_ns": end, "pages": int(round(periods)), "source": source,
              "page_ns": page_ns, "log": os.path.abspath(args.log),
              "text": f"the window {start:.2f} ns to {end:.2f} ns of +test=workload, {round(periods)} page periods"}
    with open(args.output, "w") as handle:
        json.dump(window, handle, indent=1)
    log(f"window {start:.2f} to {end:.2f} ns, {window['pages']} page periods of {page_ns:g} ns, from {source}")
    return 0


def macro_ports(netlist):
    """The net on each SRAM port's clock and control pins, by instance and port."""
    ports = {}
    instance = None
    for line in read_lines(netlist):
        found = MACRO_START.match(line)
        if found:
            instance = found[2].lstrip("\\")
        if instance is None:
            continue
        for side, pin, net in MACRO_PIN.findall(line):
            ports.setdefault((instance, side), {})[pin] = net
        if line.rstrip().endswith(");"):
            instance = None
    for (instance, side), pins in ports.items():
        if "CLK" not in pins or "MEN" not in pins:
            raise InputError(f"{instance} port {side} has no clock or memory enable net in {netlist}")
    if not ports:
        raise InputError(f"no SRAM instance in {netlist}")
    return ports


def edge_states(vcd, scope, ports):
    """For each SRAM port, its clock's rising edges and how many of them find each control pin high. A change in
    the same time step as the edge comes after it, since the enables are registers of the same clock."""
    wanted = {}
    for key, pins in ports.items():
        for pin, net in pins.items():
            wanted.setdefault(net, []).append((key, pin))
    ids = {}
    stack = []
    handle = open(vcd)
    with handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == scope and words[2] == "1" and words[4] in wanted:
                ids.setdefault(words[3], []).extend(wanted[words[4]])
        clocks = {}
        pin_ids = {}
        for identifier, uses in ids.items():
            for key, pin in uses:
                pin_ids[(key, pin)] = identifier
                if pin == "CLK":
                    clocks.setdefault(identifier, []).append(key)
        missing = [f"{key[0]} {key[1]}_CLK" for key in ports if not any(key in keys for keys in clocks.values())]
        if missing:
            raise InputError(f"{vcd} holds no clock net for {', '.join(missing[:3])}")
        values = {}
        counts = {key: {"rises": 0, **{pin: 0 for pin in PORT_PINS}} for key in ports}
        started = False
        pending = []

        def settle():
            for identifier, value in pending:
                if started and identifier in clocks and value == "1" and values.get(identifier) == "0":
                    for key in clocks[identifier]:
                        counts[key]["rises"] += 1
                        for pin in PORT_PINS:
                            counts[key][pin] += values.get(pin_ids.get((key, pin))) == "1"
            for identifier, value in pending:
                values[identifier] = value
            pending.clear()

        for line in handle:
            first = line[:1]
            if first == "#":
                settle()
                started = bool(values)
            elif first in "01xz" and len(line) > 1:
                identifier = line[1:].rstrip("\n")
                if identifier in ids:
                    pending.append((identifier, first))
        settle()
    return counts


def edges_command(args):
    ports = macro_ports(args.netlist)
    counts = edge_states(args.vcd, args.scope.split("/"), ports)
    with open(args.output, "w") as output:
        for (instance, side), count in sorted(counts.items()):
            if count["rises"] == 0:
                continue
            for pin in PORT_PINS:
                if pin in ports[(instance, side)]:
                    output.write(f"{instance}/{side}_{pin} {count[pin] / count['rises']:.6f} {count['rises']}\n")
    enabled = sum(count["MEN"] for count in counts.values())
    rises = sum(count["rises"] for count in counts.values())
    log(f"{len(counts)} SRAM ports, {rises} clock edges, {enabled} with the memory enable high, "
        f"written to {args.output}")
    return 0


def trace_span(path):
    """The times at which a traced run opened and closed its dump."""
    times = {}
    for line in read_lines(path):
        found = TRACE_LINE.match(line)
        if found:
            times[found[1]] = float(found[2])
    if set(times) != {"opened", "closed"}:
        raise InputError(f"{path} does not say when the trace opened and closed")
    return times["opened"], times["closed"]


def read_power(folder, label, corner, least_annotated):
    path = os.path.join(folder, f"power_{label}_{corner}.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if figures["edge_pins"] == 0:
        raise InputError(f"no SRAM control pin took its state at the clock edges in {path}")
    if figures["annotated_pct"] < least_annotated:
        raise InputError(f"only {figures['annotated_pct']:.2f}% of the pins have traced activity in {path} "
                         f"(at least {least_annotated:g}%)")
    instances = []
    table = os.path.join(folder, f"instances_{label}_{corner}.tsv")
    for number, line in enumerate(read_lines(table)[1:], 2):
        fields = line.split("\t")
        try:
            instances.append((fields[0], fields[1], fields[2] == "1", *[float(value) for value in fields[3:7]]))
        except (IndexError, ValueError):
            raise InputError(f"{table}:{number}: cannot read '{line[:80]}'")
    listed = sum(entry[6] for entry in instances)
    total = figures["total"]["total"]
    if not total > 0 or abs(listed - total) > 1e-3 * total:
        raise InputError(f"the instances of {table} add up to {listed * 1e3:.4g} mW, the design to {total * 1e3:.4g} mW")
    return figures, instances


def mw(value):
    return f"{value * 1e3:.3f}"


def report_command(args):
    with open(args.window) as handle:
        window = json.load(handle)
    peak = {}
    run = {}
    for corner in args.corner:
        peak[corner] = read_power(args.folder, "window", corner, args.least_annotated)
        run[corner] = read_power(args.folder, "run", corner, args.least_annotated)

    def total(figures):
        return figures[0]["total"]["total"]

    opened, closed = trace_span(os.path.join(args.folder, "window.log"))
    if abs(opened - window["from_ns"]) > 1e-3 or abs(closed - window["to_ns"]) > 1e-3:
        raise InputError(f"the window's trace runs from {opened:g} to {closed:g} ns, not over the window")
    opened, closed = trace_span(os.path.join(args.folder, "run.log"))
    run_ns = closed - opened

    peak_corner = max(peak, key=lambda corner: total(peak[corner]))
    peak_mw = total(peak[peak_corner]) * 1e3
    ratio = total(peak[peak_corner]) / total(run[peak_corner])
    window_text = (f"{window['from_ns']:.2f} ns to {window['to_ns']:.2f} ns of the workload run, "
                   f"{window['pages']} page periods of {window['page_ns']:g} ns ({window['source']})")

    lines = ["Thornbill-ECC peak power of the steady state", ""]
    lines.append(f"Window: {window_text}")
    lines.append(f"Netlist: {args.netlist} (sha256 {args.netlist_hash}), commit {args.commit}")
    lines.append("Activity: the bench's +test=workload run on the final netlist with the kit's cell functions and no "
                 "cell delays, so glitches are not counted")
    for corner, (figures, _) in peak.items():
        lines.append(f"Corner {corner}: {figures['libraries']}; {figures['spef']}; {figures['annotated_pct']:.2f}% "
                     f"of {figures['pins']} cell pins take traced activity")
    lines.append("")

    lines.append("Power in the window (mW)")
    lines.append(f"{'group':<16}" + "".join(f"{corner + ' internal':>16}{'switching':>11}{'total':>9}" for corner in peak))
    for group in GROUPS + ["total"]:
        row = f"{group:<16}"
        for corner in peak:
            value = peak[corner][0][group]
            row += f"{mw(value['internal']):>16}{mw(value['switching']):>11}{mw(value['total']):>9}"
        lines.append(row)
    lines.append(f"{'leakage':<16}" + "".join(f"{mw(peak[corner][0]['total']['leakage']):>36}" for corner in peak))
    lines.append("Each group's total holds its own leakage, and the leakage row is that of the whole design.")
    lines.append("")
    lines.append("Each SRAM clock edge's energy is weighed by the control pins' states at the port's clock edges, "
                 "which the trace gives. With the time-averaged states, the macros would draw "
                 + " and ".join(f"{mw(peak[corner][0]['time_averaged_macro'])} mW at {corner}" for corner in peak)
                 + ", and the total would be "
                 + " and ".join(f"{mw(peak[corner][0]['time_averaged_total'])} mW" for corner in peak) + ".")
    lines.append("")

    lines.append(f"The whole run ({run_ns:g} ns) against the window, same corner, views and method (mW)")
    lines.append(f"{'corner':<8}{'whole run':>11}{'window':>9}{'ratio':>8}")
    for corner in peak:
        lines.append(f"{corner:<8}{mw(total(run[corner])):>11}{mw(total(peak[corner])):>9}"
                     f"{total(peak[corner]) / total(run[corner]):>8.4f}")
    lines.append("")

    for corner, (_, instances) in peak.items():
        for kind, pick in (("macros", True), ("cells", False)):
            chosen = sorted((entry for entry in instances if entry[2] == pick), key=lambda entry: -entry[6])
            lines.append(f"Ten largest {kind} in the window at {corner} (mW: internal, switching, leakage, total)")
            for entry in chosen[:LISTED]:
                lines.append(f"  {entry[0]:<52} {entry[1]:<32} {mw(entry[3]):>7} {mw(entry[4]):>7} "
                             f"{entry[5] * 1e3:>9.6f} {mw(entry[6]):>7}")
            lines.append("")

    lines.append(f"Peak power: {peak_mw:.3f} mW at {peak_corner}, the larger of the corners, "
                 f"{ratio:.4f} times the whole run at that corner")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.figures, "w") as handle:
        json.dump({"peak_mw": peak_mw, "corner": peak_corner, "ratio_to_run": ratio, "window": window_text,
                   "window_ns": window["to_ns"] - window["from_ns"],
                   "run_ns": run_ns,
                   "sram_edge_mw": (peak[peak_corner][0]["macro"]["total"]
                                    - peak[peak_corner][0]["time_averaged_macro"]) * 1e3,
                   "run_mw": {corner: total(run[corner]) * 1e3 for corner in run},
                   "window_mw": {corner: total(peak[corner]) * 1e3 for corner in peak}}, handle, indent=1)
    log(f"wrote {args.output}")
    for corner, (figures, _) in peak.items():
        groups = ", ".join(f"{group} {mw(figures[group]['total'])}" for group in GROUPS)
        log(f"{corner}: {mw(figures['total']['total'])} mW in the window ({groups}, leakage "
            f"{mw(figures['total']['leakage'])}); whole run {mw(total(run[corner]))} mW")
    log(f"peak {peak_mw:.3f} mW at {peak_corner}, window {window['from_ns']:.2f} to {window['to_ns']:.2f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="the steady-state window of a workload run")
    window.add_argument("--log", required=True)
    window.add_argument("--from-ns", type=float)
    window.add_argument("--to-ns", type=float)
    window.add_argument("--page-cycles", type=int, default=2048)
    window.add_argument("--clock-ns", type=float, help="the clock period; default: the run's own")
    window.add_argument("--output", required=True)

    edges = commands.add_parser("edges", help="the SRAM control pins' states at their clocks' edges")
    edges.add_argument("--netlist", required=True)
    edges.add_argument("--vcd", required=True)
    edges.add_argument("--scope", required=True)
    edges.add_argument("--output", required=True)

    report = commands.add_parser("report", help="the power report of the corners")
    report.add_argument("--window", required=True)
    report.add_argument("--folder", required=True)
    report.add_argument("--corner", action="append", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--netlist-hash", required=True)
    report.add_argument("--commit", required=True)
    report.add_argument("--least-annotated", type=float, default=99.0)
    report.add_argument("--output", required=True)
    report.add_argument("--figures", required=True)

    args = parser.parse_args()
    try:
        return {"window": window_command, "edges": edges_command, "report": report_command}[args.command](args)
    except (InputError, OSError, KeyError, ValueError) as error:
        log(f"error: {error}")
        log("FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
