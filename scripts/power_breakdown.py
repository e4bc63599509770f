#!/usr/bin/env python3
"""Break the peak window's power down by unit, by register bank and by SRAM port.

Reads the final netlist, the peak window's dump of its nets (peak-power's window.vcd) and the per-instance
power that peak-power wrote for one corner (instances_window_CORNER.tsv). Writes a text report with

- power by top-level unit and group (macro, clock, sequential, combinational);
- each register bank (the flops of one RTL register, bits and array rows together) of at least --min-bits
  bits: its flops, whether synthesis gave it a load enable (E) or not (P), the clock gate it sits behind,
  its power, and the share of clock cycles in which its outputs change (a lower bound of its load share);
- each SRAM port's accesses over the window and per page period (the macro enable high at a rising clk edge),
  split into reads and writes.

    power_breakdown.py --netlist final.v --vcd window.vcd --instances instances_window_typ.tsv \
        --period-ns 6.25 --page-cycles 2048 --output report.txt [--json figures.json]

Exit 2 where an input can't be read or holds none of what the report needs.
"""

import argparse
import collections
import csv
import json
import re
import sys

FLOP = re.compile(r"^ (sg13g2_s?dfrbpq?_\d+|sg13g2_s?dfrbp_\d+)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
MACRO = re.compile(r"^ (RM_IHPSG13_\S+)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
GATE = re.compile(r"^ (sg13g2_s?lgcp_\d+)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def clean(name):
    return name.strip().lstrip("\\").strip()


def pins_of(body):
    return {pin: clean(net) for pin, net in PIN.findall(body)}


def bank_of(instance):
    """The RTL register of a flop: its name without the bit and row indexes and the synthesis suffix."""
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def unit_of(instance):
    match = re.match(r"(u_[a-z0-9_]+)[./]", instance)
    if match:
        return match.group(1)
    return "clock tree" if instance.startswith("clk") else "(top)"


def group_of(row, gates):
    if row["macro"] == "1":
        return "macro"
    cell = row["cell"]
    if "dfrb" in cell:
        return "sequential"
    if row["instance"].startswith("clk") or cell in gates:
        return "clock"
    return "combinational"


def read_vcd(path, nets, clock):
    """Count, for each net in nets, its changes over the dump, and sample the nets at each rising clock edge
    through a callback. Returns (changes by net, rising edges, first and last time)."""
    code_nets = collections.defaultdict(list)
    clock_code = None
    with open(path) as handle:
        scope = []
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and scope[-1] == "dut" and words[2] == "1":
                name = words[4]
                if name == clock:
                    clock_code = words[3]
                if name in nets:
                    code_nets[words[3]].append(name)
        else:
            raise ValueError("the dump has no end of its definitions")
        if clock_code is None:
            raise ValueError(f"the dump has no net {clock} below the dut scope")
        yield code_nets, clock_code, handle


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--period-ns", type=float, default=6.25)
    parser.add_argument("--page-cycles", type=int, default=2048)
    parser.add_argument("--min-bits", type=int, default=8)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--label", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    try:
        netlist = open(args.netlist).read()
        rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    except OSError as error:
        print(f"power-breakdown: FAIL, {error}")
        return 2

    gates = {}
    gate_cells = set()
    for cell, instance, body in GATE.findall(netlist):
        pins = pins_of(body)
        gates[pins.get("GCLK", "")] = clean(instance)
        gate_cells.add(cell)
    flops = []
    for cell, instance, body in FLOP.findall(netlist):
        pins = pins_of(body)
        flops.append((clean(instance), pins.get("Q"), pins.get("CLK", "")))
    ports = {}
    for cell, instance, body in MACRO.findall(netlist):
        pins = pins_of(body)
        for side in ("A", "B"):
            if f"{side}_MEN" in pins:
                ports[(clean(instance), side)] = (pins[f"{side}_MEN"], pins.get(f"{side}_WEN"))
    if not flops or not ports or not rows:
        print("power-breakdown: FAIL, the netlist or the instance table holds no flops, SRAM ports or rows")
        return 2

    # The clock gate above each flop, traced back through the tree's buffers by net name
    driver = {}
    for match in re.finditer(r"^ (sg13g2_(?:buf|inv)_\d+)\s+(\S+)\s+\((.*?)\);", netlist, re.M | re.S):
        pins = pins_of(match.group(3))
        if "X" in pins:
            driver[pins["X"]] = pins.get("A")
        elif "Y" in pins:
            driver[pins["Y"]] = pins.get("A")

    def gate_above(net):
        seen = 0
        while net and net not in gates and seen < 64:
            net = driver.get(net)
            seen += 1
        return gates.get(net, "-") if net else "-"

    wanted = {q for _, q, _ in flops if q}
    for men, wen in ports.values():
        wanted.add(men)
        if wen:
            wanted.add(wen)

    changes = collections.Counter()
    accesses = collections.Counter()
    value = {}
    edges = 0
    first = last = None
    try:
        for code_nets, clock_code, handle in read_vcd(args.vcd, wanted, args.clock):
            for line in handle:
                head = line[0]
                if head == "#":
                    last = int(line[1:])
                    if first is None:
                        first = last
                    continue
                if head not in "01xz" or len(line) < 2:
                    continue
                code = line[1:].strip()
                if code == clock_code and head == "1":
                    edges += 1
                    for key, (men, wen) in ports.items():
                        if value.get(men) == "1":
                            accesses[(key, "write" if value.get(wen) == "1" else "read")] += 1
                if code in code_nets:
                    for net in code_nets[code]:
                        if net in value and value[net] != head:
                            changes[net] += 1
                        value[net] = head
    except (OSError, ValueError) as error:
        print(f"power-breakdown: FAIL, {args.vcd}: {error}")
        return 2
    if edges == 0:
        print("power-breakdown: FAIL, the dump holds no rising clock edge")
        return 2

    power = {row["instance"]: row for row in rows}
    unit_group = collections.defaultdict(float)
    for row in rows:
        unit_group[(unit_of(row["instance"]), group_of(row, gate_cells))] += float(row["total_w"]) * 1e3

    banks = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "changes": 0, "gates": collections.Counter()})
    for instance, q, clock_net in flops:
        kind = "E" if re.search(r"\$_S?DFFE", instance) else "P"
        bank = banks[(bank_of(instance), kind)]
        bank["flops"] += 1
        row = power.get(instance)
        if row:
            bank["mw"] += float(row["total_w"]) * 1e3
        bank["changes"] += changes.get(q, 0)
        bank["gates"][gate_above(clock_net)] += 1

    pages = edges / args.page_cycles
    lines = [f"Power breakdown of the peak window{(' (' + args.label + ')') if args.label else ''}",
             f"Netlist {args.netlist}; dump {args.vcd}; {edges} rising edges of {args.clock}, {pages:.2f} page periods",
             "", "Power by unit and group (mW)"]
    groups = ["macro", "clock", "sequential", "combinational"]
    units = sorted({unit for unit, _ in unit_group}, key=lambda unit: -sum(unit_group[(unit, g)] for g in groups))
    lines.append(f"{'unit':28s}" + "".join(f"{g:>14s}" for g in groups) + f"{'total':>10s}")
    for unit in units:
        values = [unit_group[(unit, g)] for g in groups]
        lines.append(f"{unit:28s}" + "".join(f"{v:14.3f}" for v in values) + f"{sum(values):10.3f}")
    totals = [sum(unit_group[(unit, g)] for unit in units) for g in groups]
    lines.append(f"{'total':28s}" + "".join(f"{v:14.3f}" for v in totals) + f"{sum(totals):10.3f}")

    lines += ["", f"Register banks of {args.min_bits} bits or more, by power",
              f"{'bank':58s} {'kind':>4s} {'flops':>6s} {'mW':>8s} {'uW/flop':>8s} {'changes':>8s}  gate"]
    bank_rows = []
    for (name, kind), bank in sorted(banks.items(), key=lambda item: -item[1]["mw"]):
        share = bank["changes"] / bank["flops"] / edges
        gate = ", ".join(f"{g} ({n})" if len(bank["gates"]) > 1 else g for g, n in bank["gates"].most_common(3))
        bank_rows.append({"bank": name, "kind": kind, "flops": bank["flops"], "mw": bank["mw"],
                          "change_share": share, "gate": gate})
        if bank["flops"] >= args.min_bits:
            lines.append(f"{name:58s} {kind:>4s} {bank['flops']:6d} {bank['mw']:8.3f} "
                         f"{bank['mw'] * 1e3 / bank['flops']:8.2f} {share:8.4f}  {gate}")
    small = [row for row in bank_rows if row["flops"] < args.min_bits]
    lines.append(f"{'(smaller banks)':58s} {'':>4s} {sum(r['flops'] for r in small):6d} "
                 f"{sum(r['mw'] for r in small):8.3f}")

    lines += ["", "SRAM port accesses (macro enable high at a rising clock edge)",
              f"{'macro':45s} port {'reads':>8s} {'writes':>8s} {'reads/page':>11s} {'writes/page':>12s} {'share':>7s}"]
    port_rows = []
    for key in sorted(ports):
        reads = accesses[(key, "read")]
        writes = accesses[(key, "write")]
        port_rows.append({"macro": key[0], "port": key[1], "reads": reads, "writes": writes,
                          "reads_per_page": reads / pages, "writes_per_page": writes / pages})
        lines.append(f"{key[0]:45s} {key[1]:>4s} {reads:8d} {writes:8d} {reads / pages:11.1f} "
                     f"{writes / pages:12.1f} {(reads + writes) / edges:7.3f}")
    total_accesses = sum(accesses.values())
    lines.append(f"{'all ports':45s} {'':4s} {'':8s} {'':8s} {'':11s} {total_accesses / pages:12.1f} "
                 f"{total_accesses / edges:7.3f}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"edges": edges, "pages": pages, "units": {f"{u}/{g}": v for (u, g), v in unit_group.items()},
                       "banks": bank_rows, "ports": port_rows}, handle, indent=1)
    print(f"power-breakdown: {len(banks)} banks, {len(ports)} SRAM ports over {edges} edges, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
