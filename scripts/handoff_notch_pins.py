#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SHAPE = re.compile(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")
FACING = {(0, -1): "south", (1, 0): "east", (0, 1): "north", (-1, 0): "west"}


def stop(message):
    print(f"NOTCH PINS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    if not Path(path).is_file():
        stop(f"no file {path}")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not design or not units or not die or not pins:
        stop(f"{path} lacks its DESIGN, UNITS, DIEAREA or PINS section")
    outline = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        stop(f"{path}: PINS gives {pins.group(1)} pins, {len(entries)} found")
    return design.group(1), int(units.group(1)), outline, entries


def counterclockwise(outline):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    if area == 0:
        stop("the outline has no area")
    return outline if area > 0 else outline[::-1]


def edges(outline):
    """Each edge of the counterclockwise outline, with the side that it faces outward."""
    found = []
    for start, end in zip(outline, outline[1:] + outline[:1]):
        dx, dy = end[0] - start[0], end[1] - start[1]
        if dx and dy:
            stop(f"outline edge {start} to {end} is not horizontal or vertical")
        step = (dx // abs(dx or 1), dy // abs(dy or 1))
        found.append({"start": start, "end": end, "facing": FACING[(step[1], -step[0])]})
    return found


def reflex_corners(outline):
    corners = []
    for before, at, after in zip(outline[-1:] + outline[:-1], outline, outline[1:] + outline[:1]):
        turn = (at[0] - before[0]) * (after[1] - at[1]) - (at[1] - before[1]) * (after[0] - at[0])
        if turn < 0:
            corners.append(at)
    return corners


def signal_pins(entries):
    pins = []
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = SHAPE.findall(entry)
        place = PLACEMENT.search(entry)
        direction = DIRECTION.search(entry)
        if len(shapes) != 1 or not place or not direction:
            stop(f"pin {name}: expected one placed shape and a direction")
        if place.group(3) != "N":
            stop(f"pin {name}: orientation {place.group(3)} is not handled")
        layer, *box = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in box)
        pins.append({"name": name, "layer": layer, "direction": direction.group(1).lower(),
                     "box": (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))})
    return pins


def on_edge(box, edge):
    """Distance of the pin's centre from the edge's start, when the pin's shape reaches the edge."""
    (sx, sy), (ex, ey) = edge["start"], edge["end"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if sy == ey:
        low, high = sorted((sx, ex))
        if sy in (box[1], box[3]) and low <= centre[0] <= high:
            return abs(centre[0] - sx)
    else:
        low, high = sorted((sy, ey))
        if sx in (box[0], box[2]) and low <= centre[1] <= high:
            return abs(centre[1] - sy)
    return None


def table(rows, units):
    lines = [f"{'order':>5}  {'pin':<16} {'edge':<12} {'layer':<8} {'x um':>9} {'y um':>9}  direction"]
    for order, (pin, edge) in enumerate(rows, 1):
        box = pin["box"]
        x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
        lines.append(f"{order:>5}  {pin['name']:<16} {edge:<12} {pin['layer']:<8} {x:9.3f} {y:9.3f}  {pin['direction']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin order along a level's outline, from its routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--outline", required=True, help="table of every signal pin around the outline")
    parser.add_argument("--notch", help="table of the pins on the notch's two inner edges")
    arguments = parser.parse_args()

    design, units, outline, entries = read_def(arguments.def_file)
    outline = counterclockwise(outline)
    corners = reflex_corners(outline)
    start = min(range(len(outline)), key=lambda at: (outline[at][1], outline[at][0]))
    outline = outline[start:] + outline[:start]
    sides = edges(outline)
    xs, ys = [x for x, _ in outline], [y for _, y in outline]
    size = f"{(max(xs) - min(xs)) / units:.2f} x {(max(ys) - min(ys)) / units:.2f} um"

    # the notch's edges take its own sides' names: the die's east-facing edge at the notch
    # corner is the notch's west edge, and the north-facing one its south edge
    if arguments.notch and len(corners) != 1:
        stop(f"the outline of {design} has {len(corners)} inner corners, where one notch has one")
    for edge in sides:
        edge["name"] = edge["facing"]
        if corners and corners[0] in (edge["start"], edge["end"]):
            edge["name"] = "notch_" + {"east": "west", "north": "south"}.get(edge["facing"], edge["facing"])

    pins = signal_pins(entries)
    placed = []
    for pin in pins:
        hits = [(at, distance) for at, edge in enumerate(sides)
                if (distance := on_edge(pin["box"], edge)) is not None]
        if len(hits) != 1:
            stop(f"pin {pin['name']} reaches {len(hits)} edges of the outline, where it should reach one")
        placed.append((hits[0][0], hits[0][1], pin))
    placed.sort(key=lambda item: (item[0], item[1]))

    source = f"written by scripts/handoff_notch_pins.py from {arguments.def_file}; not edited by hand"
    lines = [f"# signal pins of {design} around its outline, counterclockwise from the lower-left corner",
             f"# {source}", f"# die {size}, {len(placed)} signal pins", ""]
    lines += table([(pin, sides[at]["name"]) for at, _, pin in placed], units)
    Path(arguments.outline).write_text("\n".join(lines) + "\n")
    print(f"{arguments.outline}: {len(placed)} pins on {len({at for at, _, _ in placed})} edges")

    if arguments.notch:
        corner = f"({corners[0][0] / units:.2f}, {corners[0][1] / units:.2f})"
        lines = [f"# pins of {design} on the notch's inner edges, each edge from the notch corner outward",
                 f"# {source}", f"# die {size}, notch corner at {corner}"]
        rows = []
        for name in ("notch_west", "notch_south"):
            edge = next((edge for edge in sides if edge["name"] == name), None)
            if edge is None:
                stop(f"the notch of {design} has no {name} edge")
            found = sorted(((distance, pin) for at, distance, pin in placed if sides[at] is edge),
                           key=lambda item: item[0], reverse=edge["start"] != corners[0])
            (sx, sy), (ex, ey) = edge["start"], edge["end"]
            where = f"x = {sx / units:.2f}" if sx == ex else f"y = {sy / units:.2f}"
            lines.append(f"# {name}: {where}, {len(found)} pins")
            rows += [(pin, name) for _, pin in found]
        if not rows:
            stop("no pin on the notch's edges")
        lines.append("")
        lines += table(rows, units)
        Path(arguments.notch).write_text("\n".join(lines) + "\n")
        print(f"{arguments.notch}: {len(rows)} pins on the notch's edges")
    return 0


sys.exit(main())
