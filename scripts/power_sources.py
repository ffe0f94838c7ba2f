#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    units = None
    die = None
    statements = []
    section = False
    pending = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if die is None and line.startswith("DIEAREA"):
                die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if section:
                pending.extend(line.split())
                if pending and pending[-1] == ";":
                    statements.append(pending[:-1])
                    pending = []
    if units is None or not die or not statements:
        raise SystemExit("FAIL %s has no units, outline or special nets" % path)
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, die, statements


def straps(statements, layer):
    found = defaultdict(list)
    for tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        while index < len(tokens):
            if tokens[index] in ("NEW", "ROUTED", "FIXED", "COVER") and index + 2 < len(tokens) \
                    and tokens[index + 1] == layer:
                index += 3
                shape = None
                while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                    if tokens[index + 1] == "SHAPE":
                        shape = tokens[index + 2]
                    index += 3
                points = []
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    if tokens[index] == "(":
                        x, y = tokens[index + 1], tokens[index + 2]
                        last = points[-1] if points else None
                        if last is None and "*" in (x, y):
                            raise SystemExit("FAIL path of %s starts with '*'" % net)
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        points.append((x, y))
                        index = tokens.index(")", index) + 1
                    else:
                        index += 1
                # fill and patches on the layer are no straps
                if shape in (None, "STRIPE"):
                    found[net].extend(zip(points, points[1:]))
                continue
            index += 1
    return found


def merge(wires):
    # collinear pieces that touch make one strap
    lines = defaultdict(list)
    for start, end in wires:
        if start[1] == end[1]:
            lines[("x", start[1])].append(tuple(sorted((start[0], end[0]))))
        elif start[0] == end[0]:
            lines[("y", start[0])].append(tuple(sorted((start[1], end[1]))))
        else:
            raise SystemExit("FAIL wire %s-%s is not straight" % (start, end))
    merged = []
    for (axis, across), spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:] + [(None, None)]:
            if next_low is not None and next_low <= high:
                high = max(high, next_high)
                continue
            merged.append(((low, across), (high, across)) if axis == "x" else ((across, low), (across, high)))
            if next_low is not None:
                low, high = next_low, next_high
    return merged


def outline_edges(die):
    edges = []
    for index in range(len(die)):
        (x1, y1), (x2, y2) = die[index], die[(index + 1) % len(die)]
        edges.append(((x1, y1), (x2, y2)))
    return edges


def edge_name(edge, die):
    (x1, y1), (x2, y2) = edge
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    if x1 == x2:
        return "west" if x1 == min(xs) else "east" if x1 == max(xs) else "notch"
    return "south" if y1 == min(ys) else "north" if y1 == max(ys) else "notch"


def nearest_edge(point, outward, die, margin):
    # the edge faced by the strap's end, within the margin and beyond it
    x, y = point
    best = None
    for edge in outline_edges(die):
        (x1, y1), (x2, y2) = edge
        if outward[0] and x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
            gap = (x1 - x) * outward[0]
        elif outward[1] and y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
            gap = (y1 - y) * outward[1]
        else:
            continue
        if 0 <= gap <= margin and (best is None or gap < best[0]):
            best = (gap, edge_name(edge, die))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/signoff/dipper_pep/layout/final.def")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--net", action="append", default=None)
    parser.add_argument("--margin", type=float, default=25.0, help="largest gap from a strap end to the outline, um")
    parser.add_argument("--per-line", type=int, default=4)
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    units, die, statements = read_def(args.def_path)
    found = straps(statements, args.layer)
    margin = args.margin * units
    errors = 0
    for net in nets:
        wires = merge(found.get(net, []))
        if not wires:
            print("FAIL no %s wires of %s in %s" % (args.layer, net, args.def_path), file=sys.stderr)
            errors += 1
            continue
        points = []
        sides = defaultdict(int)
        for low, high in sorted(wires, key=lambda wire: (wire[0][1], wire[0][0])):
            direction = (1, 0) if low[1] == high[1] else (0, 1)
            for point, outward in ((low, (-direction[0], -direction[1])), (high, direction)):
                edge = nearest_edge(point, outward, die, margin)
                if edge is None:
                    print("FAIL %s strap end (%.3f, %.3f) is not within %.1f um of the outline" %
                          (net, point[0] / units, point[1] / units, args.margin), file=sys.stderr)
                    errors += 1
                    continue
                sides[edge[1]] += 1
                points.append('["%s", %s, %s]' % (args.layer, "%g" % (point[0] / units), "%g" % (point[1] / units)))
        print("%s: %d straps, %d ends (%s)" % (net, len(wires), len(points),
              ", ".join("%s %d" % item for item in sorted(sides.items()))), file=sys.stderr)
        rows = [", ".join(points[i:i + args.per_line]) for i in range(0, len(points), args.per_line)]
        print("sources.%s = [\n    %s,\n]" % (net, ",\n    ".join(rows)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
