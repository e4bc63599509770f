#!/usr/bin/env python3
"""Count the failing setup endpoints of a sign-off timing run by class.

Reads the endpoint table that sign-off's timing step writes for one mode and corner
(OUT/timing/MODE/CORNER/sta.tsv), takes each 'slack max setup' row under the threshold, and puts its endpoint
into a class named by the kind of path and the units at both ends:

    read    the launch is an SRAM's read data (A_DOUT, B_DOUT)
    write   the capture is an SRAM input (data, address, enables)
    port    the launch or the capture is a port
    logic   register to register

The unit of a pin is its first instance name, with the page buffers' macros folded into u_page_buffers. The
table gives, for each class, its endpoints, its worst slack and its worst path's start and end. A row that
it cannot read stops it (exit 2), and so does a table without setup rows.

    timing_classes.py --table sta.tsv [--below NS] [--output FILE]
"""

import argparse
import re
import sys
from collections import defaultdict

MACRO_READ = re.compile(r"/(A|B)_DOUT\[\d+\]$")
MACRO_INPUT = re.compile(r"\.u_macro/(A|B)_(DIN|ADDR|MEN|WEN|REN)(\[\d+\])?$")


def unit_of(pin):
    """The unit that holds a pin: its first instance name, or 'port' for a top-level port."""
    if "/" not in pin and "." not in pin:
        return "port"
    first = re.split(r"[./]", pin, maxsplit=1)[0]
    return first


def macro_pin_kind(pin):
    match = MACRO_INPUT.search(pin)
    if not match:
        return None
    return "data" if match.group(2) == "DIN" else ("address" if match.group(2) == "ADDR" else "enable")


def classify(start, end):
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if MACRO_READ.search(start):
        return f"read    {start_unit} -> {end_unit}"
    kind = macro_pin_kind(end)
    if kind is not None:
        return f"write   {start_unit} -> {end_unit} ({kind})"
    if start_unit == "port" or end_unit == "port":
        return f"port    {start if start_unit == 'port' else start_unit} -> {end if end_unit == 'port' else end_unit}"
    return f"logic   {start_unit} -> {end_unit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with setup slack under this (ns)")
    parser.add_argument("--output", help="write the table here as well")
    args = parser.parse_args()

    classes = defaultdict(list)
    setup_rows = 0
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\tmax\tsetup\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                print(f"timing-classes: FAIL, line {number} of {args.table} has {len(fields)} fields", file=sys.stderr)
                return 2
            try:
                slack = float(fields[4])
            except ValueError:
                print(f"timing-classes: FAIL, line {number} of {args.table} has no slack: {fields[4]!r}",
                      file=sys.stderr)
                return 2
            setup_rows += 1
            end, start = fields[5], fields[6]
            if slack < args.below:
                classes[classify(start, end)].append((slack, start, end))
    if setup_rows == 0:
        print(f"timing-classes: FAIL, {args.table} has no setup rows", file=sys.stderr)
        return 2

    lines = [f"# setup endpoints under {args.below:+.3f} ns of {setup_rows} timed, from {args.table}",
             f"{'class':<62} {'endpoints':>9} {'worst_ns':>9}  worst path"]
    total = 0
    for name, items in sorted(classes.items(), key=lambda item: min(s for s, _, _ in item[1])):
        worst = min(items)
        total += len(items)
        lines.append(f"{name:<62} {len(items):>9d} {worst[0]:>9.3f}  {worst[1]} -> {worst[2]}")
    lines.append(f"{'total':<62} {total:>9d}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
