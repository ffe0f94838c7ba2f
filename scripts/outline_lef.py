#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def stop(message):
    print(f"OUTLINE LEF FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def die_polygon(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not area:
        stop(f"{def_path}: no units or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return points


def slabs(points):
    """The rectilinear polygon as rectangles, one horizontal slab at a time."""
    edges = [(points[at], points[(at + 1) % len(points)]) for at in range(len(points))]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        stop("the die outline is not rectilinear")
    levels = sorted({y for _, y in points})
    found = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[::2], crossings[1::2]):
            found.append((left, low, right, high))
    return found


def main():
    parser = argparse.ArgumentParser(description="A block's LEF with its obstructions cut to the die outline.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.def_path):
        if not Path(path).is_file():
            stop(f"no file {path}")

    points = die_polygon(arguments.def_path)
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = f"RECT  {min(xs):g} {min(ys):g} {max(xs):g} {max(ys):g} ;"
    pieces = slabs(points)
    text = Path(arguments.lef).read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size or (float(size.group(1)), float(size.group(2))) != (max(xs) - min(xs), max(ys) - min(ys)):
        stop(f"{arguments.lef}: SIZE differs from the DEF's die box")

    # each whole-box obstruction becomes the outline's rectangles
    replaced = 0
    lines = []
    for line in text.splitlines():
        if line.strip() == box:
            indent = line[:len(line) - len(line.lstrip())]
            lines.extend(f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in pieces)
            replaced += 1
        else:
            lines.append(line)
    if replaced == 0:
        stop(f"{arguments.lef}: no obstruction over the whole box ({box})")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {replaced} obstructions cut to {len(pieces)} rectangles of the outline")
    return 0


sys.exit(main())
