#!/usr/bin/env python3
"""Copy a netlist with one flop's functional input inverted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name of the flop")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the instance, escaped or plain, and its D connection; the scan input SCD is left alone
    found = re.search(r"\n(\s*)(\w+) (\\" + re.escape(args.flop) + r" |" + re.escape(args.flop) + r" )\s*\(", text)
    if not found:
        print(f"invert_flop: no instance {args.flop} in {args.netlist}")
        return 1
    start = found.start() + 1
    end = text.find(";", start)
    instance = text[start:end]
    connection = re.search(r"\.D\((\\\S+ |[^()\s]+)\s*\)", instance)
    if not connection:
        print(f"invert_flop: {args.flop} ({found[2]}) has no single-net D connection")
        return 1
    net = connection[1]

    # Put an inverter of the kit between the net and the flop's D
    inverted = instance[:connection.start()] + ".D(atspeed_case_d)" + instance[connection.end():]
    inverter = f"wire atspeed_case_d;\n{found[1]}sg13g2_inv_1 atspeed_case_inverter (.A({net}), .Y(atspeed_case_d));\n"
    with open(args.output, "w") as handle:
        handle.write(text[:start] + inverter + inverted + text[end:])
    print(f"invert_flop: the D input of {args.flop} ({found[2]}) now takes {net.strip()} through an inverter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
