# Wire shapes of two DEFs compared by layer and by net

import argparse
import collections
import sys

import defio

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--changed", required=True, help="nets whose wires may change")
parser.add_argument("--frozen", default="", help="comma-separated layers that must not change")
parser.add_argument("--report")
args = parser.parse_args()

widths, lef_vias = defio.read_layers()


def net_shapes(path):
    print(f"compare: reading {path}", flush=True)
    design = defio.Def(path)
    vias = dict(lef_vias)
    vias.update(defio.def_via_layers(design.sections.get("VIAS", [])))
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for entry in design.sections[section]:
            head, statements = defio.split_net(entry)
            found = collections.Counter()
            for shape in defio.shapes(statements, widths, special=special):
                if shape[0] == "via":
                    layers = vias.get(shape[1])
                    if not layers or len(layers) != 3:
                        sys.exit(f"compare: via {shape[1]} of {defio.entry_name(entry)} has no cut layer")
                    found[(layers[1], "via") + shape[1:4]] += 1
                else:
                    found[(shape[1], "wire") + shape[2:]] += 1
            nets[defio.entry_name(entry)] = found
    return nets


start = net_shapes(args.start)
final = net_shapes(args.final)
changed = {line.strip() for line in open(args.changed) if line.strip()}

# Count shapes added and removed on each layer, and the nets whose shapes changed
layers = collections.defaultdict(lambda: [0, 0, 0, 0])
moved_nets = []
for name in sorted(set(start) | set(final)):
    before = start.get(name, collections.Counter())
    after = final.get(name, collections.Counter())
    for shape, count in before.items():
        layers[shape[0]][0] += count
    for shape, count in after.items():
        layers[shape[0]][1] += count
    added = after - before
    removed = before - after
    for shape, count in added.items():
        layers[shape[0]][2] += count
    for shape, count in removed.items():
        layers[shape[0]][3] += count
    if added or removed:
        moved_nets.append(name)

order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
lines = [f"{'layer':<10} {'start':>8} {'final':>8} {'added':>7} {'removed':>8}"]
for layer in sorted(layers, key=lambda name: order.index(name) if name in order else len(order)):
    before, after, added, removed = layers[layer]
    lines.append(f"{layer:<10} {before:>8} {after:>8} {added:>7} {removed:>8}")
unexpected = [name for name in moved_nets if name not in changed]
frozen = [layer for layer in args.frozen.split(",") if layer and (layers[layer][2] or layers[layer][3])]
lines.append(f"nets with changed wires: {len(moved_nets)}, of which {len(unexpected)} not among the {len(changed)} changed nets")
for name in unexpected[:20]:
    lines.append(f"  unexpected: {name}")
if args.frozen:
    lines.append(f"frozen layers {args.frozen}: {'changed ' + ', '.join(frozen) if frozen else 'unchanged'}")
print("\n".join(f"compare: {line}" for line in lines), flush=True)
if args.report:
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
if unexpected or frozen:
    print("compare: FAIL", flush=True)
    sys.exit(1)
print("compare: PASS", flush=True)
