#!/usr/bin/env python3
"""Scan test power: shift and launch-to-capture figures from the windows' power reports."""

import argparse
import json
import math
import os
import re
import sys

WINDOW_LINE = re.compile(r"^loc_trace: window (\S+) (opened|closed) at ([\d.]+) ns$")
RUN_LINE = re.compile(r"^loc_tb: seed (\d+), (\d+) patterns, (\d+) shift cycles a load$")
LOAD_LINE = re.compile(r"^loc_tb: load (\d+) shifts from ")
GROUPS = ["sequential", "combinational", "clock", "macro"]


class PowerError(Exception):
    pass


def log(text):
    print(f"test-power: {text}", flush=True)


def read_windows(path):
    """Each traced window's start and end, and the run's seed, pattern count and load length."""
    windows = {}
    run = None
    load = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    for line in lines:
        found = RUN_LINE.match(line)
        if found:
            run = tuple(int(value) for value in found.groups())
        found = LOAD_LINE.match(line)
        if found:
            load = int(found[1])
        found = WINDOW_LINE.match(line)
        if found:
            windows.setdefault(found[1], {})[found[2]] = float(found[3])
    if run is None or load is None:
        raise PowerError(f"{path} has no run line (seed, patterns, shift cycles) or no traced load")
    for name, times in windows.items():
        if set(times) != {"opened", "closed"}:
            raise PowerError(f"the window {name} in {path} was not both opened and closed")
    return run, load, windows


def read_figures(folder, label, corner, least_annotated, need_edges):
    path = os.path.join(folder, f"power_{label}_{corner}.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    if figures["annotated_pct"] < least_annotated:
        raise PowerError(f"only {figures['annotated_pct']:.2f}% of the pins have traced activity in {path} "
                         f"(at least {least_annotated:g}%)")
    if need_edges and figures["edge_pins"] == 0:
        raise PowerError(f"no SRAM control pin took its state at the clock edges in {path}")
    for group in GROUPS + ["total"]:
        value = figures[group]["total"]
        if not (isinstance(value, (int, float)) and math.isfinite(value) and value > 0):
            raise PowerError(f"the {group} power of {label} at {corner} is {value!r} in {path}")
    return figures


def mw(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the windows' power figures")
    parser.add_argument("--log", required=True, help="the traced run's log")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--shift-ns", type=float, default=40.0)
    parser.add_argument("--core-ns", type=float, default=6.25)
    parser.add_argument("--least-annotated", type=float, default=99.0)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-hash", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.json, args.report):
        if os.path.exists(path):
            os.remove(path)
    try:
        (seed, patterns, shifts), load, windows = read_windows(args.log)

        # Check that every window spans what it stands for
        captures = [f"capture_{pattern}" for pattern in range(patterns)]
        missing = [name for name in ["shift"] + captures if name not in windows]
        if missing:
            raise PowerError(f"the run traced no window {', '.join(missing[:3])}")
        spans = {name: times["closed"] - times["opened"] for name, times in windows.items()}
        if abs(spans["shift"] - shifts * args.shift_ns) > 1e-3:
            raise PowerError(f"the shift window spans {spans['shift']:g} ns, not {shifts} shift periods")
        for name in captures:
            if abs(spans[name] - args.core_ns) > 1e-3:
                raise PowerError(f"the window {name} spans {spans[name]:g} ns, not one core period")

        shift = {}
        capture = {}
        for corner in args.corner:
            figures = read_figures(args.folder, "shift", corner, args.least_annotated, True)
            shift[corner] = {f"{group}_mw": mw(figures[group]["total"]) for group in GROUPS}
            shift[corner]["total_mw"] = mw(figures["total"]["total"])
            shift[corner]["leakage_mw"] = mw(figures["total"]["leakage"])
            shift[corner]["energy_per_cycle_pj"] = figures["total"]["total"] * args.shift_ns * 1e3
            shift[corner]["annotated_pct"] = figures["annotated_pct"]
            shift[corner]["libraries"] = figures["libraries"]

            totals = []
            groups = {group: [] for group in GROUPS}
            least = 100.0
            for name in captures:
                figures = read_figures(args.folder, name, corner, args.least_annotated, False)
                totals.append(mw(figures["total"]["total"]))
                for group in GROUPS:
                    groups[group].append(mw(figures[group]["total"]))
                least = min(least, figures["annotated_pct"])
            worst = max(range(patterns), key=lambda pattern: totals[pattern])
            mean = sum(totals) / patterns
            capture[corner] = {
                "mean_mw": mean, "worst_mw": totals[worst], "worst_pattern": worst, "least_mw": min(totals),
                "mean_energy_pj": mean * args.core_ns, "worst_energy_pj": totals[worst] * args.core_ns,
                **{f"mean_{group}_mw": sum(values) / patterns for group, values in groups.items()},
                **{f"worst_{group}_mw": values[worst] for group, values in groups.items()},
                "per_pattern_mw": totals, "least_annotated_pct": least,
            }
    except (PowerError, KeyError, TypeError, ValueError) as error:
        log(f"FAIL, {error}")
        return 1

    definition = (f"the energy from 1 ns before the launch pulse to 1 ns before the capture pulse "
                  f"({args.core_ns:g} ns) divided by {args.core_ns:g} ns. The window holds the launch edge, the "
                  f"falling edge after it and the logic's response, and none of the capture edge.")
    figures = {
        "netlist": args.netlist, "netlist_sha256": args.netlist_hash, "commit": args.commit, "seed": seed,
        "patterns": patterns,
        "shift": {"load": load, "period_ns": args.shift_ns, "cycles": shifts, "window_ns": spans["shift"],
                  "from_ns": windows["shift"]["opened"], "to_ns": windows["shift"]["closed"], **shift},
        "capture": {"window_ns": args.core_ns, "definition": definition, **capture},
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=1)

    lines = ["Thornbill-ECC scan test power", ""]
    lines.append(f"Netlist: {args.netlist} (sha256 {args.netlist_hash}), commit {args.commit}")
    lines.append(f"Activity: launch-on-capture run of seed {seed}, {patterns} patterns of random chain loads and "
                 f"held inputs, on the final netlist with the kit's cell functions and no cell delays, so glitches "
                 f"are not counted")
    for corner in args.corner:
        lines.append(f"Corner {corner}: {shift[corner]['libraries']}")
    lines.append("")
    lines.append(f"Shift at {args.shift_ns:g} ns: load {load} of the run, {shifts} shift periods from "
                 f"{windows['shift']['opened']:.3f} ns to {windows['shift']['closed']:.3f} ns, which unloads "
                 f"a capture and loads random data (mW)")
    lines.append(f"{'corner':<8}{'total':>9}" + "".join(f"{group:>15}" for group in GROUPS)
                 + f"{'leakage':>10}{'pJ/cycle':>10}")
    for corner in args.corner:
        row = shift[corner]
        lines.append(f"{corner:<8}{row['total_mw']:>9.3f}" + "".join(f"{row[group + '_mw']:>15.3f}" for group in GROUPS)
                     + f"{row['leakage_mw']:>10.4f}{row['energy_per_cycle_pj']:>10.2f}")
    lines.append("")
    lines.append(f"Launch to capture at {args.core_ns:g} ns over {patterns} patterns (mW). The power of a pattern is "
                 + definition)
    lines.append(f"{'corner':<8}{'mean':>9}{'worst':>9}{'pattern':>9}{'least':>9}{'mean pJ':>9}{'worst pJ':>10}")
    for corner in args.corner:
        row = capture[corner]
        lines.append(f"{corner:<8}{row['mean_mw']:>9.3f}{row['worst_mw']:>9.3f}{row['worst_pattern']:>9}"
                     f"{row['least_mw']:>9.3f}{row['mean_energy_pj']:>9.2f}{row['worst_energy_pj']:>10.2f}")
    lines.append("")
    lines.append("Groups of the launch-to-capture window, mean and worst pattern (mW)")
    lines.append(f"{'corner':<14}" + "".join(f"{group:>15}" for group in GROUPS))
    for corner in args.corner:
        for kind in ("mean", "worst"):
            lines.append(f"{corner + ' ' + kind:<14}"
                         + "".join(f"{capture[corner][kind + '_' + group + '_mw']:>15.3f}" for group in GROUPS))
    lines.append("")
    lines.append("Each pattern's launch-to-capture power (mW)")
    for corner in args.corner:
        values = capture[corner]["per_pattern_mw"]
        lines.append(f"{corner:<8}" + " ".join(f"{value:.2f}" for value in values))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for corner in args.corner:
        log(f"{corner}: shift {shift[corner]['total_mw']:.3f} mW over {shifts} cycles at {args.shift_ns:g} ns; "
            f"launch to capture {capture[corner]['mean_mw']:.3f} mW mean, {capture[corner]['worst_mw']:.3f} mW "
            f"worst (pattern {capture[corner]['worst_pattern']}) over {patterns} patterns")
    log(f"wrote {args.json} and {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
