import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import struct
import sys
import zlib

LEVELS = ["pep_lane", "dipper_pep"]
CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
CLASSES = ["fetch", "mac", "sram", "ring", "scan", "crossing", "other"]
CLASS_NAMES = {
    "fetch": "slot fetch legs",
    "mac": "multiply-accumulate",
    "sram": "SRAM access",
    "ring": "ring",
    "scan": "scan",
    "crossing": "bounded crossings",
    "other": "other",
}
# the classes that a faster core clock moves, since the ring has its own clock and the crossings fixed bounds
CORE_CLASSES = ["fetch", "mac", "sram", "scan", "other"]
# hold is false-pathed on the crossings, and the partition has no fitter
EXPECTED = {
    ("pep_lane", "setup"): ["fetch", "sram", "ring", "scan", "crossing", "other"],
    ("pep_lane", "hold"): ["fetch", "sram", "ring", "scan", "other"],
    ("dipper_pep", "setup"): CLASSES,
    ("dipper_pep", "hold"): ["fetch", "mac", "sram", "ring", "scan", "other"],
}


def fail(message):
    print(f"CLOSURE FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def read_run(folder):
    if not os.path.isdir(folder):
        fail(f"no sign-off run {folder}")
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"no file {report}")
    with open(report) as handle:
        data = json.load(handle)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    layout = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(layout):
        fail(f"no file {layout}")
    with open(layout, "rb") as handle:
        layout_hash = hashlib.sha256(handle.read()).hexdigest()[:12]
    return {"folder": folder, "verdict": data.get("verdict"), "version": data.get("version"),
            "finished": stamp.strftime("%Y-%m-%d %H:%M UTC"), "def": layout_hash}


def read_reports(report_dir):
    classes, points, faster, clocks = [], [], [], []
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                prefix = os.path.join(report_dir, f"{level}_{corner}_{mode}")
                classes += read_table(prefix + ".classes")
                points += read_table(prefix + ".points")
                if mode == "func":
                    faster += read_table(prefix + ".faster")
                found = 0
                with open(prefix + ".rpt") as handle:
                    for line in handle:
                        match = re.match(r"clock (\S+)\s+(setup|hold)\s+slack\s+(-?[\d.]+)\s+(\w+)$", line.strip())
                        if match:
                            found += 1
                            clocks.append({"level": level, "corner": corner, "mode": mode, "clock": match[1],
                                           "check": match[2], "slack": float(match[3]), "class": match[4]})
                if not found:
                    fail(f"no clock lines in {prefix}.rpt")
    for row in classes:
        for key in ("slack", "data_delay", "cell_delay", "wire_delay"):
            row[key] = float(row[key])
    for row in faster:
        row["period"] = float(row["period"])
        row["endpoints"] = int(row["endpoints"])
    for row in points:
        row["x_um"] = float(row["x_um"])
        row["y_um"] = float(row["y_um"])
    return classes, points, faster, clocks


def worst(rows):
    return min(rows, key=lambda row: row["slack"]) if rows else None


def path_points(points, row):
    keys = ("level", "mode", "corner", "check", "class", "rank")
    chosen = [point for point in points if all(point[key] == row[key] for key in keys)]
    if not chosen:
        fail(f"no points of the {row['check']} path of {row['class']} ({row['level']} {row['mode']} {row['corner']})")
    chosen.sort(key=lambda point: int(point["index"]))
    return chosen


def route_length(chain):
    length = 0.0
    for first, second in zip(chain, chain[1:]):
        length += abs(first["x_um"] - second["x_um"]) + abs(first["y_um"] - second["y_um"])
    return length


def describe(row, points):
    chain = path_points(points, row)
    lines = [
        f"  {row['check']} {row['slack']:+.3f} ns, {row['mode']} at {row['corner']}, "
        f"{row['launch_clock']} to {row['capture_clock']}",
        f"    from {row['startpoint']}",
        f"    to   {row['endpoint']}",
        f"    data path {row['data_delay']:.3f} ns (cells {row['cell_delay']:.3f}, pin to pin wires "
        f"{row['wire_delay']:.3f}), about {route_length(chain) / 1000:.2f} mm between its cells",
    ]
    if row["launch_latency"] != "-":
        skew = float(row["capture_latency"]) - float(row["launch_latency"])
        lines.append(f"    clock latency {float(row['launch_latency']):.3f} ns launch, "
                     f"{float(row['capture_latency']):.3f} ns capture, skew {skew:+.3f} ns, "
                     f"reconvergence {float(row['reconvergence']):.3f} ns")
    else:
        lines.append("    bounded by set_max_delay without clock latency")
    lines.append(f"    largest steps: {row['stages']}")
    return lines


def summary(runs, classes, points, faster, clocks, faster_period):
    out = ["Timing closure by path class", ""]
    for level in LEVELS:
        run = runs[level]
        out.append(f"{level}: {run['folder']}, sign-off {run['verdict']} (version {run['version']}), "
                   f"finished {run['finished']}, layout DEF {run['def']}")
    out.append("")
    for level in LEVELS:
        rows = [row for row in classes if row["level"] == level and row["rank"] == "1"]
        for (expected_level, check), names in EXPECTED.items():
            if expected_level != level:
                continue
            for mode in MODES:
                for name in names:
                    if not [row for row in rows if row["check"] == check and row["mode"] == mode and row["class"] == name]:
                        fail(f"no {check} path of {name} in {level} {mode}")
        out.append(f"{level}: worst slack per class, ns (corner in brackets)")
        out.append(f"  {'class':<20} {'setup func':>16} {'setup shift':>16} {'hold func':>16} {'hold shift':>16}")
        for name in CLASSES:
            cells = []
            for check in ("setup", "hold"):
                for mode in MODES:
                    found = worst([row for row in rows if row["check"] == check and row["mode"] == mode and row["class"] == name])
                    cells.append(f"{found['slack']:+.3f} ({found['corner']})" if found else "-")
            if any(cell != "-" for cell in cells):
                out.append(f"  {CLASS_NAMES[name]:<20} " + " ".join(f"{cell:>16}" for cell in cells))
        out.append("")
        out.append(f"{level}: worst slack per capture clock, ns, with the class of that path")
        for clock in sorted({row["clock"] for row in clocks if row["level"] == level}):
            cells = []
            for check in ("setup", "hold"):
                for mode in MODES:
                    found = worst([row for row in clocks if row["level"] == level and row["clock"] == clock
                                   and row["check"] == check and row["mode"] == mode])
                    cells.append(f"{found['slack']:+.3f} {found['class']}" if found else "-")
            out.append(f"  {clock:<10} " + " ".join(f"{cell:>18}" for cell in cells))
        out.append("")
        out.append(f"{level}: worst path of each class")
        for name in CLASSES:
            picked = [worst([row for row in rows if row["check"] == check and row["class"] == name])
                      for check in ("setup", "hold")]
            if not any(picked):
                continue
            out.append(f"{CLASS_NAMES[name]}")
            for row in picked:
                if row:
                    out += describe(row, points)
        out.append("")

    out.append(f"Core clock at {faster_period:.3f} ns (func, slow corner, uncertainty kept at 0.25 ns)")
    for level in LEVELS:
        out.append(f"{level}")
        counted = {row["class"]: row for row in faster if row["level"] == level and row["corner"] == "slow"}
        for name in CORE_CLASSES:
            core_rows = [row for row in classes if row["level"] == level and row["class"] == name and row["check"] == "setup"
                         and row["mode"] == "func" and row["corner"] == "slow" and row["capture_clock"] == "core_clk"]
            if not core_rows:
                continue
            if name not in counted:
                fail(f"no count of {name} endpoints at the faster clock in {level}")
            cut = counted[name]["period"] - faster_period
            slack = min(row["slack"] for row in core_rows)
            verdict = f"fails by {cut - slack:.3f} ns" if slack < cut else f"keeps {slack - cut:.3f} ns"
            out.append(f"  {CLASS_NAMES[name]:<20} {slack:+.3f} -> {slack - cut:+.3f} ns, "
                       f"{counted[name]['endpoints']} endpoints below {cut:.3f} ns, {verdict}")
        out.append("")
    return out


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match[1]
                match = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match[1]), float(match[2]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    corners = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    components = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
            section):
        components.append((name, master, float(x) / units, float(y) / units, orient))
    if not components:
        fail(f"no placed components in {path}")
    return corners, components


def place(frame, px, py):
    x, y, width, height, orient = frame
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "FS":
        return x + px, y + height - py
    fail(f"orientation {orient} is not used in this design")


def draw(level, folders, sizes, paths, legend, out_file, width, note):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(level)
    layer = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "cells", "macros", "partitions", "others", "worst", "hold", "start", "end", "text"], 1)}
    die, components = read_def(os.path.join(folders[level], "layout", "final.def"))
    top.shapes(layer["die"]).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in die]))

    cells = kdb.Region()
    skipped = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")

    def add(master, corner_a, corner_b):
        box = kdb.DBox(kdb.DPoint(*corner_a), kdb.DPoint(*corner_b))
        if master.startswith("RM_"):
            top.shapes(layer["macros"]).insert(box)
        elif not master.startswith(skipped):
            cells.insert(box.to_itype(layout.dbu))

    partition = read_def(os.path.join(folders["pep_lane"], "layout", "final.def"))[1] if level != "pep_lane" else []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size of {master}")
        size_x, size_y = sizes[master]
        if master == "pep_lane":
            top.shapes(layer["partitions"]).insert(kdb.DBox(x, y, x + size_x, y + size_y))
            frame = (x, y, size_x, size_y, orient)
            for _, inner, inner_x, inner_y, _ in partition:
                if inner not in sizes:
                    fail(f"no LEF size of {inner}")
                inner_x2 = inner_x + sizes[inner][0]
                inner_y2 = inner_y + sizes[inner][1]
                add(inner, place(frame, inner_x, inner_y), place(frame, inner_x2, inner_y2))
        else:
            add(master, (x, y), (x + size_x, y + size_y))
    top.shapes(layer["cells"]).insert(cells.merged())

    bbox = top.dbbox()
    scale = bbox.width() / width
    for kind, chain in paths:
        coordinates = []
        for point in chain:
            location = kdb.DPoint(point["x_um"], point["y_um"])
            if not coordinates or coordinates[-1] != location:
                coordinates.append(location)
        line_width = (3.0 if kind != "others" else 1.5) * scale
        if len(coordinates) > 1:
            top.shapes(layer[kind]).insert(kdb.DPath(coordinates, line_width))
        radius = (6.0 if kind != "others" else 4.0) * scale
        start = coordinates[0]
        end = coordinates[-1]
        top.shapes(layer["start"]).insert(kdb.DPolygon.ellipse(kdb.DBox(start.x - radius, start.y - radius,
                                                                         start.x + radius, start.y + radius), 24))
        top.shapes(layer["end"]).insert(kdb.DBox(end.x - radius, end.y - radius, end.x + radius, end.y + radius))

    # legend under the die, one line a colour, in the view's fixed-size font
    line_height = 18 * scale
    for row, (kind, words) in enumerate(legend):
        position = kdb.DVector(bbox.left, bbox.bottom - (row + 1.5) * line_height)
        top.shapes(layer[kind]).insert(kdb.DText(words, kdb.DTrans(position)))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [
        ("cells", 0xd4d4d4, 0xd4d4d4, 0), ("macros", 0x9e9e9e, 0x5a5a5a, 1), ("partitions", 0xffffff, 0x303030, 2),
        ("die", 0xffffff, 0x000000, 2), ("others", 0xf4a259, 0xf4a259, 0), ("hold", 0x1f77b4, 0x1f77b4, 0),
        ("worst", 0xd62728, 0xd62728, 0), ("start", 0x2ca02c, 0x145214, 1), ("end", 0xffd700, 0x000000, 1),
        ("text", 0x000000, 0x000000, 0),
    ]
    for name, fill, frame, line in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = line
        node.dither_pattern = 1 if name in ("partitions", "die") else 0
        view.insert_layer(view.end_layers(), node)
    margin = 10 * scale
    target = kdb.DBox(bbox.left - margin, bbox.bottom - (len(legend) + 2) * line_height, bbox.right + margin,
                      bbox.top + margin)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(out_file, width, height, 0, 1, 0, target, False)

    # the image says what made it and from which run
    with open(out_file, "rb") as handle:
        image = handle.read()
    end = image.rindex(b"IEND") - 4
    text = b"Comment\x00" + note.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xffffffff)
    with open(out_file, "wb") as handle:
        handle.write(image[:end] + chunk + image[end:])


def main():
    parser = argparse.ArgumentParser(description="summary and pictures of the closure report")
    parser.add_argument("--lane-run", required=True, help="sign-off run folder of pep_lane")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of dipper_pep")
    parser.add_argument("--reports", required=True, help="folder of the timing class reports")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the placed masters")
    parser.add_argument("--faster-period", type=float, required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    for lef in arguments.lef:
        if not os.path.isfile(lef):
            fail(f"no file {lef}")
    folders = {"pep_lane": arguments.lane_run, "dipper_pep": arguments.top_run}
    runs = {level: read_run(folders[level]) for level in LEVELS}
    classes, points, faster, clocks = read_reports(arguments.reports)
    text = summary(runs, classes, points, faster, clocks, arguments.faster_period)

    sizes = lef_sizes(arguments.lef)
    for level in LEVELS:
        setup = [row for row in classes if row["level"] == level and row["check"] == "setup" and row["corner"] == "slow"]
        first = worst([row for row in setup if row["rank"] == "1"])
        name = first["class"]
        drawn = [row for row in setup if row["class"] == name and row["mode"] == first["mode"]]
        drawn.sort(key=lambda row: int(row["rank"]))
        hold = worst([row for row in classes if row["level"] == level and row["check"] == "hold"
                      and row["class"] == name and row["rank"] == "1"])
        paths = [("others", path_points(points, row)) for row in drawn[1:]]
        if hold:
            paths.append(("hold", path_points(points, hold)))
        paths.append(("worst", path_points(points, drawn[0])))
        out_file = os.path.join(arguments.reports, f"{level}_closure.png")
        run = runs[level]
        legend = [
            ("worst", f"{level}, {CLASS_NAMES[name]}: worst setup path, {drawn[0]['slack']:+.3f} ns "
                      f"({first['mode']}, slow corner)"),
            ("others", f"next {len(drawn) - 1} setup endpoints of the class, down to {drawn[-1]['slack']:+.3f} ns"),
        ]
        if hold:
            legend.append(("hold", f"worst hold path of the class, {hold['slack']:+.3f} ns ({hold['mode']}, "
                                   f"{hold['corner']} corner)"))
        legend.append(("text", f"circle: startpoint, square: endpoint, grey: cells, dark grey: SRAM macros, "
                               f"sign-off run finished {run['finished']}"))
        note = (f"make closure-report (scripts/closure_summary.py): {level}, {CLASS_NAMES[name]} paths, "
                f"sign-off run finished {run['finished']}, layout DEF {run['def']}")
        draw(level, folders, sizes, paths, legend, out_file, arguments.width, note)
        text.append(f"{level} picture {out_file}: {CLASS_NAMES[name]}, {len(drawn)} worst setup paths "
                    f"({first['mode']}, slow) and the worst hold path")
        text.append(f"  worst setup {drawn[0]['slack']:+.3f} ns, from {drawn[0]['startpoint']} to {drawn[0]['endpoint']}")
        if hold:
            text.append(f"  worst hold {hold['slack']:+.3f} ns ({hold['mode']}, {hold['corner']}), "
                        f"from {hold['startpoint']} to {hold['endpoint']}")

    with open(os.path.join(arguments.reports, "closure.rpt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    print("CLOSURE REPORT PASS")


if __name__ == "__main__":
    main()
