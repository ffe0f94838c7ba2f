#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

# shares of the specification's static drop, in percent of the supply; the levels' drops add
SHARES = {"pep_lane": 1.0, "dipper_pep": 2.0}
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BIN_UM = 20.0
# the solver joins a via to the nearest node of each layer, which can lie outside the via's
# own metal by a few um on the top layers; a via segment goes to the via that is nearest to
# both of its nodes, within this distance
VIA_FAR_UM = 10.0


class InputError(Exception):
    pass


def read_tech_lef(path):
    if not os.path.isfile(path):
        raise InputError("no technology LEF %s" % path)
    layers = {}
    order = []
    vias = {}
    block = None
    name = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            keyword = words[0].upper()
            if block is None:
                if keyword == "LAYER" and len(words) > 1:
                    block, name = "layer", words[1]
                    if name in layers:
                        raise InputError("%s:%d: layer %s is defined twice" % (path, number, name))
                    layers[name] = {"type": None, "density": None}
                    order.append(name)
                elif keyword == "VIA" and len(words) > 1:
                    block, name = "via", words[1]
                    vias[name] = {"rects": defaultdict(list), "layer": None, "resolved": {}}
                elif keyword in ("VIARULE", "SITE", "MACRO", "PROPERTYDEFINITIONS", "UNITS", "SPACING",
                                 "NONDEFAULTRULE"):
                    block, name = "skip", words[1] if len(words) > 1 else keyword
                continue
            if keyword == "END" and (len(words) == 1 and name in ("PROPERTYDEFINITIONS", "UNITS", "SPACING")
                                     or len(words) > 1 and words[1] == name):
                block = None
                continue
            if block == "layer":
                layer = layers[name]
                if keyword == "TYPE":
                    layer["type"] = words[1].upper()
                elif keyword == "DCCURRENTDENSITY":
                    if len(words) != 4 or words[1].upper() != "AVERAGE" or words[3] != ";":
                        raise InputError("%s:%d: DCCURRENTDENSITY in a form this check does not read: %s"
                                         % (path, number, line))
                    layer["density"] = float(words[2])
            elif block == "via":
                if keyword == "LAYER":
                    vias[name]["layer"] = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    vias[name]["rects"][vias[name]["layer"]].append((min(xs), min(ys), max(xs), max(ys)))
    if block is not None:
        raise InputError("%s ends inside %s" % (path, name))
    return layers, order, vias


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError("no LEF %s" % path)
        macro = pin = None
        layer = None
        in_port = in_obs = in_properties = False
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                line = raw.split("#")[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ;").split()
                keyword = words[0].upper()
                if in_properties:
                    in_properties = not (keyword == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
                    continue
                if macro is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif keyword == "MACRO":
                        macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": defaultdict(list)}
                    continue
                if keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise InputError("%s:%d: macro %s has no SIZE" % (path, number, macro["name"]))
                    macros[macro["name"]] = macro
                    macro = pin = None
                    continue
                if pin is None and not in_obs:
                    if keyword == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (float(words[1]), float(words[2]))
                    elif keyword == "PIN":
                        pin = words[1]
                    elif keyword == "OBS":
                        in_obs = True
                    continue
                if in_obs:
                    if keyword == "END":
                        in_obs = False
                    continue
                if keyword == "END":
                    if in_port:
                        in_port = False
                    elif len(words) > 1 and words[1] == pin:
                        pin = None
                    continue
                if keyword == "PORT":
                    in_port, layer = True, None
                elif in_port and keyword == "LAYER":
                    layer = words[1]
                elif in_port and keyword in ("RECT", "POLYGON"):
                    numbers = [float(w) for w in words[1:] if re.fullmatch(r"-?[\d.]+", w)]
                    if keyword == "RECT" and words[1].upper() == "MASK":
                        numbers = numbers[1:]
                    if keyword == "RECT" and len(numbers) != 4 or len(numbers) < 4 or layer is None:
                        raise InputError("%s:%d: %s" % (path, number, line))
                    xs, ys = numbers[0::2], numbers[1::2]
                    macro["pins"][pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                elif in_port and keyword == "VIA":
                    raise InputError("%s:%d: a via in pin %s of %s, which this check does not read"
                                     % (path, number, pin, macro["name"]))
        if macro is not None:
            raise InputError("%s ends inside macro %s" % (path, macro["name"]))
    return macros


def orient(box, orientation, width, height):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation])
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def statements(handle, first):
    # DEF statements of a section, split at ';', up to its END line
    pending = []
    for line in handle:
        if line.startswith("END " + first):
            break
        words = line.split()
        pending.extend(words)
        if words and words[-1] == ";":
            yield pending[:-1]
            pending = []
    if pending:
        raise InputError("%s section ends inside a statement" % first)


def point(tokens, index, last, where):
    # ( x y [ext] ) with '*' for the previous coordinate
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise InputError("%s: point %s" % (where, " ".join(tokens[index:end + 1])))
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else 0
    except (TypeError, ValueError):
        raise InputError("%s: point %s" % (where, " ".join(tokens[index:end + 1])))
    return (x, y), ext, end + 1


class Grid:
    def __init__(self, units):
        self.units = units
        self.bin = BIN_UM * units
        self.shapes = defaultdict(list)
        self.bins = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(list)
        self.via_bins = defaultdict(lambda: defaultdict(list))

    def cells(self, x0, y0, x1, y1):
        for bx in range(int(math.floor(x0 / self.bin)), int(math.floor(x1 / self.bin)) + 1):
            for by in range(int(math.floor(y0 / self.bin)), int(math.floor(y1 / self.bin)) + 1):
                yield bx, by

    def add_shape(self, net, layer, box):
        shapes = self.shapes[(net, layer)]
        shapes.append(box)
        for cell in self.cells(*box):
            self.bins[(net, layer)][cell].append(len(shapes) - 1)

    def add_via(self, net, name, definition, x, y):
        placed = {"name": name, "x": x, "y": y, "cuts": definition["cuts"], "cut": definition["cut"],
                  "cut_area": definition["cut_area"],
                  "layers": (definition["bottom"], definition["top"]), "rects": {}}
        for layer in placed["layers"]:
            x0, y0, x1, y1 = definition["rects"][layer]
            box = (x + x0, y + y0, x + x1, y + y1)
            placed["rects"][layer] = box
            self.add_shape(net, layer, box)
        vias = self.vias[net]
        vias.append(placed)
        far = VIA_FAR_UM * self.units
        boxes = list(placed["rects"].values())
        outer = (min(b[0] for b in boxes) - far, min(b[1] for b in boxes) - far,
                 max(b[2] for b in boxes) + far, max(b[3] for b in boxes) + far)
        for cell in self.cells(*outer):
            self.via_bins[net][cell].append(len(vias) - 1)

    def near_shapes(self, net, layer, x0, y0, x1, y1):
        found = set()
        table = self.bins.get((net, layer), {})
        for cell in self.cells(x0, y0, x1, y1):
            found.update(table.get(cell, ()))
        shapes = self.shapes[(net, layer)]
        return [shapes[i] for i in found]

    def near_vias(self, net, x, y):
        table = self.via_bins.get(net, {})
        cell = (int(math.floor(x / self.bin)), int(math.floor(y / self.bin)))
        return [self.vias[net][i] for i in table.get(cell, ())]


def via_definition(name, body, layer_index, layer_types, where):
    words = body
    fields = defaultdict(list)
    key = None
    for word in words:
        if word == "+":
            key = None
            continue
        if key is None:
            key = word
            fields[key].append([])
            continue
        fields[key][-1].append(word)
    if "VIARULE" in fields:
        if "PATTERN" in fields:
            raise InputError("%s: via %s has a cut PATTERN, which this check does not read" % (where, name))
        try:
            cut_w, cut_h = map(int, fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = map(int, fields["CUTSPACING"][0])
            enc = list(map(int, fields["ENCLOSURE"][0]))
            rows, cols = map(int, fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            origin = list(map(int, fields["ORIGIN"][0])) if "ORIGIN" in fields else [0, 0]
            offset = list(map(int, fields["OFFSET"][0])) if "OFFSET" in fields else [0, 0, 0, 0]
        except (ValueError, IndexError):
            raise InputError("%s: via %s: %s" % (where, name, " ".join(words)))
        width = cols * cut_w + (cols - 1) * space_x
        height = rows * cut_h + (rows - 1) * space_y
        rects = {}
        for layer, (ex, ey), (ox, oy) in ((bottom, enc[0:2], offset[0:2]), (top, enc[2:4], offset[2:4])):
            cx, cy = origin[0] + ox, origin[1] + oy
            rects[layer] = (cx - width / 2 - ex, cy - height / 2 - ey, cx + width / 2 + ex, cy + height / 2 + ey)
        return {"bottom": bottom, "cut": cut, "top": top, "cuts": rows * cols, "cut_area": cut_w * cut_h,
                "rects": rects}
    if "RECT" in fields or "POLYGON" in fields:
        boxes = defaultdict(list)
        for key in ("RECT", "POLYGON"):
            for entry in fields.get(key, []):
                layer = entry[0]
                numbers = [int(w) for w in entry[1:] if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                boxes[layer].append((min(xs), min(ys), max(xs), max(ys)))
        return lef_style_via(name, boxes, layer_index, layer_types, where)
    raise InputError("%s: via %s: %s" % (where, name, " ".join(words)))


def lef_style_via(name, boxes, layer_index, layer_types, where):
    cuts = [layer for layer in boxes if layer_types.get(layer) == "CUT"]
    metals = sorted((layer for layer in boxes if layer_types.get(layer) == "ROUTING"), key=layer_index.get)
    if len(cuts) != 1 or len(metals) != 2:
        raise InputError("%s: via %s has layers %s" % (where, name, ", ".join(boxes)))
    rects = {}
    for layer in metals:
        b = boxes[layer]
        rects[layer] = (min(r[0] for r in b), min(r[1] for r in b), max(r[2] for r in b), max(r[3] for r in b))
    first = boxes[cuts[0]][0]
    cut_area = (first[2] - first[0]) * (first[3] - first[1])
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": len(boxes[cuts[0]]),
            "cut_area": cut_area, "rects": rects}


def read_def(path, layer_index, layer_types, lef_vias, macros):
    if not os.path.isfile(path):
        raise InputError("no layout %s" % path)
    units = None
    definitions = {}
    grid = None
    counts = defaultdict(int)
    components = []
    connections = {}
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                    grid = Grid(units)
                continue
            if line.startswith("VIAS"):
                for tokens in statements(handle, "VIAS"):
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise InputError("%s: via statement %s" % (path, " ".join(tokens[:6])))
                    definitions[tokens[1]] = via_definition(tokens[1], tokens[2:], layer_index, layer_types, path)
            elif line.startswith("COMPONENTS"):
                for tokens in statements(handle, "COMPONENTS"):
                    placement = [i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED", "COVER")]
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise InputError("%s: component statement %s" % (path, " ".join(tokens[:6])))
                    if not placement:
                        continue
                    at = placement[0]
                    try:
                        x, y, orientation = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
                    except (IndexError, ValueError):
                        raise InputError("%s: component %s" % (path, " ".join(tokens)))
                    if tokens[at + 1] != "(" or tokens[at + 4] != ")" or orientation not in ORIENTATIONS:
                        raise InputError("%s: component %s" % (path, " ".join(tokens)))
                    components.append((tokens[1], tokens[2], x, y, orientation))
            elif line.startswith("SPECIALNETS"):
                for tokens in statements(handle, "SPECIALNETS"):
                    net, pins = special_net(tokens, grid, definitions, lef_vias, layer_index, layer_types, path,
                                            counts)
                    connections[net] = pins
                break
    if grid is None:
        raise InputError("%s has no UNITS line" % path)
    if not grid.shapes:
        raise InputError("%s has no special wiring" % path)

    # supply pins of the placed cells, macros and partitions, which the solver meshes too
    everywhere = defaultdict(set)
    named = defaultdict(set)
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance == "*":
                everywhere[pin].add(net)
            elif instance != "PIN":
                named[(instance, pin)].add(net)
    missing = set()
    for name, master, x, y, orientation in components:
        macro = macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        width, height = macro["size"]
        ox, oy = macro["origin"]
        for pin, shapes in macro["pins"].items():
            nets = everywhere.get(pin, set()) | named.get((name, pin), set())
            for net in nets:
                for layer, box in shapes:
                    moved = orient((box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy), orientation, width, height)
                    grid.add_shape(net, layer, (x + moved[0] * units, y + moved[1] * units,
                                                x + moved[2] * units, y + moved[3] * units))
                    counts["pin shapes"] += 1
    if missing:
        raise InputError("%s: no LEF for %s" % (path, ", ".join(sorted(missing)[:5])))
    return grid, counts


def special_net(tokens, grid, definitions, lef_vias, layer_index, layer_types, path, counts):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError("%s: special net statement %s" % (path, " ".join(tokens[:6])))
    net = tokens[1]
    where = "%s: net %s" % (path, net)
    index = 2
    count = len(tokens)
    pins = []

    def via(name):
        if name in definitions:
            return definitions[name]
        if name in lef_vias:
            definition = lef_vias[name]
            if grid.units not in definition["resolved"]:
                boxes = {layer: [tuple(v * grid.units for v in box) for box in rects]
                         for layer, rects in definition["rects"].items()}
                definition["resolved"][grid.units] = lef_style_via(name, boxes, layer_index, layer_types, where)
            return definition["resolved"][grid.units]
        raise InputError("%s: via %s is defined neither in the DEF nor in the technology LEF" % (where, name))

    def wiring(index):
        while True:
            if index + 1 >= count:
                raise InputError("%s: wiring ends early" % where)
            layer, width = tokens[index], tokens[index + 1]
            if layer not in layer_types or not width.isdigit():
                raise InputError("%s: wiring %s %s" % (where, layer, width))
            width = int(width)
            index += 2
            while index + 2 < count and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                index += 3
            if index + 1 < count and tokens[index] == "+" and tokens[index + 1] == "STYLE":
                raise InputError("%s: wiring STYLE, which this check does not read" % where)
            last, last_ext = None, 0
            placed = None
            while index < count and tokens[index] not in ("NEW", "+"):
                word = tokens[index]
                if word == "(":
                    here, ext, index = point(tokens, index, last, where)
                    if last is not None:
                        segment(layer, width, last, last_ext, here, ext)
                    last, last_ext = here, ext
                    placed = None
                elif word == "MASK":
                    index += 2
                elif word == "DO":
                    if placed is None or index + 6 >= count or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise InputError("%s: via array %s" % (where, " ".join(tokens[index:index + 7])))
                    name, definition = placed
                    across, up = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    for column in range(across):
                        for row in range(up):
                            if column or row:
                                grid.add_via(net, name, definition, last[0] + column * step_x, last[1] + row * step_y)
                                counts["vias"] += 1
                    index += 7
                    placed = None
                elif word in ORIENTATIONS:
                    if word != "N":
                        raise InputError("%s: via orientation %s, which this check does not read" % (where, word))
                    index += 1
                else:
                    if last is None:
                        raise InputError("%s: via %s before any point" % (where, word))
                    definition = via(word)
                    grid.add_via(net, word, definition, last[0], last[1])
                    counts["vias"] += 1
                    placed = (word, definition)
                    index += 1
            if index < count and tokens[index] == "NEW":
                index += 1
                continue
            return index

    def segment(layer, width, start, start_ext, end, end_ext):
        if start[0] != end[0] and start[1] != end[1]:
            raise InputError("%s: %s wire %s-%s is not straight" % (where, layer, start, end))
        half = width / 2
        if start[1] == end[1]:
            low, high = sorted(((start[0], start_ext), (end[0], end_ext)))
            box = (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
        else:
            low, high = sorted(((start[1], start_ext), (end[1], end_ext)))
            box = (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
        grid.add_shape(net, layer, box)
        counts["wires"] += 1

    while index < count:
        word = tokens[index]
        if word == "(":
            end = tokens.index(")", index)
            if end - index < 3:
                raise InputError("%s: connection %s" % (where, " ".join(tokens[index:end + 1])))
            pins.append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        elif word == "+" and index + 1 < count:
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                index = wiring(index + 2)
            elif keyword == "SHIELD":
                index = wiring(index + 3)
            elif keyword == "RECT":
                layer = tokens[index + 2]
                first, _, after = point(tokens, index + 3, None, where)
                second, _, index = point(tokens, after, first, where)
                grid.add_shape(net, layer, (min(first[0], second[0]), min(first[1], second[1]),
                                            max(first[0], second[0]), max(first[1], second[1])))
                counts["rects"] += 1
            elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                             "WIDTH", "SPACING", "PROPERTY"):
                index += 2
                while index < count and tokens[index] != "+":
                    index += 1
            else:
                raise InputError("%s: + %s, which this check does not read" % (where, keyword))
        else:
            raise InputError("%s: unexpected %s" % (where, word))
    return net, pins


def read_drops(path, level, period=None):
    if not os.path.isdir(os.path.dirname(path)):
        raise InputError("no sign-off run %s" % os.path.dirname(path))
    if not os.path.isfile(path):
        raise InputError("no sign-off report %s" % path)
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise InputError("%s: %s" % (path, error))
    if report.get("top") != level:
        raise InputError("%s is the report of %s, not %s" % (path, report.get("top"), level))
    # runs of both speed grades can share a layout, but not their currents
    if period is not None:
        timed = report.get("figures", {}).get("period_core_clk_ns")
        if not isinstance(timed, (int, float)) or abs(timed - period) > 0.0005:
            raise InputError("%s timed the core clock at %s ns, not %g ns" % (path, timed, period))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError("%s has no ir check" % path)
    if check.get("status") not in ("pass", "fail"):
        raise InputError("%s: the ir check ended %s" % (path, check.get("status")))
    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get("drop/" + rail)
        if item is None:
            raise InputError("%s has no item drop/%s" % (path, rail))
        match = re.match(r"\s*([-+\d.eE]+)\s*%\s*\(at most\s+([-+\d.eE]+)\)(?:,\s*[-+\d.eE]+\s*mV\s+at\s+(.*))?",
                         item.get("text", ""))
        if not match:
            raise InputError("%s: drop/%s reads %r" % (path, rail, item.get("text")))
        drops[rail] = (float(match.group(1)), float(match.group(2)), (match.group(3) or "").strip())
    return drops


def read_currents(path, level, net, grid, density, layer_types, results, problems):
    if not os.path.isfile(path):
        raise InputError("no current file %s" % path)
    units = grid.units
    tolerance = 1.0
    far = VIA_FAR_UM * units
    via_current = defaultdict(float)
    unmatched = defaultdict(list)
    farthest = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            raise InputError("%s: header %s" % (path, header))
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise InputError("%s:%d: %d fields" % (path, number, len(row)))
            try:
                x0, y0, x1, y1 = (float(row[i]) * units for i in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError:
                raise InputError("%s:%d: %s" % (path, number, ",".join(row)))
            if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current)):
                raise InputError("%s:%d: %s" % (path, number, ",".join(row)))
            layer0, layer1 = row[0], row[3]
            for layer in (layer0, layer1):
                if layer_types.get(layer) != "ROUTING":
                    raise InputError("%s:%d: layer %s is not a routing layer of the technology LEF"
                                     % (path, number, layer))
            where = "%s (%.3f, %.3f)-(%.3f, %.3f)" % (net, x0 / units, y0 / units, x1 / units, y1 / units)
            if layer0 == layer1:
                width = wire_width(grid, net, layer0, x0, y0, x1, y1, tolerance)
                if width is None:
                    unmatched[layer0].append(where)
                    continue
                limit = density.get(layer0)
                if limit is None:
                    raise InputError("layer %s has no DCCURRENTDENSITY in the technology LEF" % layer0)
                ratio = current * 1e3 / (width / units * limit)
                note(results, (level, layer0), ratio, current * 1e3 / (width / units), limit, "mA/um", where)
                continue
            best = None
            for placed in grid.near_vias(net, x0, y0):
                if set(placed["layers"]) != {layer0, layer1}:
                    continue
                first = outside(placed["rects"][layer0], x0, y0)
                second = outside(placed["rects"][layer1], x1, y1)
                if max(first, second) > far:
                    continue
                key = (first + second, placed["cuts"])
                if best is None or key < best[0]:
                    best = (key, placed, max(first, second))
            if best is None:
                unmatched[layer0 + "-" + layer1].append(where)
                continue
            farthest = max(farthest, best[2])
            via_current[id(best[1])] += current
    for placed in grid.vias[net]:
        current = via_current.get(id(placed))
        if current is None:
            continue
        cut = placed["cut"]
        limit = density.get(cut)
        if limit is None:
            raise InputError("cut layer %s has no DCCURRENTDENSITY in the technology LEF" % cut)
        # A cut layer's limit is read both per cut and per um2 of cut area, and the stricter
        # reading is judged, because the two readings of the LEF figure differ by the cut's area.
        per_cut = current * 1e3 / placed["cuts"]
        per_area = per_cut / (placed["cut_area"] / units / units)
        where = "%s %s at (%.3f, %.3f), %d cuts" % (net, placed["name"], placed["x"] / units,
                                                    placed["y"] / units, placed["cuts"])
        if per_area >= per_cut:
            note(results, (level, cut), per_area / limit, per_area, limit, "mA/um2", where)
        else:
            note(results, (level, cut), per_cut / limit, per_cut, limit, "mA/cut", where)
    for layer, places in sorted(unmatched.items()):
        problems.append("%s %s: %d %s segments match no supply wire or via, first %s"
                        % (level, net, len(places), layer, places[0]))
    return farthest / units


def outside(box, x, y):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)


def wire_width(grid, net, layer, x0, y0, x1, y1, tolerance):
    # the narrowest point along the segment, taking at each point the widest shape that covers it
    horizontal = abs(y0 - y1) <= tolerance
    if not horizontal and abs(x0 - x1) > tolerance:
        # a slanted link inside cell pins: the narrower of the shapes at its two ends
        ends = [point_width(grid, net, layer, x, y, tolerance) for x, y in ((x0, y0), (x1, y1))]
        return None if None in ends else min(ends)
    along0, along1 = sorted((x0, x1) if horizontal else (y0, y1))
    across = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
    box = (along0, across, along1, across) if horizontal else (across, along0, across, along1)
    pieces = []
    for shape in grid.near_shapes(net, layer, box[0] - tolerance, box[1] - tolerance,
                                  box[2] + tolerance, box[3] + tolerance):
        low, high, side0, side1 = (shape[0], shape[2], shape[1], shape[3]) if horizontal else \
            (shape[1], shape[3], shape[0], shape[2])
        if not side0 - tolerance <= across <= side1 + tolerance:
            continue
        if high + tolerance < along0 or low - tolerance > along1:
            continue
        pieces.append((max(low - tolerance, along0), min(high + tolerance, along1),
                       min(shape[2] - shape[0], shape[3] - shape[1])))
    if not pieces:
        return None
    if along1 - along0 <= tolerance:
        return max(piece[2] for piece in pieces)
    cuts = sorted({along0, along1} | {p[0] for p in pieces} | {p[1] for p in pieces})
    narrowest = None
    for low, high in zip(cuts, cuts[1:]):
        if high - low <= 0:
            continue
        middle = (low + high) / 2
        widths = [p[2] for p in pieces if p[0] <= middle <= p[1]]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def point_width(grid, net, layer, x, y, tolerance):
    widths = [min(shape[2] - shape[0], shape[3] - shape[1])
              for shape in grid.near_shapes(net, layer, x - tolerance, y - tolerance, x + tolerance, y + tolerance)
              if shape[0] - tolerance <= x <= shape[2] + tolerance and shape[1] - tolerance <= y <= shape[3] + tolerance]
    return max(widths) if widths else None


def note(results, key, ratio, value, limit, unit, where):
    entry = results.get(key)
    if entry is None:
        results[key] = entry = {"ratio": -1.0, "count": 0}
    entry["count"] += 1
    if ratio > entry["ratio"]:
        entry.update(ratio=ratio, value=value, limit=limit, unit=unit, where=where)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-run", default="build/signoff/pep_lane", help="sign-off run folder of pep_lane")
    parser.add_argument("--top-run", default="build/signoff/dipper_pep", help="sign-off run folder of dipper_pep")
    parser.add_argument("--lane-def", help="default: the run folder's layout/final.def")
    parser.add_argument("--top-def", help="default: the run folder's layout/final.def")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "$FLOW_HOME"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--core-period", type=float, help="core clock period in ns that the runs must have timed")
    parser.add_argument("--lane-lef", action="append", default=[], help="cell and macro LEFs of pep_lane")
    parser.add_argument("--top-lef", action="append", default=[], help="cell, macro and partition LEFs of dipper_pep")
    args = parser.parse_args()
    levels = [("pep_lane", args.lane_run, args.lane_def, args.lane_lef),
              ("dipper_pep", args.top_run, args.top_def, args.top_lef)]

    problems = []
    rows = []
    failed = False

    # static drop by level and rail, and their sum
    drops = {}
    for level, run, _, _ in levels:
        try:
            drops[level] = read_drops(os.path.join(run, "report.json"), level, args.core_period)
        except InputError as error:
            problems.append(str(error))
    for rail in RAILS:
        total = 0.0
        complete = True
        for level, _, _, _ in levels:
            if level not in drops:
                complete = False
                rows.append(("drop", level, rail, "-", "%.1f %%" % SHARES[level], "-", "", "error"))
                continue
            value, signoff_limit, where = drops[level][rail]
            if abs(signoff_limit - SHARES[level]) > 1e-9:
                problems.append("%s: the sign-off judged drop/%s against %g %%, not the share of %g %%"
                                % (level, rail, signoff_limit, SHARES[level]))
            ratio = value / SHARES[level]
            result = "pass" if ratio <= 1.0 else "FAIL"
            failed |= ratio > 1.0
            rows.append(("drop", level, rail, "%.4f %%" % value, "%.1f %%" % SHARES[level], "%.3f" % ratio,
                         where, result))
            total += value
        if complete:
            ratio = total / TOTAL_PCT
            failed |= ratio > 1.0
            rows.append(("drop", "sum", rail, "%.4f %%" % total, "%.1f %%" % TOTAL_PCT, "%.3f" % ratio, "",
                         "pass" if ratio <= 1.0 else "FAIL"))
        else:
            rows.append(("drop", "sum", rail, "-", "%.1f %%" % TOTAL_PCT, "-", "", "error"))

    # current density on every segment of both levels
    notes = []
    try:
        layers, order, lef_vias = read_tech_lef(args.tech_lef)
        layer_index = {name: i for i, name in enumerate(order)}
        layer_types = {name: layer["type"] for name, layer in layers.items()}
        density = {name: layer["density"] for name, layer in layers.items() if layer["density"] is not None}
    except InputError as error:
        problems.append(str(error))
        layers = None
    for level, run, def_path, lefs in levels:
        if layers is None:
            rows.append(("density", level, "-", "-", "-", "-", "", "error"))
            continue
        results = {}
        try:
            macros = read_macro_lefs(lefs)
            grid, counts = read_def(def_path or os.path.join(run, "layout", "final.def"),
                                    layer_index, layer_types, lef_vias, macros)
            farthest = 0.0
            for rail in RAILS:
                farthest = max(farthest, read_currents(os.path.join(run, "ir", rail + ".current.csv"), level, rail,
                                                       grid, density, layer_types, results, problems))
            notes.append("%s: %d supply wires, %d vias and %d pin shapes read; a via's node lay up to %.2f um "
                         "off its metal" % (level, counts["wires"], counts["vias"], counts["pin shapes"], farthest))
        except InputError as error:
            problems.append(str(error))
            rows.append(("density", level, "-", "-", "-", "-", "", "error"))
            continue
        if not results:
            problems.append("%s: no segment read" % level)
        for (_, layer), entry in sorted(results.items(), key=lambda item: layer_index[item[0][1]]):
            failed |= entry["ratio"] > 1.0
            rows.append(("density", level, layer, "%.4g %s" % (entry["value"], entry["unit"]),
                         "%g %s" % (entry["limit"], entry["unit"]), "%.3f" % entry["ratio"],
                         "%s; %d checked" % (entry["where"], entry["count"]),
                         "pass" if entry["ratio"] <= 1.0 else "FAIL"))

    header = ("check", "level", "item", "worst", "limit", "ratio", "where", "result")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for line in notes:
        print("note: " + line)
    for line in problems:
        print("error: " + line)
    if failed or problems:
        print("POWER GRID FAIL")
        return 1
    print("POWER GRID PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
