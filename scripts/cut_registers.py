#!/usr/bin/env python3
"""Registers of a flat netlist cut into inputs, for registers changed on purpose, or held at an idle value"""

import argparse
import re
import sys

GATE = re.compile(r"^[ \t]*(sg13g2_\w*lgcp\w*)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
FLOP = re.compile(r"^[ \t]*(sg13g2_\w*df\w*)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def connection_width(expression):
    """Bits of a pin connection: a net, a part-select, a sized constant or a concatenation of them"""
    items = expression.strip()
    if items.startswith("{") and items.endswith("}"):
        items = items[1:-1]
    width = 0
    for item in (part.strip() for part in items.split(",")):
        select = re.search(r"\[(\d+):(\d+)\]$", item)
        sized = re.match(r"(\d+)'", item)
        if select:
            width += abs(int(select.group(1)) - int(select.group(2))) + 1
        elif sized:
            width += int(sized.group(1))
        elif item:
            width += 1
    return width


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance.lstrip("\\"))


def listed(name, entries):
    return next((entry for entry in entries if name == entry or name.startswith((entry + "[", entry + "."))), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", required=True, help="changed registers, one RTL name a line")
    parser.add_argument("--cuts", required=True, help="where the cut registers are written")
    parser.add_argument("--current", action="store_true",
                        help="the netlist of the current release, in which every idle register must be found")
    parser.add_argument("--tied", help="where the registers tied to their idle value are written")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    entries = []
    pin_entries = []
    new_entries = set()
    idle_entries = []
    idle_values = {}
    for line in open(options.list):
        words = line.split("#")[0].split()
        if words and words[0].startswith("idle:"):
            if len(words) != 2 or words[1] not in ("0", "1"):
                print(f"cut registers: FAIL, '{line.strip()}' gives no idle value of 0 or 1")
                return 1
            idle_entries.append(words[0][5:])
            idle_values[words[0][5:]] = words[1]
        elif words and words[0].startswith("pin:"):
            pin_entries.append(words[0][4:])
        elif words and words[0].startswith("new:"):
            entries.append(words[0][4:])
            new_entries.add(words[0][4:])
        elif words:
            entries.append(words[0])
    text = open(options.netlist).read()

    # Tie each flop of a unit that only the current release has, and that stays idle, to its idle value
    tied = []
    used_idle = set()

    def tie(match):
        name = register_name(match.group(2))
        entry = listed(name, idle_entries)
        if not entry:
            return match.group(0)
        used_idle.add(entry)
        pins = dict(PIN.findall(match.group(3)))
        value = idle_values[entry]
        tied.append(name)
        lines = f"  assign {pins['Q']} = 1'b{value};\n"
        if pins.get("Q_N"):
            lines += f"  assign {pins['Q_N']} = 1'b{1 - int(value)};\n"
        return lines

    text = FLOP.sub(tie, text)

    # Remove the clock gates of the idle units, whose flops are all tied
    removed = []

    def remove(match):
        name = register_name(match.group(2))
        entry = listed(name, idle_entries)
        if not entry:
            return match.group(0)
        used_idle.add(entry)
        removed.append(name)
        return ""

    text = GATE.sub(remove, text)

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

        widths = []

        def swap(match):
            connection = re.compile(r"\." + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)")
            widths.extend(connection_width(found_connection) for found_connection in connection.findall(match.group(2)))
            body, count = connection.subn(f".{pin}({port})", match.group(2))
            found.append(count)
            return match.group(1) + body + match.group(3)

        text = head.sub(swap, text, count=1)
        if found and found[0] == 1:
            used.add("pin:" + entry)
            cuts.append((entry, port, widths[0]))
    entries += ["pin:" + entry for entry in pin_entries]
    if cuts:
        header = re.compile(r"^(module\s+" + re.escape(options.top) + r"\s*\()(.*?)(\);)", re.S | re.M)
        ports = ",\n  ".join(port for name, port, net in cuts)
        declarations = "".join(f"  input [{net - 1}:0] {port};\n" if isinstance(net, int) and net > 1
                               else f"  input {port};\n" for name, port, net in cuts)
        text, count = header.subn(lambda match: f"{match.group(1)}{match.group(2)},\n  {ports}{match.group(3)}\n"
                                  f"{declarations}", text, count=1)
        if count != 1:
            print(f"cut registers: FAIL, no module {options.top} in {options.netlist}")
            return 1
    open(options.output, "w").write(text)
    with open(options.cuts, "w") as listing:
        for name, port, net in sorted(cuts):
            listing.write(f"{name}\n")
    if options.tied:
        with open(options.tied, "w") as listing:
            for name in sorted({re.sub(r"\[\d+\]$", "", name) for name in tied}):
                listing.write(f"{name}\n")

    # A register that only the current release has is cut where it is found; the earlier release's netlist has none
    for entry in sorted(new_entries - used):
        print(f"cut registers: {entry} is new in the current release and has no flop in {options.netlist}")
    unused = [entry for entry in entries if entry not in used and entry not in new_entries]
    if options.current:
        unused += [f"idle:{entry}" for entry in idle_entries if entry not in used_idle]
    print(f"cut registers: {len(tied)} flops and {len(removed)} clock gates of {len(used_idle)} idle units tied"
          f" in {options.netlist}")
    print(f"cut registers: {len(cuts)} flops of {len(used)} listed registers cut in {options.netlist}")
    for entry in unused:
        print(f"cut registers: FAIL, {entry} is listed as changed but has no flop in {options.netlist}")
    return 1 if unused else 0


if __name__ == "__main__":
    sys.exit(main())
