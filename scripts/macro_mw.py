#!/usr/bin/env python3
"""Derive sign-off's [power] macro_mw figures from a peak-power run and a sign-off power run of one layout.

Each SRAM port clock runs only while its port is enabled. The peak-power report weighs each SRAM clock edge by
the control pins' states at that edge (edge-weighed); sign-off's power check weighs it by the share of time
that each state holds (time-weighed). The correction of an instance is the difference over the same window at
the typical corner, and each master takes the correction of its largest instance, rounded up to the next step
(runs/sram_clock_power.rst gives the method).

    macro_mw.py --edge instances_window_typ.tsv --time signoff/power/instances.tsv [--step 0.05] [--output F]
        [--edges edges_window.txt --window-ns 230400]

On the single-port master the router's engine takes WEN and REN, each high at about half of the edges, as
independent, and so underweighs an edge. With --edges (peak-power's counts of each port's clock edges and the
share of them with each control pin high) that master's edge-weighed figure is the counts times the typical
Liberty's read and write energies, plus the power of its other pins as the engine gives it.

Exit 2 where a file can't be read, holds no SRAM, or the two files do not hold the same SRAM instances.
"""

import argparse
import csv
import math
import sys

MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SINGLE_PORT = "RM_IHPSG13_1P_256x32_c2_bm_bist"
# Rising-edge clock energies of the typical Liberty of both masters, pJ (runs/sram_clock_power.rst)
READ_PJ = 26.0060
WRITE_PJ = 33.4496


def macros(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in MASTERS:
                table[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--edge", required=True)
    parser.add_argument("--time", required=True)
    parser.add_argument("--step", type=float, default=0.05)
    parser.add_argument("--output")
    parser.add_argument("--edges")
    parser.add_argument("--window-ns", type=float)
    parser.add_argument("--other-pins-mw", type=float, default=0.018,
                        help="power of the single-port macro's data and address pins (runs/sram_clock_power.rst)")
    args = parser.parse_args()
    try:
        edge = macros(args.edge)
        timed = macros(args.time)
    except (OSError, KeyError, ValueError) as error:
        print(f"macro-mw: FAIL, {error}")
        return 2
    if not edge or set(edge) != set(timed):
        print(f"macro-mw: FAIL, the files hold {len(edge)} and {len(timed)} SRAM instances, not the same ones")
        return 2
    notes = []
    if args.edges:
        if not args.window_ns:
            parser.error("--edges needs --window-ns")
        counts = {}
        try:
            for line in open(args.edges):
                words = line.split()
                if len(words) == 3:
                    counts[words[0]] = (float(words[1]), int(words[2]))
        except (OSError, ValueError) as error:
            print(f"macro-mw: FAIL, {error}")
            return 2
        for name, (master, _) in list(edge.items()):
            if master != SINGLE_PORT:
                continue
            if f"{name}/A_WEN" not in counts:
                print(f"macro-mw: FAIL, {args.edges} has no edge count of {name}/A_WEN")
                return 2
            share, edges = counts[f"{name}/A_WEN"]
            writes = round(share * edges)
            reads = edges - writes
            mw = (reads * READ_PJ + writes * WRITE_PJ) / args.window_ns + args.other_pins_mw
            notes.append(f"# {name}: {reads} reads and {writes} writes over {args.window_ns:.0f} ns, {mw:.3f} mW "
                         f"with {args.other_pins_mw:.3f} mW of other pins, in place of the engine's {edge[name][1]:.3f}")
            edge[name] = (master, mw)
    lines = [f"{'instance':40s} {'master':34s} {'edge mW':>8s} {'time mW':>8s} {'correction':>10s}"]
    largest = {}
    for name in sorted(edge, key=lambda name: -(edge[name][1] - timed[name][1])):
        master, edge_mw = edge[name]
        correction = edge_mw - timed[name][1]
        lines.append(f"{name:40s} {master:34s} {edge_mw:8.3f} {timed[name][1]:8.3f} {correction:10.3f}")
        if master not in largest or correction > largest[master][1]:
            largest[master] = (name, correction)
    total_edge = sum(value[1] for value in edge.values())
    total_time = sum(value[1] for value in timed.values())
    lines.append(f"{'total':40s} {'':34s} {total_edge:8.3f} {total_time:8.3f} {total_edge - total_time:10.3f}")
    lines.append("")
    added = 0.0
    for master, (name, correction) in sorted(largest.items()):
        chosen = math.ceil(round(correction / args.step, 6)) * args.step
        count = sum(1 for value in edge.values() if value[0] == master)
        added += chosen * count
        lines.append(f"macro_mw.{master} = {chosen:.2f}    # largest: {name}, {correction:.3f} mW; {count} instances")
    lines += notes
    lines.append(f"# added to sign-off's power: {added:.2f} mW, where the instances need {total_edge - total_time:.2f} mW")
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
