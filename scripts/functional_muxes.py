#!/usr/bin/env python3
"""Test-mode multiplexers of a netlist reduced to their functional input"""

import argparse
import re
import sys

MUX = re.compile(r"sg13g2_mux2_1\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*([^;]+?)\s*;", re.M)
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+\s+\S+\s*\((.*?)\);", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--select", default="test_mode")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.netlist).read()
    aliases = {" ".join(left.split()): right.strip() for left, right in ASSIGN.findall(text)}

    # Buffers pass their input, and so do two inverters in a row, where synthesis buffers a wide select
    buffers = {}
    inverters = {}
    for kind, body in BUFFER.findall(text):
        pins = dict(PIN.findall(body))
        if kind == "buf" and "X" in pins:
            buffers[pins["X"]] = pins["A"]
        elif kind == "inv" and "Y" in pins:
            inverters[pins["Y"]] = pins["A"]

    def source(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
            elif net in buffers:
                net = buffers[net]
            elif net in inverters and inverters[net] in inverters:
                net = inverters[inverters[net]]
            else:
                break
        return net

    # Replace each multiplexer selected by the test input with a buffer of its A0 input
    reduced = []

    def reduce(match):
        pins = dict(PIN.findall(match.group(2)))
        if source(pins.get("S", "")) != options.select:
            return match.group(0)
        reduced.append(match.group(1))
        return f"sg13g2_buf_1 {match.group(1)} (\n    .A({pins['A0']} ),\n    .X({pins['X']} )\n  );"

    text = MUX.sub(reduce, text)
    open(options.output, "w").write(text)
    print(f"functional muxes: {len(reduced)} selected by {options.select} in {options.netlist}: {', '.join(reduced)}")
    return 0 if reduced else 1


if __name__ == "__main__":
    sys.exit(main())
