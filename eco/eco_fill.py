import sys
import time

import klayout.db as db

FILLER = 22
PR_BOUNDARY = (189, 0)
# the fill's own spacing to drawn metal (the fill script's keep-out), with room for the grid
METALS = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}


def stop(message):
    print(f"ECO FILL FAIL: {message}")
    sys.exit(1)


def top_cell(layout, path, name):
    if not layout.has_cell(name):
        stop(f"{path} has no cell {name}")
    return layout.cell(name)


# the wiring is drawn in the top cell itself, and no cell below it changes in a metal-only ECO
def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


# The released fill is kept as it stands. Only fill boxes that the change's new wiring would come too
# close to are taken out, on the layers that carry that wiring, so every other mask keeps its content.
def main(start_filled, start_plain, changed_plain, top, output):
    started = time.time()
    old = db.Layout()
    old.read(start_filled)
    old_plain = db.Layout()
    old_plain.read(start_plain)
    new = db.Layout()
    new.read(changed_plain)
    old_top = top_cell(old, start_filled, top)
    old_plain_top = top_cell(old_plain, start_plain, top)
    new_top = top_cell(new, changed_plain, top)
    if abs(old.dbu - new.dbu) > 1e-12 or abs(old_plain.dbu - new.dbu) > 1e-12:
        stop("the layouts differ in database unit")

    fill_layers = sorted({info.layer for info in (old.get_info(index) for index in old.layer_indexes())
                          if info.datatype == FILLER})
    if not fill_layers:
        stop(f"{start_filled} has no fill")
    removed = 0
    kept = 0
    for layer in fill_layers:
        fill = db.Region(old_top.shapes(old.layer(layer, FILLER)))
        if layer in METALS:
            added = region(new, new_top, layer, 0) - region(old_plain, old_plain_top, layer, 0)
            zone = added.sized(int(round(METALS[layer] / new.dbu)))
            hit = fill.interacting(zone)
            fill -= hit
            removed += hit.count()
            if hit.count():
                print(f"layer {layer}: {hit.count()} fill boxes near new wiring taken out")
        kept += fill.count()
        new_top.shapes(new.layer(layer, FILLER)).insert(fill)

    boundary = new.layer(*PR_BOUNDARY)
    if new_top.shapes(boundary).is_empty():
        new_top.shapes(boundary).insert(db.Region(old_top.shapes(old.layer(*PR_BOUNDARY))))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    new.write(output, options)
    print(f"eco fill: {kept} fill boxes kept from {start_filled}, {removed} taken out, "
          f"wrote {output} in {time.time() - started:.0f} s")


given = globals()
if "start_filled" in given:
    main(given["start_filled"], given["start_plain"], given["changed_plain"], given["top"], given["output"])
else:
    if len(sys.argv) != 6:
        stop("usage: eco_fill.py START_FILLED START_PLAIN CHANGED_PLAIN TOP OUTPUT")
    main(*sys.argv[1:])
