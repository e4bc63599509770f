# Scratch DEF that holds every unchanged net as special wiring

import argparse
import sys

import defio

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

changed = {line.strip() for line in open(args.changed) if line.strip()}
widths, lef_vias = defio.read_layers()
print(f"hold: reading {args.def_file}", flush=True)
design = defio.Def(args.def_file)

# Keep the changed nets as regular nets without wires. Every other net becomes special, each segment drawn
# to its full extent, since special wires end flush where regular ones run half a width past their points.
regular, held = [], []
counts = {"wire": 0, "rect": 0, "via": 0}
for entry in design.sections["NETS"]:
    name = defio.entry_name(entry)
    head, statements = defio.split_net(entry)
    if name in changed:
        if statements:
            sys.exit(f"hold: changed net {name} still has wires")
        regular.append(entry)
        changed.discard(name)
        continue
    pins, *properties = head.split(" + ")
    properties = [item for item in properties if not item.startswith("NONDEFAULTRULE")]
    text = "    " + pins + "".join(f" + {item}" for item in properties) + "\n"
    paths, rects = [], []
    for statement in statements:
        is_rect = " RECT " in statement
        for shape in defio.shapes([statement], widths):
            if shape[0] == "via":
                paths.append(f"{shape[4]} 0 ( {shape[2]} {shape[3]} ) {shape[1]}")
                counts["via"] += 1
            elif is_rect:
                kind, layer, x1, y1, x2, y2 = shape
                # The reader takes a rectangle only with one side even: cover an odd one by two that overlap
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    boxes = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
                else:
                    boxes = [(x1, y1, x2, y2)]
                for box in boxes:
                    rects.append(f"+ RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
                counts["rect"] += 1
            else:
                kind, layer, x1, y1, x2, y2 = shape
                width = widths[layer]
                if x2 - x1 >= y2 - y1:
                    centre = (y1 + y2) // 2
                    paths.append(f"{layer} {y2 - y1} ( {x1} {centre} ) ( {x2} {centre} )")
                else:
                    centre = (x1 + x2) // 2
                    paths.append(f"{layer} {x2 - x1} ( {centre} {y1} ) ( {centre} {y2} )")
                counts["wire"] += 1
    for index, path in enumerate(paths):
        text += f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}\n"
    for rect in rects:
        text += f"      {rect}\n"
    held.append(text + "      ;\n")
if changed:
    sys.exit(f"hold: {len(changed)} changed nets are not in the DEF, first {sorted(changed)[0]}")

design.sections["SPECIALNETS"].extend(held)
design.sections["NETS"] = regular
design.write(args.out)
print(f"hold: {len(held)} nets held as special wiring ({counts['wire']} wires, {counts['rect']} patches, "
      f"{counts['via']} vias), {len(regular)} nets left to route", flush=True)
