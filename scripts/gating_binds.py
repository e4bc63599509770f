#!/usr/bin/env python3
"""Clock gate binds for the gating check"""

import argparse
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def connections(text):
    """Named port connections of one instance, with nested parentheses kept whole"""
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        ports[match.group(1)] = " ".join(text[match.end():position - 1].split())
    return ports


def instance_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    return None


def scan(files):
    gates = []
    for path in files:
        text = strip_comments(open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = module.group(1), module.group(2)
            identifiers = set(re.findall(r"\b\w+\b", body))
            for instance in re.finditer(r"\bclock_gate\s+(\w+)\s*\(", body):
                ports = connections(instance_body(body, instance.end() - 1) or "")
                enable = ports.get("enable", "")
                load = ""
                before = body[:instance.start()]
                nested = len(re.findall(r"\bbegin\b", before)) - len(re.findall(r"\bend\b", before))
                if nested > 0:
                    # A gate in a generate block is counted, but a bind from the module can't name it
                    load = ""
                elif re.fullmatch(r"\w+_load", enable):
                    load = enable
                else:
                    bank = re.fullmatch(r"u_(\w+)_gate", instance.group(1))
                    if bank and bank.group(1) + "_load" in identifiers:
                        load = bank.group(1) + "_load"
                gates.append((path, name, instance.group(1), enable, load))
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binds", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    gates = scan(options.files)
    if not gates:
        print("gating binds: FAIL, no instance of clock_gate in the RTL")
        return 1

    # Write the binds: a counter in every clock gate, a load probe beside each gate of a named load
    with open(options.binds, "w") as binds:
        binds.write("module gating_binds;\n")
        binds.write("  bind clock_gate gate_counter u_gate_counter (.*);\n")
        for path, module, instance, enable, load in gates:
            if load:
                binds.write(f'  bind {module} load_probe #(.GATE("{instance}"), .LOAD("{load}")) u_{instance}_probe (\n'
                            f"    .clk({instance}.clk), .test_enable({instance}.test_enable),\n"
                            f"    .gated_clk({instance}.gated_clk), .load({load}));\n")
        binds.write("endmodule\n")

    # List every instance in the text, for the check's count
    with open(options.list, "w") as listing:
        for path, module, instance, enable, load in gates:
            listing.write(f"{module}\t{instance}\t{load or '-'}\t{enable}\n")

    loads = sum(1 for gate in gates if gate[4])
    modules = len({gate[1] for gate in gates})
    print(f"gating binds: {len(gates)} clock_gate instances in {modules} modules, {loads} with a named load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
