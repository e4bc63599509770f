#!/usr/bin/env python3
"""Copy a netlist with one scan connection cut."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch stage's chain report")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Find the chain's last flop, whose scan input is cut and tied low
    last = None
    with open(args.chains) as report:
        for line in report:
            words = line.split()
            if len(words) >= 8 and words[0] == "chain" and words[1] == str(args.chain) and words[6] == "last":
                last = words[7].replace("\\", "")
    if last is None:
        print(f"cut_chain: chain {args.chain} is not in {args.chains}")
        return 1

    with open(args.netlist) as handle:
        text = handle.read()
    # An escaped name (a flop of the RTL) or a plain one (a spare flop at a chain's end)
    found = re.search(r" \\" + re.escape(last) + r" | " + re.escape(last) + r" \(", text)
    if not found:
        print(f"cut_chain: no instance {last} in {args.netlist}")
        return 1
    start = found.start()
    end = text.find(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", instance)
    if count != 1:
        print(f"cut_chain: {last} has {count} scan inputs, expected one")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"cut_chain: chain {args.chain} cut at the scan input of {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
