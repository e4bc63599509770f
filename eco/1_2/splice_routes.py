# Splice the routed changed nets into the patched DEF

import argparse
import re
import sys

import defio

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"splice: {message}")


changed = [line.strip() for line in open(args.changed) if line.strip()]
print(f"splice: reading {args.patched} and {args.routed}", flush=True)
patched = defio.Def(args.patched)
routed = defio.Def(args.routed)

# Check that routing added, moved or changed no cell
def placements(design):
    return {defio.entry_name(entry): " ".join(entry.split()) for entry in design.sections["COMPONENTS"]}

before, after = placements(patched), placements(routed)
if before != after:
    differ = sorted(set(before.items()) ^ set(after.items()))
    fail(f"the router changed {len(differ)} component entries, first {differ[0][0]}")

# Take each changed net's wiring from the route, with its pins checked against the patched net
routes = {defio.entry_name(entry): entry for entry in routed.sections["NETS"]}
if sorted(routes) != sorted(changed):
    fail(f"the route holds nets {sorted(set(routes) ^ set(changed))[:3]} that were not to be routed, or lacks them")
count = 0
for index, entry in enumerate(patched.sections["NETS"]):
    name = defio.entry_name(entry)
    if name not in routes:
        continue
    head, statements = defio.split_net(entry)
    routed_head, routed_statements = defio.split_net(routes[name])
    if statements:
        fail(f"patched net {name} still has wires")
    if defio.net_pins(head) != defio.net_pins(routed_head):
        fail(f"net {name} has other pins in the route")
    if not routed_statements:
        fail(f"net {name} was not routed")
    text = routes[name]
    wiring = text[text.index("+ ROUTED"):]
    patched.sections["NETS"][index] = entry.rstrip().rstrip(";").rstrip() + "\n      " + wiring
    count += 1

# Add the vias that the router defined
known = {defio.entry_name(entry): " ".join(entry.split()) for entry in patched.sections.get("VIAS", [])}
added = 0
for entry in routed.sections.get("VIAS", []):
    name = defio.entry_name(entry)
    if name in known:
        if known[name] != " ".join(entry.split()):
            fail(f"via {name} differs between the patched DEF and the route")
        continue
    patched.sections["VIAS"].append(entry)
    added += 1

patched.write(args.out)
print(f"splice: {count} nets spliced, {added} vias added, written to {args.out}", flush=True)
