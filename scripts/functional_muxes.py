#!/usr/bin/env python3
"""Test-mode multiplexers of a netlist reduced to their functional input"""

import argparse
import re
import sys

MUX = re.compile(r"sg13g2_mux2_1\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*([^;]+?)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--select", default="test_mode")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.netlist).read()
    aliases = {" ".join(left.split()): right.strip() for left, right in ASSIGN.findall(text)}

    def source(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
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
