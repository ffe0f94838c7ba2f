#!/usr/bin/env python3
import sys
import time
from pathlib import Path

import klayout.db as db

FILLER = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def stop(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def run(source, top_name, target):
    started = time.time()
    if not Path(source).is_file():
        stop(f"no input layout {source}")
    layout = db.Layout()
    layout.read(source)
    if not layout.has_cell(top_name):
        stop(f"{source} has no cell {top_name}")
    top = layout.cell(top_name)

    # every fill box of the level and of the blocks inside it, in the database's units
    scale = 1000.0 * layout.dbu
    total = 0
    with open(target, "w") as out:
        for name, number in METALS.items():
            index = layout.find_layer(number, FILLER)
            count = 0
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if not shape.is_box():
                        stop(f"{name} fill holds a shape that is not a box: {shape}")
                    box = shape.box.transformed(shapes.trans())
                    out.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                              f"{round(box.right * scale)} {round(box.top * scale)}\n")
                    count += 1
                    shapes.next()
            print(f"{name:10} {count:8d} fill boxes")
            total += count
    if total == 0:
        stop(f"{source} holds no fill on any metal")
    print(f"wrote {total} boxes to {target} in {time.time() - started:.0f} s")
    return 0


def main():
    # klayout -b -r passes its -rd values as globals
    given = globals()
    if "input" in given:
        return run(given["input"], given["top"], given["output"])
    if len(sys.argv) != 4:
        stop("usage: fill_shapes.py LAYOUT.gds TOP OUTPUT.txt")
    return run(*sys.argv[1:])


sys.exit(main())
