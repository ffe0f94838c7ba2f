#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
NORMAL_NAMES = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}
OPPOSITE = {"south": "north", "north": "south", "west": "east", "east": "west"}
NONE = "\\-"


def stop(message):
    print(f"PIN TABLE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    if not Path(path).is_file():
        stop(f"no file {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        stop(f"{path} lacks its UNITS, DIEAREA or PINS section")
    outline = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        stop(f"{path}: PINS says {pins.group(1)} pins, found {len(entries)}")
    return int(units.group(1)), outline, entries


def parse_pin(entry):
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        return None
    shapes = re.findall(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", entry)
    if len(shapes) != 1 or not place:
        stop(f"pin {name}: expected one placed shape")
    if place.group(3) != "N":
        stop(f"pin {name}: orientation {place.group(3)} is not handled")
    layer, *box = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    x0, y0, x1, y1 = (int(value) for value in box)
    return {"name": name, "layer": layer, "box": (x + x0, y + y0, x + x1, y + y1),
            "centre": (x + (x0 + x1) / 2, y + (y0 + y1) / 2)}


def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    bounds = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 != x1 and y0 != y1:
            stop("the outline is not rectilinear")
        dx, dy = (x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0)
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        facing = NORMAL_NAMES[normal]
        horizontal = y0 == y1
        position = y0 if horizontal else x0
        if position == bounds[facing]:
            label = f"{facing.capitalize()} edge"
        else:
            label = f"{OPPOSITE[facing].capitalize()} edge of the notch"
        span = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        edges.append({"label": label, "horizontal": horizontal, "position": position, "span": span,
                      "pins": []})
    return edges


def edge_of(pin, edges):
    x0, y0, x1, y1 = pin["box"]
    cx, cy = pin["centre"]
    found = []
    for edge in edges:
        low, high = edge["span"]
        if edge["horizontal"] and edge["position"] in (y0, y1) and low <= cx <= high:
            found.append(edge)
        if not edge["horizontal"] and edge["position"] in (x0, x1) and low <= cy <= high:
            found.append(edge)
    if len(found) != 1:
        stop(f"pin {pin['name']} touches {len(found)} edges of the outline")
    return found[0]


def along(pin, edge):
    return pin["centre"][0] if edge["horizontal"] else pin["centre"][1]


def label_of(group):
    bases, bits, order = [], {}, []
    for pin in group:
        match = BIT.match(pin["name"])
        base = match.group(1) if match else pin["name"]
        if base not in bits:
            bases.append(base)
            bits[base] = []
        if match:
            bits[base].append(int(match.group(2)))
        order.append(base)
    interleaved = any(len(set(order[order.index(base):len(order) - order[::-1].index(base)])) > 1
                      for base in bases)
    names = []
    for base in bases:
        indices = bits[base]
        if not indices:
            names.append(f"``{base}``")
            continue
        steps = {b - a for a, b in zip(indices, indices[1:])}
        if len(indices) > 1 and steps not in ({1}, {-1}):
            stop(f"bits of {base} are not in order along the edge")
        names.append(f"``{base}[{indices[0]}:{indices[-1]}]``" if len(indices) > 1 else f"``{base}[{indices[0]}]``")
    return ", ".join(names) + (", buses interleaved bit by bit" if interleaved else "")


def microns(value, units):
    return f"{value / units:,.2f}"


def write_edge(edge, units):
    pins = sorted(edge["pins"], key=lambda pin: along(pin, edge))
    spacings = [round(along(b, edge) - along(a, edge)) for a, b in zip(pins, pins[1:])]
    pitch = Counter(spacings).most_common(1)[0][0] if spacings else 0
    groups = [[pins[0]]]
    for pin, spacing in zip(pins[1:], spacings):
        if spacing > pitch:
            groups.append([])
        groups[-1].append(pin)

    axis = "x" if edge["horizontal"] else "y"
    direction = "west to east" if edge["horizontal"] else "south to north"
    layers = " and ".join(sorted({pin["layer"] for pin in pins}))
    print(f".. list-table:: {edge['label']} ({'y' if edge['horizontal'] else 'x'} = "
          f"{microns(edge['position'], units)} um), {layers}, pins {direction}")
    print("   :header-rows: 1\n")
    print("   * - Pins\n     - Count\n     - First " + axis + "\n     - Last " + axis + "\n     - Pitch")
    for group in groups:
        inside = sorted({round(along(b, edge) - along(a, edge)) for a, b in zip(group, group[1:])})
        print(f"   * - {label_of(group)}")
        print(f"     - {len(group)}")
        print(f"     - {microns(along(group[0], edge), units)}")
        print(f"     - {microns(along(group[-1], edge), units) if len(group) > 1 else NONE}")
        print(f"     - {' and '.join(microns(value, units) for value in inside) if inside else NONE}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a routed DEF by edge, as reStructuredText tables.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    units, outline, entries = read_def(arguments.def_file)
    edges = edges_of(outline)
    supplies = 0
    for entry in entries:
        pin = parse_pin(entry)
        if pin is None:
            supplies += 1
            continue
        edge_of(pin, edges)["pins"].append(pin)

    order = ["south", "west", "north", "east"]
    edges.sort(key=lambda edge: ("notch" in edge["label"], order.index(edge["label"].split()[0].lower())))
    for edge in edges:
        if edge["pins"]:
            write_edge(edge, units)
    empty = [edge["label"].lower() for edge in edges if not edge["pins"]]
    placed = sum(len(edge["pins"]) for edge in edges)
    print(f"{placed} signal pins, {supplies} supply pins left out, no signal pin on: "
          f"{', '.join(empty) if empty else 'none'}", file=sys.stderr)
    return 0


sys.exit(main())
