#!/usr/bin/env python3
import argparse
import dataclasses
import sys
import time
from pathlib import Path

import klayout.db as db

FILLER = 22
SLIT = 24
PR_BOUNDARY = (189, 0)
DIE_BOUNDARY = (189, 4)
NO_METAL_FILL = 160
TRANS = 26
FRONT_END = (1, 5, 6, 7, 14, 31, 32, 46)
WINDOW_UM = 800.0
TILE_UM = 20.0
# aim two points inside every limit
MARGIN = 0.02
BLOCK_HEIGHT_UM = 10.0
# room left around the wires of nets near failing, on their own layer and on the layers next to it
KEEP_AWAY_SAME_UM = 2.0
KEEP_AWAY_ADJACENT_UM = 1.0
# The chip's TopMetal2 joins the straps at their ends, 20.16 um inside the outline, so no TopMetal2
# fill stands between them and the die edge.
STRAP_ENTRY_UM = 25.0


def stop(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


@dataclasses.dataclass
class Layer:
    name: str
    number: int
    density: tuple
    window: tuple = None
    keep: dict = dataclasses.field(default_factory=dict)
    edge: float = 0.0
    ladder: list = dataclasses.field(default_factory=list)
    counted: tuple = (0, FILLER)


# fill boxes as (width, height, gap) in um, lightest rung first
ACTIV_LADDER = [
    [(3.4, 3.4, 1.2)],
    [(4.0, 4.0, 0.8), (4.0, 1.6, 0.8), (1.6, 4.0, 0.8), (1.6, 1.6, 0.8)],
]
METAL_LADDER = [
    [(4.0, 4.0, 1.2)],
    [(4.0, 4.0, 0.8), (4.0, 1.6, 0.6), (1.6, 4.0, 0.6)],
    [(5.0, 5.0, 0.6), (5.0, 2.4, 0.6), (2.4, 5.0, 0.6), (5.0, 1.2, 0.6), (1.2, 5.0, 0.6), (1.2, 1.2, 0.6)],
    [(5.0, 5.0, 0.42), (5.0, 2.4, 0.42), (2.4, 5.0, 0.42), (5.0, 1.0, 0.42), (1.0, 5.0, 0.42), (1.0, 1.0, 0.42)],
]
TOP_METAL_LADDER = [
    [(8.0, 8.0, 4.0)],
    [(10.0, 10.0, 3.0), (10.0, 5.0, 3.0), (5.0, 10.0, 3.0), (5.0, 5.0, 3.0)],
]


def metal(name, number):
    return Layer(name, number, (0.35, 0.60), (0.25, 0.75), {number: 0.42, TRANS: 1.0, NO_METAL_FILL: 0.0}, 0.42,
                 METAL_LADDER)


def top_metal(name, number):
    return Layer(name, number, (0.25, 0.70), None, {number: 3.0, TRANS: 4.9, NO_METAL_FILL: 0.0}, 3.0, TOP_METAL_LADDER)


# limits and spacings of the SG13G2 Layout Rules, sections 5.6, 5.9 and 5.16 to 5.26
LAYERS = [
    Layer("Activ", 1, (0.35, 0.55), (0.25, 0.65), {1: 0.42, 5: 1.1, 6: 1.1, 31: 1.0, 32: 1.0, TRANS: 1.0, 46: 1.5},
          1.1, ACTIV_LADDER, (0, 20, FILLER)),
    Layer("GatPoly", 5, (0.15, 1.0)),
    metal("Metal1", 8),
    metal("Metal2", 10),
    metal("Metal3", 30),
    metal("Metal4", 50),
    metal("Metal5", 67),
    top_metal("TopMetal1", 126),
    top_metal("TopMetal2", 134),
]


@dataclasses.dataclass
class Block:
    box: db.Box
    cell: int
    layers: set


class Design:
    def __init__(self, path, top_name, threads, keep_away=None):
        self.layout = db.Layout()
        self.layout.read(str(path))
        if not self.layout.has_cell(top_name):
            names = ", ".join(cell.name for cell in self.layout.top_cells())
            stop(f"{path} has no cell {top_name} (top cells: {names})")
        self.top = self.layout.cell(top_name)
        self.dbu = self.layout.dbu
        self.threads = threads
        self.die = self.outline()
        self.area = self.die.area()

        # anything taller than two rows is a block: a macro or a partition
        self.blocks, self.cells, drawn = [], db.Region(), {}
        for instance in self.top.each_inst():
            box, cell = instance.bbox(), instance.cell
            if box.height() > self.um(BLOCK_HEIGHT_UM):
                if cell.cell_index() not in drawn:
                    drawn[cell.cell_index()] = {self.layout.get_info(index).layer for index in self.layout.layer_indexes()
                                                if not cell.bbox(index).empty()}
                self.blocks.append(Block(box, cell.cell_index(), drawn[cell.cell_index()]))
            elif any(not cell.bbox(index).empty() for index in self.layers_of(FRONT_END)):
                self.cells.insert(box)
        self.cells.merge()
        self.keep_away = self.critical_wires(keep_away) if keep_away else {}

    def critical_wires(self, path):
        """Wire rectangles of the critical nets, as LAYER X1 Y1 X2 Y2 in the DEF's nanometres."""
        if not Path(path).is_file():
            stop(f"no keep-away file {path}")
        names = [layer.name for layer in LAYERS]
        wires = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) < 5 or fields[0] not in names:
                stop(f"{path}: line not understood: {line}")
            box = db.Box(*(self.um(int(value) / 1000.0) for value in fields[1:5]))
            wires.setdefault(fields[0], db.Region()).insert(box)
        metals = [name for name in names if "Metal" in name]
        zones = {}
        for at, name in enumerate(metals):
            zone = wires.get(name, db.Region()).sized(self.um(KEEP_AWAY_SAME_UM))
            for neighbour in metals[max(0, at - 1):at] + metals[at + 1:at + 2]:
                zone += wires.get(neighbour, db.Region()).sized(self.um(KEEP_AWAY_ADJACENT_UM))
            zones[name] = zone.merged()
        return zones

    def um(self, value):
        return int(round(value / self.dbu))

    def layers_of(self, numbers, datatypes=None):
        return [index for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())
                if info.layer in numbers and (datatypes is None or info.datatype in datatypes)]

    def outline(self):
        for number, datatype in (PR_BOUNDARY, DIE_BOUNDARY):
            index = self.layout.find_layer(number, datatype)
            if index is not None and not self.top.shapes(index).is_empty():
                return db.Region(self.top.shapes(index)).merged()
        return db.Region(self.top.bbox())

    def windows(self, over_die):
        box = self.die.bbox()
        size = self.um(WINDOW_UM)

        def starts(low, high):
            if high - low <= size:
                return [low]
            found = list(range(low, high - size + 1, size // 2))
            if found[-1] + size < high:
                found.append(high - size)
            return found

        # the kit's deck counts the part of a window outside the die as empty
        found = []
        for x in starts(box.left, box.right):
            for y in starts(box.bottom, box.top):
                window = db.Box(x, y, x + size, y + size)
                inside = (self.die & db.Region(window)).area()
                if inside > 0:
                    found.append((window, inside if over_die else window.area()))
        return found

    def drawn(self, number, own=False):
        """Shapes of the top cell and its small cells, or of the top cell alone. Blocks are kept out by outline."""
        found = db.Region()
        for index in self.layers_of([number]):
            if own:
                found.insert(self.top.shapes(index))
                continue
            shapes = self.top.begin_shapes_rec(index)
            shapes.unselect_cells([block.cell for block in self.blocks])
            found.insert(shapes)
        return found

    def room(self, layer):
        free = self.die.sized(-self.um(STRAP_ENTRY_UM if layer.name == "TopMetal2" else layer.edge))
        free -= db.Region([block.box for block in self.blocks if layer.number in block.layers]).sized(self.um(layer.edge))

        # a cell's outline covers its own front-end shapes
        front_end = layer.number in FRONT_END
        if front_end:
            free -= self.cells.sized(self.um(layer.edge))
        for number, distance in layer.keep.items():
            free -= self.drawn(number, own=front_end).sized(self.um(distance))
        if layer.name in self.keep_away:
            free -= self.keep_away[layer.name]
        return free

    def fill(self, room, layer, rung):
        scratch = self.layout.create_cell(f"{layer.name}_fill_scratch")
        target = self.layout.layer(layer.number, FILLER)
        todo = room
        for width, height, gap in rung:
            tile = self.layout.create_cell(f"{layer.name}_fill_{width}x{height}")
            box = db.Box(0, 0, self.um(width), self.um(height))
            tile.shapes(target).insert(box)
            rest = db.Region()
            scratch.fill_region(todo, tile.cell_index(), box, db.Vector(box.width() + self.um(gap), 0),
                                db.Vector(0, box.height() + self.um(gap)), None, rest,
                                db.Vector(self.um(gap), self.um(gap)), None)
            todo = rest
        boxes = db.Region()
        boxes.insert(scratch.begin_shapes_rec(target))
        scratch.prune_cell()

        # boxes of two room polygons that meet at a corner can come too close
        gap = min(step[2] for step in rung)
        crowded = boxes.space_check(self.um(gap)).polygons()
        return boxes - boxes.interacting(crowded)


class DensityMap(db.TileOutputReceiver):
    """What the density deck counts of a layer (drawing and filler, less slits), summed in small tiles."""

    def __init__(self, design, layer):
        super().__init__()
        self.tiles = []
        tiles = db.TilingProcessor()
        frame = design.die.bbox().to_dtype(design.dbu)
        tiles.dbu = design.dbu
        tiles.frame = frame
        tiles.tile_size(TILE_UM, TILE_UM)
        tiles.tile_origin(frame.left, frame.bottom)
        tiles.threads = design.threads
        counted = {f"a{at}": index for at, index in enumerate(design.layers_of([layer.number], layer.counted))}
        slits = {f"s{at}": index for at, index in enumerate(design.layers_of([layer.number], [SLIT]))}
        if not counted:
            return
        for name, index in (counted | slits).items():
            tiles.input(name, design.top.begin_shapes_rec(index))
        expression = "(" + " + ".join(counted) + ")" + "".join(f" - {name}" for name in slits)
        tiles.output("areas", self)
        tiles.queue(f"_output(areas, (({expression}) & _tile).area)")
        tiles.execute(f"density of {layer.name}")

    def put(self, column, row, tile, area, dbu, clip):
        self.tiles.append((tile, area))

    def total(self):
        return sum(area for _, area in self.tiles)

    def in_window(self, window):
        found = 0.0
        for tile, area in self.tiles:
            if area and tile.overlaps(window):
                found += area * (tile & window).area() / tile.area()
        return found


@dataclasses.dataclass
class Figures:
    overall: float
    lowest: float = None
    highest: float = None

    def within(self, layer, margin=0.0):
        low, high = layer.density
        ok = low + margin <= self.overall <= high - margin
        if layer.window and self.lowest is not None:
            ok = ok and layer.window[0] + margin <= self.lowest and self.highest <= layer.window[1] - margin
        return ok

    def within_windows(self, layer, margin=0.0):
        return (self.overall <= layer.density[1] - margin and self.lowest is not None
                and layer.window[0] + margin <= self.lowest and self.highest <= layer.window[1] - margin)

    def text(self):
        spread = f"{100 * self.lowest:5.1f} to {100 * self.highest:5.1f}" if self.lowest is not None else " " * 14
        return f"{100 * self.overall:6.2f}  {spread}"


@dataclasses.dataclass
class Drawn:
    total: float
    windows: list


def measure(design, layer, drawn, windows, boxes=None):
    added = boxes.area() if boxes else 0
    figures = Figures((drawn.total + added) / design.area)
    if layer.window:
        ratios = [(drawn.windows[at] + (boxes.area(window) if boxes else 0)) / counted
                  for at, (window, counted) in enumerate(windows)]
        figures.lowest, figures.highest = min(ratios), max(ratios)
    return figures


def limits_text(layer):
    text = f"{100 * layer.density[0]:.0f}-{100 * layer.density[1]:.0f}"
    if layer.window:
        text += f", {100 * layer.window[0]:.0f}-{100 * layer.window[1]:.0f} in {WINDOW_UM:.0f} um"
    return text


def run(source, top_name, target, leave, threads, die_windows, keep_away=None, partition=False):
    started = time.time()
    if not Path(source).is_file():
        stop(f"no input layout {source}")
    unknown = set(leave) - {layer.name for layer in LAYERS}
    if unknown:
        stop(f"no such layer to leave: {', '.join(sorted(unknown))}")
    design = Design(source, top_name, threads, keep_away)
    windows = design.windows(die_windows)

    # draw the die outline as prBoundary when the stream left it out, since the density deck
    # otherwise measures over the bounding box, notch included
    boundary = design.layout.layer(*PR_BOUNDARY)
    if design.top.shapes(boundary).is_empty():
        design.top.shapes(boundary).insert(design.die)

    counted = "their part inside the die" if die_windows else "their whole area, as the kit's deck does"
    print(f"{top_name}: die {design.area * design.dbu ** 2 / 1e6:.3f} mm2, {len(windows)} windows of {WINDOW_UM:.0f} um "
          f"counted over {counted}, {len(design.blocks)} blocks, each kept out on the layers it draws")
    if keep_away:
        area = sum(zone.area() for zone in design.keep_away.values()) * design.dbu ** 2
        print(f"keep-away around critical nets from {keep_away}: {area:.0f} um2 over all metals")
    print(f"{'layer':10} {'before %':>8} {'windows %':>14}  {'after %':>7} {'windows %':>14}  {'boxes':>8} {'s':>4}  "
          "limits %, result")
    failed = []
    for layer in LAYERS:
        begun = time.time()
        density = DensityMap(design, layer)
        drawn = Drawn(density.total(), [density.in_window(window) for window, _ in windows] if layer.window else [])
        before = measure(design, layer, drawn, windows)
        after, boxes, result = before, db.Region(), ""
        if layer.name in leave:
            result = "left unfilled"
        elif before.within(layer, MARGIN) or not layer.ladder:
            result = "pass" if before.within(layer) else "FAIL"
        else:
            room = design.room(layer)
            for step, rung in enumerate(layer.ladder, 1):
                boxes = design.fill(room, layer, rung)
                after = measure(design, layer, drawn, windows, boxes)
                if after.within(layer, MARGIN):
                    break
            result = f"pass, pattern {step} of {len(layer.ladder)}" if after.within(layer) else "FAIL"
            # The global minimum is the chip's, which the top measures with its partitions in it. A
            # partition is held to the window limits and takes the densest pattern when it cannot
            # reach the global minimum.
            if result == "FAIL" and partition and layer.window and after.within_windows(layer):
                result = f"pass in every window, global minimum left to the top, pattern {step} of {len(layer.ladder)}"
            if result != "FAIL":
                design.top.shapes(design.layout.layer(layer.number, FILLER)).insert(boxes)
        if result == "FAIL":
            failed.append(layer.name)
        print(f"{layer.name:10} {before.text()}  {after.text()}  {boxes.count():8d} {time.time() - begun:4.0f}  "
              f"{limits_text(layer)}, {result}", flush=True)

    if failed:
        stop(f"{', '.join(failed)} cannot be filled to the density rules; nothing written")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    design.layout.write(str(target), options)
    print(f"wrote {target} in {time.time() - started:.0f} s")
    return 0


def main():
    # klayout -b -r passes its -rd values as globals
    given = globals()
    if "input" in given:
        leave = [name for name in given.get("leave", "").split(",") if name]
        return run(given["input"], given["top"], given["output"], leave, int(given.get("threads", 4)),
                   given.get("die_windows", "0") == "1", given.get("keep_away"), given.get("partition", "0") == "1")
    parser = argparse.ArgumentParser(description="Metal and active fill to the kit's density rules.")
    parser.add_argument("input")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--leave", action="append", default=[], help="a layer that the level above fills")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--die-windows", action="store_true", help="count each window over its part inside the die")
    parser.add_argument("--keep-away", help="wires of critical nets, kept clear of fill")
    parser.add_argument("--partition", action="store_true", help="a partition: the global minimum is the top's")
    arguments = parser.parse_args()
    return run(arguments.input, arguments.top, arguments.output, arguments.leave, arguments.threads,
               arguments.die_windows, arguments.keep_away, arguments.partition)


sys.exit(main())
