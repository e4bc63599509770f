#!/usr/bin/env python3
"""Write the pins and outline of a layout as a DEF of their own.

The DEF keeps the header, the die area, the rows (which give the core's outline), the macros and the PINS
section of the given layout, and leaves out tracks, standard cells, nets and wiring. Release 3.0's sign-off
compares its ports, pins, pin order and outline with this DEF of release 2.0's final layout, which is
committed beside its generator (this script); sign-off reads the start of such a comparison as a netlist, so
the macros stand in it as its cells.

    pins_outline_def.py write --def FINAL.def --output PINS.def [--source TEXT]
    pins_outline_def.py compare --def FINAL.def --committed PINS.def

compare writes the DEF again and fails (exit 1) where it differs from the committed one.
"""

import argparse
import re
import sys

MACRO_MASTERS = r"RM_IHPSG13_\w+"
HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def extract(def_text, source):
    """Return the pins-and-outline DEF of a full DEF's text, or raise ValueError."""
    lines = def_text.splitlines()
    header = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(HEADER_KEYWORDS):
            header.append(stripped)
        if stripped.startswith("PINS "):
            break
    found = {line.split()[0] for line in header}
    missing = [keyword for keyword in HEADER_KEYWORDS if keyword not in found]
    if missing:
        raise ValueError("the DEF has no " + ", ".join(missing) + " line ahead of its PINS")
    start = next((index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;", line)), None)
    if start is None:
        raise ValueError("the DEF has no PINS section")
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == "END PINS"), None)
    if end is None:
        raise ValueError("the DEF's PINS section has no end")
    rows = [line.strip() for line in lines if line.startswith("ROW ")]
    if not rows:
        raise ValueError("the DEF has no ROW lines")
    macros = [line.rstrip() for line in lines if re.match(r"^\s+- \S+ " + MACRO_MASTERS + r" ", line)]
    if not macros:
        raise ValueError("the DEF places no macro")
    declared = int(lines[start].split()[1])
    pins = lines[start:end + 1]
    counted = sum(1 for line in pins[1:-1] if line.lstrip().startswith("- "))
    if counted != declared:
        raise ValueError(f"the PINS section declares {declared} pins and holds {counted}")
    text = [f"# Pins and outline of {source}, written by scripts/pins_outline_def.py; do not edit"]
    text += header
    text.append("")
    text += rows
    text.append("")
    text.append(f"COMPONENTS {len(macros)} ;")
    text += macros
    text.append("END COMPONENTS")
    text.append("")
    text += pins
    text.append("")
    text.append("END DESIGN")
    return "\n".join(text) + "\n", declared


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "compare"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output")
    parser.add_argument("--committed")
    parser.add_argument("--source", default="release 2.0's final layout")
    args = parser.parse_args()
    try:
        with open(args.def_file) as handle:
            text, count = extract(handle.read(), args.source)
    except (OSError, ValueError) as error:
        print(f"pins-outline: FAIL, {args.def_file}: {error}")
        return 2
    if args.action == "write":
        if not args.output:
            parser.error("write needs --output")
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"pins-outline: wrote {count} pins, the rows and the macros to {args.output}")
        return 0
    if not args.committed:
        parser.error("compare needs --committed")
    try:
        with open(args.committed) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"pins-outline: FAIL, {error}")
        return 2
    if committed != text:
        old = committed.splitlines()
        new = text.splitlines()
        first = next((index for index in range(min(len(old), len(new))) if old[index] != new[index]),
                     min(len(old), len(new)))
        print(f"pins-outline: FAIL, {args.committed} differs from the pins of {args.def_file} from line {first + 1}")
        return 1
    print(f"pins-outline: PASS, {args.committed} holds the {count} pins and the outline of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
