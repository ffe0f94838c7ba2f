#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def stop(message):
    print(f"NET WIRES FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def layer_widths(lef_path):
    """Default routing width of each layer, in um."""
    widths, layer = {}, None
    for line in Path(lef_path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) > 1:
            layer = fields[1]
        elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(fields[1])
        elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == layer:
            layer = None
    return widths


def unescape(name):
    return name.replace("\\", "")


def routed_segments(def_path, wanted, widths):
    """Rectangles of the regular wiring of the wanted nets: (net, layer, x1, y1, x2, y2) in DEF units."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if not units or start < 0 or end < 0:
        stop(f"{def_path}: no NETS section or units")
    scale = int(units.group(1))
    found, seen = [], set()
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = unescape(statement.split()[1])
        if name not in wanted:
            continue
        seen.add(name)
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            fields = part.split()
            if not fields:
                continue
            layer = fields[0]
            if layer not in widths:
                stop(f"{def_path}: net {name} on unknown layer {layer}")
            half = widths[layer] * scale / 2
            points, last = [], None
            for match in POINT.finditer(part):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                last = (x, y)
                points.append(last)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((name, layer, min(x1, x2) - half, min(y1, y2) - half,
                              max(x1, x2) + half, max(y1, y2) + half))
            if len(points) == 1:
                x, y = points[0]
                found.append((name, layer, x - half, y - half, x + half, y + half))
    return found, seen, scale


def main():
    parser = argparse.ArgumentParser(description="Wire rectangles of named nets from a routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", required=True, help="one net name a line, as the timer names them")
    parser.add_argument("--prefix", default="", help="keep only names under this instance, without it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.def_path, arguments.tech_lef, arguments.nets):
        if not Path(path).is_file():
            stop(f"no file {path}")
    wanted = set()
    for line in Path(arguments.nets).read_text().split():
        name = unescape(line)
        if arguments.prefix:
            if not name.startswith(arguments.prefix + "/"):
                continue
            name = name[len(arguments.prefix) + 1:]
        elif "/" in name:
            continue
        wanted.add(name)
    segments, seen, _ = routed_segments(arguments.def_path, wanted, layer_widths(arguments.tech_lef))
    with open(arguments.out, "w") as out:
        for name, layer, x1, y1, x2, y2 in segments:
            out.write(f"{layer} {round(x1)} {round(y1)} {round(x2)} {round(y2)} {name}\n")
    print(f"{len(wanted)} nets asked, {len(seen)} found routed, {len(segments)} rectangles in {arguments.out}")
    return 0


sys.exit(main())
