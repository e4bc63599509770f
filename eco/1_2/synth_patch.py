#!/usr/bin/env python3
"""Synthesized netlist with the spare plan's gates."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import plain, read_netlist

EDIT = re.compile(r"^eco_(connect|disconnect)\s+\{(\S+)\}\s+(\S+)\s+\{(\S+)\}\s*$")
TIE = re.compile(r"^spare_\d+_\d+_(high|low)\d+$")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--layout", required=True, help="netlist of the start layout, which holds the spares")
    parser.add_argument("--plan", required=True, help="the spare plan's edits")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    synth_text = open(args.synth).read()
    synth = read_netlist(args.synth)
    layout = read_netlist(args.layout)

    # Drivers of the layout's nets, to find each net's name in the synthesized netlist
    drivers = {}
    for name, (master, pins) in layout.items():
        for pin, net in pins.items():
            if pin in ("Y", "X", "Q", "Q_N", "L_HI", "L_LO"):
                drivers.setdefault(net, (name, pin))

    # Take the edits in order
    spares = {}
    rewired = {}
    new_nets = set()
    for line in open(args.plan):
        match = EDIT.match(line.strip())
        if not match:
            continue
        action, instance, pin, net = match.groups()
        if instance.startswith("spare_"):
            if instance not in spares:
                if instance not in layout:
                    sys.exit(f"synth patch: FAIL, {instance} is not in {args.layout}")
                spares[instance] = [layout[instance][0], dict(layout[instance][1])]
            if action == "connect":
                spares[instance][1][pin] = net
        elif action == "connect":
            rewired[(instance, pin)] = net
        if action == "connect" and net.startswith("eco_1_2_"):
            new_nets.add(net)

    def synth_net(net):
        tie = TIE.match(net)
        if tie:
            return "1'b1" if tie.group(1) == "high" else "1'b0"
        if net in new_nets:
            return escaped(net)
        if net not in drivers:
            sys.exit(f"synth patch: FAIL, no driver of {net} in {args.layout}")
        instance, pin = drivers[net]
        if instance not in synth or pin not in synth[instance][1]:
            sys.exit(f"synth patch: FAIL, {instance} drives {net} in the layout but is not in {args.synth}")
        return escaped(synth[instance][1][pin])

    # Move the rewired pins of the synthesized cells
    for (instance, pin), net in rewired.items():
        if instance not in synth:
            sys.exit(f"synth patch: FAIL, {instance} is not in {args.synth}")
        pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(escaped(instance)) + r"\s*\((?:[^;]*?))\." + re.escape(pin)
                             + r"\(\s*(?:\\\S+\s|[^()]*?)\s*\)", re.S)
        synth_text, count = pattern.subn(lambda match: match.group(1) + f".{pin}({synth_net(net)})", synth_text, count=1)
        if count != 1:
            sys.exit(f"synth patch: FAIL, pin {pin} of {instance} not found in {args.synth}")

    # Add the spare gates, with their unused inputs on constants
    lines = [f"  wire {escaped(net)};" for net in sorted(new_nets)]
    for instance, (master, pins) in sorted(spares.items()):
        connections = ", ".join(f".{pin}({synth_net(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {escaped(instance)} ({connections});")
    end = synth_text.rindex("endmodule")
    synth_text = synth_text[:end] + "\n".join(lines) + "\n" + synth_text[end:]

    with open(args.output, "w") as handle:
        handle.write(synth_text)
    print(f"synth patch: {len(spares)} spare gates, {len(new_nets)} nets and {len(rewired)} moved pins added to "
          f"{os.path.basename(args.synth)}")


if __name__ == "__main__":
    main()
