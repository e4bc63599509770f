"""LEF and DEF reading for the layout checks."""

import re

# Orientation as a linear map of (x, y), named as in DEF
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}

LEF_TOP_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING",
                  "NONDEFAULTRULE", "BEGINEXT"}
LEF_INNER_BLOCKS = {"MACRO": {"PIN", "OBS"}, "PIN": {"PORT"}, "NONDEFAULTRULE": {"LAYER", "VIA"}}


class LayoutError(Exception):
    """A layout file that is missing or cannot be read."""


def transform(rect, orientation):
    """Turn a rectangle about the origin."""
    if orientation not in ORIENTATIONS:
        raise LayoutError(f"unknown orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    xs = [a * x + b * y for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    ys = [c * x + d * y for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (min(xs), min(ys), max(xs), max(ys))


def via_array(cut_size, cut_spacing, enclosure, rows, columns, origin=(0, 0), offset=(0, 0, 0, 0)):
    """Bottom, cut and top rectangles of a via given by rule parameters, all in one unit."""
    width = columns * cut_size[0] + (columns - 1) * cut_spacing[0]
    height = rows * cut_size[1] + (rows - 1) * cut_spacing[1]
    x0 = origin[0] - width / 2
    y0 = origin[1] - height / 2
    bottom = (x0 - enclosure[0] + offset[0], y0 - enclosure[1] + offset[1],
              x0 + width + enclosure[0] + offset[0], y0 + height + enclosure[1] + offset[1])
    top = (x0 - enclosure[2] + offset[2], y0 - enclosure[3] + offset[3],
           x0 + width + enclosure[2] + offset[2], y0 + height + enclosure[3] + offset[3])
    cuts = (x0, y0, x0 + width, y0 + height)
    return bottom, cuts, top


class Via:
    """A via definition: metal and cut rectangles in DEF units, and its count of cuts."""

    def __init__(self, name):
        self.name = name
        self.shapes = []
        self.cut_layer = None
        self.cuts = 0
        self.pattern = False

    def add(self, layer, rect, is_cut):
        self.shapes.append((layer, rect))
        if is_cut:
            if self.cut_layer not in (None, layer):
                raise LayoutError(f"via {self.name} has cuts on two layers")
            self.cut_layer = layer
            self.cuts += 1


class Technology:
    """Layers, vias and macros of a set of LEF files."""

    def __init__(self):
        self.lef_units = None
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.def_units = None
        self.via_definitions = {}

    def is_cut(self, layer):
        return self.layers.get(layer, {}).get("type") == "CUT"

    def cut_between(self, lower, upper):
        """The cut layer between two routing layers, or None."""
        if lower not in self.layer_order or upper not in self.layer_order:
            return None
        first, last = sorted((self.layer_order.index(lower), self.layer_order.index(upper)))
        between = [name for name in self.layer_order[first + 1:last] if self.is_cut(name)]
        return between[0] if len(between) == 1 else None


def strip_comment(line):
    return line.split("#", 1)[0]


def read_lef(paths, technology=None):
    """Read LEF files into one Technology. Coordinates stay in microns until set_def_units."""
    technology = technology or Technology()
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error}")
        _read_lef_lines(technology, path, lines)
    return technology


def _read_lef_lines(technology, path, lines):
    stack = []
    buffer = []
    layer = None
    macro = None
    pin = None
    via = None
    port_layer = None
    for number, raw in enumerate(lines, 1):
        line = strip_comment(raw).strip()
        if not line:
            continue
        tokens = line.replace(";", " ; ").split()
        context = stack[-1][0] if stack else None
        if not buffer and ";" not in tokens:
            keyword = tokens[0].upper()
            openers = LEF_INNER_BLOCKS.get(context, set()) if context else LEF_TOP_BLOCKS
            if keyword == "END":
                if not stack:
                    if len(tokens) > 1 and tokens[1].upper() == "LIBRARY":
                        break
                    raise LayoutError(f"{path}:{number}: END without a block")
                closed = stack.pop()
                if closed[0] == "LAYER" and context != "NONDEFAULTRULE":
                    layer = None
                elif closed[0] == "MACRO":
                    macro = None
                elif closed[0] == "PIN":
                    pin = None
                elif closed[0] in ("VIA", "VIARULE"):
                    via = None
                continue
            if keyword in openers:
                name = tokens[1] if len(tokens) > 1 else ""
                stack.append((keyword, name))
                if keyword == "LAYER" and context is None:
                    layer = technology.layers.setdefault(name, {"type": None, "width": None, "dc_limit": None})
                    if name not in technology.layer_order:
                        technology.layer_order.append(name)
                elif keyword == "VIA" and context is None:
                    via = {"name": name, "rects": [], "rule": {}}
                    technology.vias[name] = via
                elif keyword == "MACRO":
                    macro = {"name": name, "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}, "obs": []}
                    technology.macros[name] = macro
                elif keyword == "PIN" and macro is not None:
                    pin = {"use": "SIGNAL", "shapes": []}
                    macro["pins"][name] = pin
                port_layer = None
                continue
        buffer.extend(tokens)
        if ";" not in buffer:
            continue
        while ";" in buffer:
            end = buffer.index(";")
            statement, buffer = buffer[:end], buffer[end + 1:]
            if statement:
                port_layer = _lef_statement(technology, path, number, stack, statement, layer, macro, pin, via,
                                            port_layer)


def _lef_statement(technology, path, number, stack, statement, layer, macro, pin, via, port_layer):
    keyword = statement[0].upper()
    context = stack[-1][0] if stack else None
    try:
        if context == "UNITS" and keyword == "DATABASE":
            technology.lef_units = float(statement[2])
        elif context == "LAYER" and layer is not None and len(stack) == 1:
            if keyword == "TYPE":
                layer["type"] = statement[1]
            elif keyword == "WIDTH" and len(statement) == 2:
                layer["width"] = float(statement[1])
            elif keyword == "DCCURRENTDENSITY":
                layer["dc_limit"] = _dc_limit(statement)
        elif context == "VIA" and via is not None and len(stack) == 1:
            if keyword == "LAYER":
                via["current_layer"] = statement[1]
            elif keyword == "RECT":
                values = [float(value) for value in statement[1:] if value not in ("(", ")")]
                if values and len(values) == 5:
                    values = values[1:]
                via["rects"].append((via.get("current_layer"), tuple(values[:4])))
            elif keyword == "POLYGON":
                raise LayoutError(f"{path}:{number}: via {via['name']} has a polygon, which is not handled")
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                             "OFFSET", "PATTERN"):
                via["rule"][keyword] = statement[1:]
        elif macro is not None and keyword == "SIZE" and context == "MACRO":
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif macro is not None and keyword == "ORIGIN" and context == "MACRO":
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif context == "PIN" and pin is not None and keyword == "USE":
            pin["use"] = statement[1]
        elif context in ("PORT", "OBS") and macro is not None:
            if keyword == "LAYER":
                return statement[1]
            if keyword == "RECT":
                values = [float(value) for value in statement[1:] if value not in ("(", ")", "MASK")]
                if len(values) == 5:
                    values = values[1:]
                rect = tuple(values[:4])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                target = pin["shapes"] if context == "PORT" and pin is not None else macro["obs"]
                target.append((port_layer, rect))
            elif keyword == "POLYGON":
                values = [float(value) for value in statement[1:] if value not in ("(", ")", "MASK")]
                xs, ys = values[0::2], values[1::2]
                target = pin["shapes"] if context == "PORT" and pin is not None else macro["obs"]
                # Keep the polygon's box, which over-states metal and so errs towards a shorter space
                target.append((port_layer, (min(xs), min(ys), max(xs), max(ys))))
    except (IndexError, ValueError):
        raise LayoutError(f"{path}:{number}: cannot read '{' '.join(statement)[:80]}'")
    return port_layer


def _dc_limit(statement):
    """DCCURRENTDENSITY AVERAGE value, or its WIDTH or CUTAREA table as (kind, keys, values)."""
    if len(statement) < 3 or statement[1] != "AVERAGE":
        raise ValueError("DCCURRENTDENSITY without AVERAGE")
    if len(statement) == 3:
        return ("value", [], [float(statement[2])])
    if statement[2] in ("WIDTH", "CUTAREA") and "TABLEENTRIES" in statement:
        split = statement.index("TABLEENTRIES")
        keys = [float(value) for value in statement[3:split]]
        values = [float(value) for value in statement[split + 1:]]
        if len(keys) != len(values) or not keys:
            raise ValueError("DCCURRENTDENSITY table of unequal lengths")
        return (statement[2].lower(), keys, values)
    raise ValueError("DCCURRENTDENSITY of an unknown form")


def dc_limit_at(limit, key):
    """The limit for a wire width or cut area from a scalar or a table (the last entry at or below the key)."""
    kind, keys, values = limit
    if kind == "value":
        return values[0]
    chosen = values[0]
    for entry, value in zip(keys, values):
        if entry <= key:
            chosen = value
    return chosen


def set_def_units(technology, units):
    """Turn LEF vias and macros into DEF units."""
    technology.def_units = units

    def scale(rect):
        return tuple(int(round(value * units)) for value in rect)

    built = {}
    for name, raw in technology.vias.items():
        via = Via(name)
        if raw["rule"]:
            _rule_via(technology, via, raw["rule"], 1.0, units)
        for layer, rect in raw["rects"]:
            via.add(layer, scale(rect), technology.is_cut(layer))
        built[name] = via
    technology.via_definitions = built
    for macro in technology.macros.values():
        macro["def_size"] = (int(round(macro["size"][0] * units)), int(round(macro["size"][1] * units)))
        macro["def_origin"] = (int(round(macro["origin"][0] * units)), int(round(macro["origin"][1] * units)))
        for pin in macro["pins"].values():
            pin["def_shapes"] = [(layer, scale(rect)) for layer, rect in pin["shapes"]]
        macro["def_obs"] = [(layer, scale(rect)) for layer, rect in macro["obs"]]


def _rule_via(technology, via, rule, factor, units):
    """Fill a via from VIARULE parameters given in microns (factor 1, LEF) or in DEF units (factor 1/units)."""

    def number(value):
        return float(value) * factor

    bottom_layer, cut_layer, top_layer = rule["LAYERS"][:3]
    cut_size = [number(value) for value in rule["CUTSIZE"][:2]]
    cut_spacing = [number(value) for value in rule["CUTSPACING"][:2]]
    enclosure = [number(value) for value in rule["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"])[:2])
    origin = [number(value) for value in rule.get("ORIGIN", ["0", "0"])[:2]]
    offset = [number(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    bottom, cuts, top = via_array(cut_size, cut_spacing, enclosure, rows, columns, origin, offset)

    def scale(rect):
        return tuple(int(round(value * units)) for value in rect)

    via.shapes.append((bottom_layer, scale(bottom)))
    via.shapes.append((top_layer, scale(top)))
    via.shapes.append((cut_layer, scale(cuts)))
    via.cut_layer = cut_layer
    via.cuts = rows * columns
    if "PATTERN" in rule:
        via.pattern = True


class Design:
    """The parts of a DEF that the layout checks read."""

    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = []
        self.special_nets = {}
        self.nets = {}


def read_def(path, technology, net_filter=None, nets_layer=None):
    """Read a DEF. Regular nets are read only where nets_layer is given, and then only those with a wire or via on
    that layer."""
    design = Design()
    section = None
    buffer = []
    net_tokens = None
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            if not buffer:
                tokens = line.split()
                if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                if section is None:
                    if tokens[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS",
                                     "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                                     "STYLES", "SLOTS", "PINPROPERTIES"):
                        section = tokens[0]
                        if section == "NETS" and nets_layer is not None:
                            net_tokens = [nets_layer] + [name for name, via in technology.via_definitions.items()
                                                         if any(layer == nets_layer for layer, _ in via.shapes)]
                        continue
                    if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                        break
            if section == "NETS" and nets_layer is None:
                continue
            buffer.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(buffer)
            buffer = []
            if section == "NETS" and not any(token in text for token in net_tokens):
                continue
            try:
                _def_statement(design, technology, section, text, net_filter)
            except (IndexError, ValueError, KeyError) as error:
                raise LayoutError(f"{path}:{number}: cannot read '{text[:100]}' ({error!r})")
    if design.units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design.die is None:
        raise LayoutError(f"{path}: no DIEAREA line")
    return design


def _def_statement(design, technology, section, text, net_filter):
    tokens = text.split()
    if section is None:
        if tokens[0] == "DESIGN":
            design.name = tokens[1]
        elif tokens[0] == "UNITS":
            design.units = int(tokens[3])
            set_def_units(technology, design.units)
        elif tokens[0] == "DIEAREA":
            values = [int(value) for value in tokens[1:] if value not in ("(", ")", ";")]
            xs, ys = values[0::2], values[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        return
    if tokens[0] != "-":
        return
    if section == "VIAS":
        _def_via(design, technology, tokens)
    elif section == "COMPONENTS":
        _def_component(design, tokens)
    elif section == "PINS":
        _def_pin(design, tokens)
    elif section in ("SPECIALNETS", "NETS"):
        name = tokens[1]
        if net_filter is not None and name not in net_filter:
            return
        net = _def_net(technology, tokens, special=section == "SPECIALNETS")
        (design.special_nets if section == "SPECIALNETS" else design.nets)[name] = net


def _options(tokens, start):
    """Split '+ KEY ...' options from position start into (KEY, words) pairs."""
    options = []
    current = None
    for token in tokens[start:]:
        if token == ";":
            break
        if token == "+":
            current = None
            continue
        if current is None:
            current = (token, [])
            options.append(current)
        else:
            current[1].append(token)
    return options


def _def_via(design, technology, tokens):
    name = tokens[1]
    via = Via(name)
    rule = {}
    for key, words in _options(tokens, 2):
        if key == "RECT":
            values = [int(value) for value in words[1:] if value not in ("(", ")")]
            via.add(words[0], (min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])), technology.is_cut(words[0]))
        elif key == "POLYGON":
            values = [int(value) for value in words[1:] if value not in ("(", ")", "*")]
            xs, ys = values[0::2], values[1::2]
            via.add(words[0], (min(xs), min(ys), max(xs), max(ys)), technology.is_cut(words[0]))
        elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                     "PATTERN"):
            rule[key] = words
    if rule:
        _rule_via(technology, via, rule, 1.0 / design.units, design.units)
    technology.via_definitions[name] = via


def _def_component(design, tokens):
    name, master = tokens[1], tokens[2]
    placement = None
    for key, words in _options(tokens, 3):
        if key in ("PLACED", "FIXED", "COVER"):
            placement = (int(words[1]), int(words[2]), words[4])
    design.components[name] = (master, placement)


def _def_pin(design, tokens):
    name = tokens[1]
    net = name
    ports = []
    current = None
    for key, words in _options(tokens, 2):
        if key == "NET":
            net = words[0]
        elif key == "PORT":
            current = {"shapes": [], "placement": None}
            ports.append(current)
        elif key in ("LAYER", "POLYGON"):
            if current is None:
                current = {"shapes": [], "placement": None}
                ports.append(current)
            layer = words[0]
            values = []
            skip = False
            for value in words[1:]:
                if skip:
                    skip = False
                elif value in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    skip = True
                elif value not in ("(", ")"):
                    values.append(int(value))
            xs, ys = values[0::2], values[1::2]
            current["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if current is None:
                current = {"shapes": [], "placement": None}
                ports.append(current)
            current["placement"] = (int(words[1]), int(words[2]), words[4])
    for port in ports:
        if port["placement"] is None:
            continue
        x, y, orientation = port["placement"]
        for layer, rect in port["shapes"]:
            turned = transform(rect, orientation)
            design.pins.append((net, name, layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))


def _def_net(technology, tokens, special):
    """Connections, wires as (layer, rect, shape) and vias as (name, x, y, orientation) of one net."""
    net = {"connections": [], "wires": [], "vias": [], "use": None}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        words = tokens[index + 1:close]
        if len(words) >= 2:
            net["connections"].append((words[0], words[1]))
        index = close + 1
    routing = None
    layer = None
    width = None
    shape = None
    point = None
    position = index
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            break
        if token == "+":
            key = tokens[position + 1]
            position += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = key
                layer, width, shape, point, position = _wire_start(technology, tokens, position, special)
            elif key == "SHIELD":
                routing = key
                position += 1
                layer, width, shape, point, position = _wire_start(technology, tokens, position, special)
            elif key == "SHAPE":
                shape = tokens[position]
                position += 1
            elif key == "USE":
                net["use"] = tokens[position]
                position += 1
            elif key in ("RECT", "POLYGON") and routing is not None:
                layer = tokens[position]
                position += 1
                values = []
                while tokens[position] not in ("+", ";", "NEW"):
                    if tokens[position] not in ("(", ")", "*"):
                        values.append(int(tokens[position]))
                    position += 1
                xs, ys = values[0::2], values[1::2]
                net["wires"].append((layer, (min(xs), min(ys), max(xs), max(ys)), key))
            elif key == "VIA" and routing is not None:
                name = tokens[position]
                position += 1
                orientation = "N"
                if tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                while tokens[position] == "(":
                    x, y = int(tokens[position + 1]), int(tokens[position + 2])
                    net["vias"].append((name, x, y, orientation))
                    position += 4
            else:
                routing = None if key not in ("STYLE", "MASK", "TAPER", "TAPERRULE") else routing
            continue
        if token == "NEW":
            layer, width, shape, point, position = _wire_start(technology, tokens, position + 1, special)
            continue
        if routing is None:
            position += 1
            continue
        if token == "(":
            close = tokens.index(")", position)
            words = tokens[position + 1:close]
            x = point[0] if point and words[0] == "*" else int(words[0])
            y = point[1] if point and words[1] == "*" else int(words[1])
            extension = int(words[2]) if len(words) > 2 else None
            if point is not None and (x, y) != (point[0], point[1]):
                net["wires"].append((layer, _segment(point, (x, y, extension), width, special), shape))
            point = (x, y, extension)
            position = close + 1
            continue
        if token in ("STYLE", "TAPERRULE", "MASK"):
            position += 2
            continue
        if token == "TAPER":
            position += 1
            continue
        if token == "VIRTUAL":
            point = None
            position += 1
            continue
        if token == "RECT":
            close = tokens.index(")", position)
            values = [int(value) for value in tokens[position + 1:close + 1] if value not in ("(", ")")]
            net["wires"].append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2],
                                         point[1] + values[3]), shape))
            position = close + 1
            continue
        name = token
        position += 1
        orientation = "N"
        if position < len(tokens) and tokens[position] in ORIENTATIONS:
            orientation = tokens[position]
            position += 1
        columns = rows = 1
        step = (0, 0)
        if position < len(tokens) and tokens[position] == "DO":
            columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
            step = (int(tokens[position + 5]), int(tokens[position + 6]))
            position += 7
        for column in range(columns):
            for row in range(rows):
                net["vias"].append((name, point[0] + column * step[0], point[1] + row * step[1], orientation))
        if not special:
            via = technology.via_definitions.get(name)
            if via is not None:
                others = [shape_layer for shape_layer, _ in via.shapes
                          if shape_layer != layer and not technology.is_cut(shape_layer)]
                if others:
                    layer = others[0]
                    width = int(round((technology.layers.get(layer, {}).get("width") or 0) * technology.def_units))
    return net


def _wire_start(technology, tokens, position, special):
    """Layer, width, shape and no point at the start of a wire; special wires give a width."""
    layer = tokens[position]
    position += 1
    width = None
    if special:
        width = int(tokens[position])
        position += 1
    else:
        default = technology.layers.get(layer, {}).get("width")
        width = int(round(default * technology.def_units)) if default else 0
    shape = None
    while position < len(tokens) and tokens[position] == "+":
        if tokens[position + 1] == "SHAPE":
            shape = tokens[position + 2]
            position += 3
        elif tokens[position + 1] in ("STYLE", "MASK"):
            position += 3
        else:
            break
    return layer, width, shape, None, position


def _segment(start, end, width, special):
    """Rectangle of a path segment. Special wires end at their points unless an extension is given; regular wires
    reach half their width past them."""
    half = width // 2
    default = 0 if special else half
    start_extension = start[2] if start[2] is not None else default
    end_extension = end[2] if end[2] is not None else default
    if start[1] == end[1]:
        (low, low_extension), (high, high_extension) = sorted(((start[0], start_extension),
                                                               (end[0], end_extension)))
        return (low - low_extension, start[1] - half, high + high_extension, start[1] + half)
    if start[0] == end[0]:
        (low, low_extension), (high, high_extension) = sorted(((start[1], start_extension),
                                                               (end[1], end_extension)))
        return (start[0] - half, low - low_extension, start[0] + half, high + high_extension)
    raise ValueError(f"diagonal wire from {start[:2]} to {end[:2]}")


def via_shapes(technology, name, x, y, orientation="N"):
    """Placed rectangles of a via, as (layer, rect)."""
    via = technology.via_definitions.get(name)
    if via is None:
        raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF files")
    placed = []
    for layer, rect in via.shapes:
        turned = transform(rect, orientation)
        placed.append((layer, (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)))
    return placed


def instance_shapes(technology, master_name, placement, shapes):
    """Rectangles of a master's shapes at a component's placement. DEF places the oriented outline's lower left."""
    macro = technology.macros[master_name]
    x, y, orientation = placement
    width, height = macro["def_size"]
    origin_x, origin_y = macro["def_origin"]
    outline = transform((0, 0, width, height), orientation)
    placed = []
    for layer, rect in shapes:
        turned = transform((rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y),
                           orientation)
        placed.append((layer, (turned[0] - outline[0] + x, turned[1] - outline[1] + y,
                               turned[2] - outline[0] + x, turned[3] - outline[1] + y)))
    return placed


def wildcard(pattern):
    """A DEF connection name with '*' as a regular expression."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
