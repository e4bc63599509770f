#!/usr/bin/env python3
"""Give two netlists with cut registers the same top-level ports.

A register that only one release has is cut into an input of that netlist alone. Each such input is added to
the other netlist's top module as an input that nothing reads, so that the ports of the two designs pair.

    match_cut_ports.py --top TOP A.v B.v
"""

import argparse
import re
import sys


def header(text, top):
    return re.search(r"^(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", text, re.S | re.M)


def cut_ports(text, top):
    match = header(text, top)
    if not match:
        return None
    return {port.strip() for port in match.group(2).split(",") if port.strip().startswith("cut_")}


def add_ports(text, top, ports):
    if not ports:
        return text
    match = header(text, top)
    names = ",\n  ".join(sorted(ports))
    declarations = "".join(f"  input {port};\n" for port in sorted(ports))
    return (text[:match.start()] + f"{match.group(1)}{match.group(2)},\n  {names}{match.group(3)}\n{declarations}"
            + text[match.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()
    texts = [open(path).read() for path in (options.first, options.second)]
    ports = [cut_ports(text, options.top) for text in texts]
    if None in ports:
        print(f"match cut ports: FAIL, no module {options.top} in one of the netlists")
        return 1
    missing = [ports[1] - ports[0], ports[0] - ports[1]]
    for path, text, extra in zip((options.first, options.second), texts, missing):
        open(path, "w").write(add_ports(text, options.top, extra))
        print(f"match cut ports: {len(extra)} unread inputs added to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
