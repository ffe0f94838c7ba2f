#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

# the kit's metal and via layers, every datatype of them
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}
KIT_LAYERS = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

old_layout = None
new_layout = None
start_error = None


def kit_names():
    path = os.path.expandvars(KIT_LAYERS)
    if not os.path.isfile(path):
        return {}
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name
    return names


def read_top(path, top):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(top) is None:
        raise ValueError(f"no cell {top} in {path}")
    return layout


def start_worker(old, new, top):
    global old_layout, new_layout, start_error
    try:
        old_layout = read_top(old, top)
        new_layout = read_top(new, top)
    except (RuntimeError, ValueError) as error:
        start_error = str(error)


def shapes(cell, store, number, datatype):
    index = cell.layout().find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index), store)


# Labels make no mask but may still differ, so each side's labels are summed as a multiset digest.
# Both sides are summed in the same process, where Python's string hash is the same.
def label_digest(cell, number, datatype):
    index = cell.layout().find_layer(number, datatype)
    count, total = 0, 0
    if index is None:
        return count, total
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        place = iterator.trans() * shape.text_trans
        total += hash((shape.text_string, place.disp.x, place.disp.y, place.rot(), place.is_mirror()))
        count += 1
        iterator.next()
    return count, total & 0xFFFFFFFFFFFFFFFF


def compare(layer, top):
    number, datatype = layer
    if start_error:
        return layer, None, 0, 0, False, start_error
    try:
        old_top, new_top = old_layout.cell(top), new_layout.cell(top)
        store = db.DeepShapeStore()
        difference = shapes(old_top, store, number, datatype) ^ shapes(new_top, store, number, datatype)
        area = difference.area()
        old_labels = label_digest(old_top, number, datatype)
        new_labels = label_digest(new_top, number, datatype)
        return layer, area, old_labels[0], new_labels[0], old_labels != new_labels, None
    except Exception as error:
        return layer, None, 0, 0, False, f"{type(error).__name__}: {error}"


def layer_list(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    lines = [f"old {args.old}", f"new {args.new}", f"top {args.top}"]
    try:
        old = read_top(args.old, args.top)
        new = read_top(args.new, args.top)
        if old.dbu != new.dbu:
            raise ValueError(f"database units differ: {old.dbu} and {new.dbu}")
    except (RuntimeError, ValueError) as error:
        lines += [f"error: {error}", "MASK RECORD FAIL"]
        finish(args.report, lines)
        return 1
    dbu = old.dbu
    layers = sorted(layer_list(old) | layer_list(new))
    del old, new

    # Deep mode gains nothing from threads on one boolean here, so the layers are shared
    # between processes instead, each holding both layouts.
    try:
        with ProcessPoolExecutor(args.threads, initializer=start_worker,
                                 initargs=(args.old, args.new, args.top)) as pool:
            results = sorted(pool.map(compare, layers, [args.top] * len(layers)))
    except BrokenProcessPool as error:
        lines += [f"error: a compare process ended: {error}", "MASK RECORD FAIL"]
        finish(args.report, lines)
        return 1

    # report
    names = kit_names()
    lines.append(f"{'layer':<9} {'name':<22} {'class':<6} {'xor um2':>14}  labels")
    failures, changed_metal = [], []
    for (number, datatype), area, old_count, new_count, labels_differ, error in results:
        key = f"{number}/{datatype}"
        name = names.get(key, METAL_LAYERS.get(number, "-"))
        metal = number in METAL_LAYERS
        kind = "metal" if metal else "base"
        if error:
            lines.append(f"{key:<9} {name:<22} {kind:<6} {'not compared':>14}  {error}")
            failures.append(f"{key} {name} not compared")
            continue
        if old_count or new_count:
            labels = f"{'DIFFER' if labels_differ else 'same'} ({old_count} and {new_count})"
        else:
            labels = "-"
        lines.append(f"{key:<9} {name:<22} {kind:<6} {area * dbu * dbu:>14.6f}  {labels}")
        if area or labels_differ:
            if metal:
                changed_metal.append(f"{key} {name}")
            else:
                failures.append(f"{key} {name}")

    lines.append(f"{len(results)} layers in {time.time() - started:.0f} s with {args.threads} processes")
    lines.append("metal layers changed: " + (", ".join(changed_metal) or "none"))
    if failures:
        lines.append("layers failing: " + ", ".join(failures))
        lines.append("MASK RECORD FAIL")
    else:
        lines.append("MASK RECORD PASS")
    finish(args.report, lines)
    return 1 if failures else 0


def finish(report, lines):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(report, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
