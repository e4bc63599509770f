#!/usr/bin/env python3
"""Count a final netlist's clock tree: its cells by master, its levels, and the share of sinks behind gates.

The tree is traced from the clk port through buffers, inverters and clock gates (sg13g2_*lgcp_*) to the clock
pins of flops and SRAMs. A level is one buffer or inverter between the port and a sink; a gate counts as a
level too. A sink is behind a gate where a clock gate lies on its path.

    clock_tree_stats.py --netlist final.v [--clock clk] [--label TEXT]

Exit 2 where the netlist can't be read or the clock reaches no sink.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^ (\w+)\s+(\\?\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SINK_PINS = {"CLK", "A_CLK", "B_CLK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"clock-tree-stats: FAIL, {error}")
        return 2

    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.lstrip("\\").strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if re.match(r"sg13g2_(buf|inv)_\d+$", master) and "A" in pins:
            loads[pins["A"]].append(("repeater", master, name, pins.get("X") or pins.get("Y")))
        elif re.match(r"sg13g2_s?lgcp_\d+$", master) and "CLK" in pins:
            loads[pins["CLK"]].append(("gate", master, name, pins.get("GCLK")))
        elif master.startswith(("sg13g2_sdfrb", "sg13g2_dfrb", "RM_IHPSG13")):
            for pin in SINK_PINS & pins.keys():
                loads[pins[pin]].append(("sink", master, name, None))

    cells = collections.Counter()
    sinks = collections.Counter()
    depth_count = collections.Counter()
    gated_sinks = 0
    stack = [(args.clock, 0, False)]
    seen = set()
    while stack:
        net, depth, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, master, name, output in loads.get(net, []):
            if kind == "sink":
                sinks["SRAM" if master.startswith("RM_") else "flop"] += 1
                depth_count[depth] += 1
                gated_sinks += gated
            else:
                cells[master] += 1
                if output:
                    stack.append((output, depth + 1, gated or kind == "gate"))
    total = sum(sinks.values())
    if total == 0:
        print(f"clock-tree-stats: FAIL, {args.clock} reaches no sink in {args.netlist}")
        return 2
    repeaters = sum(count for master, count in cells.items() if "lgcp" not in master)
    gates = sum(count for master, count in cells.items() if "lgcp" in master)
    print(f"Clock tree of {args.clock}{(' (' + args.label + ')') if args.label else ''}: {args.netlist}")
    print(f"sinks {total} ({sinks['flop']} flops, {sinks['SRAM']} SRAM clock pins); "
          f"{gated_sinks} behind a gate ({gated_sinks / total:.1%})")
    print(f"tree cells {repeaters} buffers and inverters, {gates} clock gates")
    for master, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"  {master:20s} {count:5d}")
    levels = sorted(depth_count)
    mean = sum(depth * count for depth, count in depth_count.items()) / total
    print(f"levels from the port to a sink: {levels[0]} to {levels[-1]}, mean {mean:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
