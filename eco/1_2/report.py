# Run report of the release 1.2 ECO

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="the ECO's build folder")
parser.add_argument("--plan", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read(name):
    try:
        return open(f"{args.out}/{name}").read()
    except OSError:
        sys.exit(f"report: no {args.out}/{name}")


def one(pattern, text, name):
    match = re.search(pattern, text)
    if not match:
        sys.exit(f"report: no '{pattern}' in {name}")
    return match


lines = ["# Release 1.2 ECO run", ""]

# Gates of the plan
plan = open(args.plan).read()
edits = len(re.findall(r"^eco_(dis)?connect ", plan, re.M))
gates = re.findall(r"^# (\S+) = (\w+)\((\S+), (\S+)\) on (\S+)$", plan, re.M)
lines += [f"The plan makes {edits} edits on {len(gates)} spare gates.", "",
          "| net | function | spare cell | group | inputs |", "|---|---|---|---|---|"]
for net, form, first, second, cell in gates:
    lines.append(f"| {net} | {form} | {cell} | {cell.rsplit('_', 1)[0]} | {first}, {second} |")

# Spares that the final layout uses
used = re.findall(r"(\S+) \S+ [\d.]+ [\d.]+ used", read("reports/thornbill_ecc_spares.txt"))
lines += ["", f"The spare listing of the final layout marks {len(used)} cells used: {', '.join(used)}."]

# Routing and checks
changed = read("changed_nets.txt").split()
route = one(r"eco route: (\d+) router violations, (\d+) antenna violations", read("logs/route-1.2.log"), "route-1.2.log")
check = one(r"eco check: (\d+) router violations, (\d+) antenna violations, (\d+) wiring faults", read("logs/check-route-1.2.log"), "check-route-1.2.log")
lines += ["", f"{len(changed)} nets changed pins and were routed again: {', '.join(changed)}.", "",
          f"The route left {route.group(1)} router and {route.group(2)} antenna violations. The router's check of the whole final "
          f"layout found {check.group(1)} violations, {check.group(2)} antenna violations and {check.group(3)} wiring faults."]

# Wire shapes by layer
compare = read("reports/eco_layers.rpt").splitlines()
lines += ["", "| layer | start | final | added | removed |", "|---|---|---|---|---|"]
for row in compare[1:]:
    fields = row.split()
    if len(fields) == 5 and fields[1].isdigit():
        lines.append("| " + " | ".join(fields) + " |")
lines += [""] + [row for row in compare if not row.split()[1:2] or not row.split()[1].isdigit()][1:]

# Timing at both corners, on the flow's own extraction
scenes = {}
crossings = {}
misses = {}
for name in ("start", "final"):
    text = read(f"reports/eco_timing_{name}.rpt")
    for match in re.finditer(r"^(\w+_(?:slow|fast))\s+setup\s+(-?[\d.]+) ns\s+tns\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns", text, re.M):
        scenes.setdefault(match.group(1), {})[name] = (match.group(2), match.group(4))
    for match in re.finditer(r"at (\w+) \((\w+)\), slack (-?[\d.]+) ns against ([\d.]+) ns from (\S+)", text):
        crossings.setdefault((match.group(1), match.group(2)), {})[name] = (match.group(3), match.group(4), match.group(5))
    misses[name] = one(r"(\d+) setup, (\d+) hold, (\d+) slew, (\d+) capacitance and (\d+) fanout misses", text, name).groups()
lines += ["", "| scene | setup 1.1 (ns) | setup 1.2 (ns) | hold 1.1 (ns) | hold 1.2 (ns) |", "|---|---|---|---|---|"]
for scene, values in scenes.items():
    lines.append(f"| {scene} | {values['start'][0]} | {values['final'][0]} | {values['start'][1]} | {values['final'][1]} |")
lines += ["", "| misses | setup | hold | slew | capacitance | fanout |", "|---|---|---|---|---|---|",
          "| 1.1 | " + " | ".join(misses["start"]) + " |", "| 1.2 | " + " | ".join(misses["final"]) + " |"]
lines += ["", "| crossing into refresh_due | corner | bound (ns) | slack 1.1 (ns) | slack 1.2 (ns) | worst start 1.2 |",
          "|---|---|---|---|---|---|"]
for (scene, group), values in crossings.items():
    before = values.get("start", ("none", "", ""))[0]
    after, bound, start = values["final"]
    source = "every register" if group == "all" else "failed rows field"
    lines.append(f"| {source} | {scene} | {bound} | {before} | {after} | {start} |")

open(args.report, "w").write("\n".join(lines) + "\n")
print(f"report: written to {args.report}")
