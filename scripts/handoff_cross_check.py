#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

CORNERS = ("slow", "typ", "fast")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_SHAPE = re.compile(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


def text_of(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    return Path(path).read_text()


# LEF
def read_lef(path):
    text = text_of(path)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro = re.search(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not units or not macro:
        raise Failure(f"{path} has no UNITS or no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Failure(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    scale = int(units.group(1))
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        shapes = set()
        for port in re.findall(r"PORT\s*\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                fields = line.replace(";", " ").split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (round((float(value) + shift[index % 2]) * scale)
                                      for index, value in enumerate(fields[1:5]))
                    shapes.add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif fields:
                    raise Failure(f"{path}: pin {pin}: port line not understood: {line.strip()}")
        pins[pin] = {"direction": direction.group(1).lower() if direction else None,
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    if not pins:
        raise Failure(f"{path}: macro {name} has no pin")
    return {"name": name, "size": (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)),
            "units": scale, "pins": pins}


# DEF
def transform(orientation, x, y):
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in table:
        raise Failure(f"pin orientation {orientation} is not handled")
    return table[orientation]


def read_def(path):
    text = text_of(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not section:
        raise Failure(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS section")
    points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise Failure(f"{path}: PINS gives {section.group(1)} pins, {len(entries)} found")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = DEF_PLACEMENT.search(port)
            found = DEF_SHAPE.findall(port)
            if found and not place:
                raise Failure(f"{path}: pin {name} has shapes without a placement")
            for layer, *box in found:
                x, y = int(place.group(1)), int(place.group(2))
                corners = [transform(place.group(3), int(box[0]), int(box[1])),
                           transform(place.group(3), int(box[2]), int(box[3]))]
                shapes.add((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                            x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    components = {}
    placed = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)",
            placed.group(1) if placed else "", re.M):
        components.setdefault(master, {})[name] = (int(x), int(y), orientation)
    return {"name": design.group(1), "units": int(units.group(1)),
            "box": (min(xs), min(ys), max(xs), max(ys)), "pins": pins, "components": components}


# Liberty
def liberty_groups(path):
    """The file as nested groups: (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text_of(path), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("file", [], {}, [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        following = tokens[at + 1] if at + 1 < len(tokens) else ""
        if following == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][token] = " ".join(tokens[at + 2:end]).strip('"')
            at = end
        elif following == "(":
            end = tokens.index(")", at)
            arguments = [value.strip('"') for value in tokens[at + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                at = end + 2
            else:
                at = end + 1
        else:
            raise Failure(f"{path}: Liberty text not understood near {' '.join(tokens[at:at + 6])}")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    return root


def read_liberty(path, cell_name):
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise Failure(f"{path} holds {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0][3]:
        kind, arguments, attributes, children = group
        if kind == "pg_pin":
            pg_type = attributes.get("pg_type", "")
            use = "power" if "power" in pg_type else "ground" if "ground" in pg_type else None
            if use is None:
                raise Failure(f"{path}: pg_pin {arguments[0]} has pg_type {pg_type!r}")
            pins[arguments[0]] = {"direction": "inout", "use": use}
        elif kind == "pin":
            pins[arguments[0]] = {"direction": attributes.get("direction"), "use": "signal"}
        elif kind == "bus":
            name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Failure(f"{path}: bus {name} has no type {attributes.get('bus_type')}")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            if int(bus_type.get("bit_width", high - low + 1)) != high - low + 1:
                raise Failure(f"{path}: bus type of {name} gives a width that its range does not")
            expanded = {f"{name}[{bit}]" for bit in range(low, high + 1)}
            listed = {child[1][0]: child[2] for child in children if child[0] == "pin"}
            if listed and set(listed) != expanded:
                odd = sorted(set(listed) ^ expanded)
                raise Failure(f"{path}: bus {name} lists bits {odd[:4]} against its range {high}:{low}")
            for bit in sorted(expanded):
                direction = listed.get(bit, {}).get("direction", attributes.get("direction"))
                pins[bit] = {"direction": direction, "use": "signal"}
    return pins


# comparisons
def compare_pins(first_name, first, second_name, second, fields):
    problems = []
    for name in sorted(set(first) - set(second)):
        problems.append(f"pin {name} in the {first_name}, not in the {second_name}")
    for name in sorted(set(second) - set(first)):
        problems.append(f"pin {name} in the {second_name}, not in the {first_name}")
    for name in sorted(set(first) & set(second)):
        for field in fields:
            if first[name][field] != second[name][field]:
                problems.append(f"pin {name}: {field} {first[name][field]} in the {first_name}, "
                                f"{second[name][field]} in the {second_name}")
    return problems


def check_views(level, lef_path, def_path, liberty_paths):
    lef = read_lef(lef_path)
    layout = read_def(def_path)
    problems = []
    if lef["name"] != level or layout["name"] != level:
        problems.append(f"{level}: LEF macro {lef['name']}, DEF design {layout['name']}")
    if lef["units"] != layout["units"]:
        raise Failure(f"{level}: LEF and DEF have {lef['units']} and {layout['units']} units per um")
    box = layout["box"]
    if box[:2] != (0, 0) or lef["size"] != (box[2] - box[0], box[3] - box[1]):
        problems.append(f"{level}: LEF SIZE {lef['size']} against DEF DIEAREA box {box}")
    problems += compare_pins(f"{level} LEF", lef["pins"], f"{level} DEF", layout["pins"], ("direction", "use", "shapes"))
    print(f"{level}: LEF {lef_path} and DEF {def_path}: outline {lef['size'][0] / lef['units']:.2f} x "
          f"{lef['size'][1] / lef['units']:.2f} um, {len(lef['pins'])} and {len(layout['pins'])} pins, "
          f"{sum(len(pin['shapes']) for pin in lef['pins'].values())} and "
          f"{sum(len(pin['shapes']) for pin in layout['pins'].values())} pin shapes")
    for corner, path in liberty_paths.items():
        pins = read_liberty(path, level)
        problems += compare_pins(f"{level} LEF", lef["pins"], f"{level} {corner} Liberty", pins, ("direction", "use"))
        buses = {match.group(1) for name in pins if (match := BIT.match(name))}
        print(f"{level}: {corner} Liberty {path}: {len(pins)} pins, {len(buses)} buses expanded")
    return problems, lef, layout


def layer_content(cell, layer_index, store):
    """The layer's shapes under the cell, as a hierarchical region, and its labels, flattened."""
    region = db.Region(cell.begin_shapes_rec(layer_index), store)
    texts = []
    iterator = cell.begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return region, sorted(texts)


def check_block_gds(top_gds, top_name, block_gds, block_name, count, top_def, block_lef, threads):
    problems = []
    for path in (top_gds, block_gds):
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
    top_layout, block_layout = db.Layout(), db.Layout()
    top_layout.read(top_gds)
    block_layout.read(block_gds)
    if top_layout.dbu != block_layout.dbu:
        raise Failure(f"{top_gds} and {block_gds} have database units {top_layout.dbu} and {block_layout.dbu}")
    for layout, path, name in ((top_layout, top_gds, top_name), (top_layout, top_gds, block_name),
                               (block_layout, block_gds, block_name)):
        if not layout.has_cell(name):
            raise Failure(f"{path} has no cell {name}")
    top = top_layout.cell(top_name)
    inside = top_layout.cell(block_name)
    alone = block_layout.cell(block_name)

    # placements: only in the top cell, as many as the DEF has, at the DEF's places
    parents = {top_layout.cell(index).name for index in inside.each_parent_cell()}
    if parents != {top_name}:
        problems.append(f"{block_name} is placed in {sorted(parents)}, not in {top_name} alone")
    instances = [instance for instance in top.each_inst() if instance.cell_index == inside.cell_index()]
    placed = sum(instance.size() for instance in instances)
    if placed != count:
        problems.append(f"{top_gds}: {block_name} is placed {placed} times, where {count} are wanted")
    lef = read_lef(block_lef)
    layout = read_def(top_def)
    units = layout["units"]
    boxes = sorted(tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
                   for instance in instances if instance.size() == 1 for box in [instance.dbbox()])
    wanted = []
    for x, y, orientation in layout["components"].get(block_name, {}).values():
        width, height = lef["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        wanted.append((x, y, x + width, y + height))
    if boxes != sorted(wanted):
        problems.append(f"{block_name} boxes in {top_gds} {boxes} against those of {top_def} {sorted(wanted)}")

    # every layer of either cell, XOR of the flat shapes and the same labels
    layers = {}
    for layout, side in ((top_layout, 0), (block_layout, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    started = time.monotonic()
    store = db.DeepShapeStore()
    store.threads = threads
    compared = 0
    labels = 0
    for (number, datatype), (top_index, block_index) in sorted(layers.items()):
        first, first_texts = (layer_content(inside, top_index, store) if top_index is not None
                              else (db.Region(), []))
        second, second_texts = (layer_content(alone, block_index, store) if block_index is not None
                                else (db.Region(), []))
        if first.is_empty() and second.is_empty() and not first_texts and not second_texts:
            continue
        compared += 1
        labels += len(first_texts)
        if not (first ^ second).is_empty():
            problems.append(f"layer {number}/{datatype}: the XOR of {block_name} in {top_gds} and in {block_gds} "
                            f"is not empty")
        if first_texts != second_texts:
            problems.append(f"layer {number}/{datatype}: {len(first_texts)} and {len(second_texts)} labels, not the same")
    print(f"{block_name} in {top_gds} against {block_gds}: {compared} layers compared by XOR, {labels} labels, "
          f"in {time.monotonic() - started:.0f} s, placed {placed} times")
    return problems


def main():
    parser = argparse.ArgumentParser(description="The hand-off views of each level checked against each other.")
    parser.add_argument("--views", nargs=6, action="append", default=[],
                        metavar=("LEVEL", "LEF", "DEF", "SLOW_LIB", "TYP_LIB", "FAST_LIB"))
    parser.add_argument("--block", nargs=7, action="append", default=[],
                        metavar=("TOP_GDS", "TOP", "BLOCK_GDS", "BLOCK", "COUNT", "TOP_DEF", "BLOCK_LEF"),
                        help="a block's cell in the top's GDS against the block's own GDS")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.views:
        parser.error("give --views at least once")

    problems = []
    try:
        for level, lef, def_file, *libraries in arguments.views:
            found, _, _ = check_views(level, lef, def_file, dict(zip(CORNERS, libraries)))
            problems += found
        for top_gds, top, block_gds, block, count, top_def, block_lef in arguments.block:
            problems += check_block_gds(top_gds, top, block_gds, block, int(count), top_def, block_lef,
                                        arguments.threads)
    except Failure as failure:
        print(f"HANDOFF CROSS-CHECK FAIL: {failure}")
        return 1
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        print(f"HANDOFF CROSS-CHECK FAIL: {len(problems)} mismatch{'es' if len(problems) > 1 else ''}")
        return 1
    print("HANDOFF CROSS-CHECK PASS")
    return 0


sys.exit(main())
