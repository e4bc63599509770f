# DEF sections, nets and wire shapes

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
TECH_LEF = os.path.join(KIT, "lef", "sg13g2_tech.lef")


class Def:
    """A DEF file cut into the text around its sections and the entries of COMPONENTS, VIAS, SPECIALNETS and NETS."""

    SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        current = None
        entry = None
        with open(path) as source:
            for line in source:
                if current is None:
                    match = re.match(r"(\w+) \d+ ;", line)
                    if match and match.group(1) in self.SECTIONS:
                        current = match.group(1)
                        self.sections[current] = []
                        self.parts.append(current)
                        continue
                    self.parts.append(line)
                    continue
                if line.startswith(f"END {current}"):
                    if entry is not None:
                        self.sections[current].append("".join(entry))
                    entry = None
                    self.parts.append(f"END {current}\n")
                    current = None
                    continue
                if line.startswith("    - "):
                    if entry is not None:
                        self.sections[current].append("".join(entry))
                    entry = [line]
                elif entry is not None:
                    entry.append(line)
                else:
                    raise SystemExit(f"def: {path}: text before the first entry of {current}")
        for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if name not in self.sections:
                raise SystemExit(f"def: {path} has no {name}")

    def write(self, path):
        with open(path, "w") as output:
            for part in self.parts:
                if part in self.sections:
                    output.write(f"{part} {len(self.sections[part])} ;\n")
                    output.writelines(self.sections[part])
                else:
                    output.write(part)


def entry_name(entry):
    return entry.split(None, 2)[1]


def split_net(entry):
    """The head of a net entry (name, pins, properties) and its wiring statements."""
    text = entry.rstrip()
    if text.endswith(";"):
        text = text[:-1]
    position = text.find("+ ROUTED")
    if position < 0:
        return text.strip(), []
    head, wiring = text[:position].strip(), text[position:]
    statements = [statement.strip() for statement in re.split(r"\+ ROUTED |\n\s*NEW ", wiring) if statement.strip()]
    return head, statements


def net_pins(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_layers(path=TECH_LEF):
    """Default width of each routing layer, and the layers of each via of the LEF, in database units."""
    widths, vias = {}, {}
    layer = via = None
    kind = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == "TYPE" and layer:
            kind = words[1]
        elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths and len(words) == 3:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0].upper() == "VIA" and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif words[0] == "LAYER" and via is not None:
            if words[1].rstrip(";") not in vias[via]:
                vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) >= 2 and words[1] == via:
            via = None
    return widths, vias


def def_via_layers(definitions):
    """Layers of each via that a DEF's VIAS section defines."""
    vias = {}
    for entry in definitions:
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if match:
            vias[entry_name(entry)] = list(match.groups())
    return vias


def shapes(statements, widths, special=False):
    """Wire shapes of a net's statements: ("wire", layer, x1, y1, x2, y2) boxes and ("via", name, x, y, layer)."""
    found = []
    for statement in statements:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        index = 1
        width = widths.get(layer)
        if special:
            width = int(tokens[1])
            index = 2
        point = None
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "TAPER":
                continue
            if token == "+":
                index += 2
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    half = width // 2
                    extension = 0 if special else half
                    if len(values) > 2:
                        extension = int(values[2])
                    if point[1] == y:
                        found.append(("wire", layer, min(point[0], x) - extension, y - half, max(point[0], x) + extension, y + half))
                    elif point[0] == x:
                        found.append(("wire", layer, x - half, min(point[1], y) - extension, x + half, max(point[1], y) + extension))
                    else:
                        raise SystemExit(f"def: diagonal wire in {statement}")
                point = (x, y)
            elif token == "RECT":
                values = [int(value) for value in tokens[index].strip("()").split()]
                index += 1
                found.append(("wire", layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            elif token == "VIRTUAL":
                values = tokens[index].strip("()").split()
                index += 1
                point = (int(values[0]), int(values[1]))
            else:
                if index < len(tokens):
                    raise SystemExit(f"def: wiring goes on after a via in {statement}")
                found.append(("via", token, point[0], point[1], layer))
    return found
