#!/usr/bin/env python3
"""Registers of a flat netlist cut into inputs, for registers changed on purpose"""

import argparse
import re
import sys

FLOP = re.compile(r"^[ \t]*(sg13g2_\w*df\w*)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))


def listed(name, entries):
    return next((entry for entry in entries if name == entry or name.startswith((entry + "[", entry + "."))), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True, help="changed registers, one RTL name a line")
    parser.add_argument("--cuts", required=True, help="where the cut registers are written")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    entries = []
    pin_entries = []
    new_entries = set()
    for line in open(options.list):
        words = line.split("#")[0].split()
        if words and words[0].startswith("pin:"):
            pin_entries.append(words[0][4:])
        elif words and words[0].startswith("new:"):
            entries.append(words[0][4:])
            new_entries.add(words[0][4:])
        elif words:
            entries.append(words[0])
    text = open(options.netlist).read()

    # Replace each listed flop with an input of the same name in both designs, which drives its output net
    cuts = []
    used = set()

    def cut(match):
        name = register_name(match.group(2))
        entry = listed(name, entries)
        if not entry:
            return match.group(0)
        used.add(entry)
        pins = dict(PIN.findall(match.group(3)))
        port = "cut_" + re.sub(r"\W", "_", name)
        cuts.append((name, port, pins["Q"]))
        return f"  assign {pins['Q']} = {port};\n"

    text = FLOP.sub(cut, text)

    # Disconnect each listed macro pin from its net and drive it from an input of the same name in both
    # designs, for a pin whose drive is changed on purpose
    for entry in pin_entries:
        instance, _, pin = entry.rpartition(".")
        head = re.compile(r"^([ \t]*\w+\s+\\?" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S | re.M)
        port = "cut_pin_" + re.sub(r"\W", "_", entry)
        found = []

        def swap(match):
            body, count = re.subn(r"\." + re.escape(pin) + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({port})", match.group(2))
            found.append(count)
            return match.group(1) + body + match.group(3)

        text = head.sub(swap, text, count=1)
        if found and found[0] == 1:
            used.add("pin:" + entry)
            cuts.append((entry, port, None))
    entries += ["pin:" + entry for entry in pin_entries]
    if cuts:
        header = re.compile(r"^(module\s+" + re.escape(options.top) + r"\s*\()(.*?)(\);)", re.S | re.M)
        ports = ",\n  ".join(port for name, port, net in cuts)
        declarations = "".join(f"  input {port};\n" for name, port, net in cuts)
        text, count = header.subn(lambda match: f"{match.group(1)}{match.group(2)},\n  {ports}{match.group(3)}\n"
                                  f"{declarations}", text, count=1)
        if count != 1:
            print(f"cut registers: FAIL, no module {options.top} in {options.netlist}")
            return 1
    open(options.output, "w").write(text)
    with open(options.cuts, "w") as listing:
        for name, port, net in sorted(cuts):
            listing.write(f"{name}\n")

    # A register that only the current release has is cut where it is found; the earlier release's netlist has none
    for entry in sorted(new_entries - used):
        print(f"cut registers: {entry} is new in the current release and has no flop in {options.netlist}")
    unused = [entry for entry in entries if entry not in used and entry not in new_entries]
    print(f"cut registers: {len(cuts)} flops of {len(used)} listed registers cut in {options.netlist}")
    for entry in unused:
        print(f"cut registers: FAIL, {entry} is listed as changed but has no flop in {options.netlist}")
    return 1 if unused else 0


if __name__ == "__main__":
    sys.exit(main())
