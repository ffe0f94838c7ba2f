#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# targets by level, from the specification's floorplan and scan sections, with the outline fixed at
# RTL freeze
TARGETS = {
    "pep_lane": {
        "utilization": 0.52,
        "utilization_tolerance": 0.02,
        "outline": [(0.0, 0.0), (1464.0, 0.0), (1464.0, 793.8), (0.0, 793.8)],
        "routing_layers": ("Metal1", "Metal5"),
        "chains": {0: "core_clk", 1: "core_clk", 2: "lane_clk", 3: "ring_clk"},
        "spare_units": ("trigger", "slot_manager", "counters", "ring_node"),
        "pin_sides": [
            (r"lane_(data|frame|clk|rst_n)", "W", "south_half"),
            (r"(dsk|win|slot|core|ring|scan|test)_.*|scan_en|test_mode", "E", None),
        ],
    },
    "dipper_pep": {
        "utilization": 0.50,
        "utilization_tolerance": 0.02,
        "outline": [(0.0, 0.0), (3936.0, 0.0), (3936.0, 1315.44), (1968.0, 1315.44), (1968.0, 2630.88),
                    (0.0, 2630.88)],
        "routing_layers": ("Metal1", "TopMetal1"),
        "chains": dict(
            [(4 * lane + index, "lane%d_clk" % lane if index == 2 else ("ring_clk" if index == 3 else "core_clk"))
             for lane in range(4) for index in range(4)]
            + [(16 + index, "core_clk") for index in range(5)]
            + [(21, "ring_clk")]
        ),
        "spare_units": ("deskew", "arbiter", "fitter_control", "event_queue", "formatter", "ring_node"),
        "pin_sides": [
            (r"lane[23]_.*", "W", None),
            (r"lane[01]_.*", "S", None),
            (r"evt_.*|ring_.*|core_clk|core_rst_n", "notch", None),
            (r"scan_.*|test_mode", None, None),
        ],
    },
}

# Each outline has its own die and starting utilization. The compact partition starts at 64.9%,
# since its die is 20% below the standard's, and the compact top at 55.8%.
OUTLINES = {
    "standard": {},
    "compact": {
        "pep_lane": {
            "utilization": 0.65,
            "outline": [(0.0, 0.0), (975.84, 0.0), (975.84, 952.56), (0.0, 952.56)],
        },
        "dipper_pep": {
            "utilization": 0.56,
            "outline": [(0.0, 0.0), (2937.6, 0.0), (2937.6, 1474.2), (1468.8, 1474.2), (1468.8, 2948.4),
                        (0.0, 2948.4)],
        },
    },
}

CHAIN_LIMIT = 1600
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}

# spare cells of the layout flow: spare_<unit>_<group>_<n>, and the group's tie cells
# spare_<unit>_<group>_tie_<lo|hi>_<n>; their share is of the level's other standard cells
SPARE = re.compile(r"spare_(?P<unit>[a-z]+(?:_[a-z]+)*)_(?P<group>\d+)_(?P<part>\d+|tie_(?:lo|hi)_\d+)$")
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_SHARE = (0.005, 0.02)


def fail(message):
    print("FAIL " + message)
    return 1


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            klass = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                pin_body = pin.group(2)
                use = re.search(r"USE\s+(\w+)", pin_body)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = [tuple(map(float, r.groups())) for r in
                         re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin.group(1)] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else "",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": klass.group(1) if klass else "",
                "pins": pins,
            }
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [tuple(float(v) / units for v in p) for p in
           re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orientation": place.group(4) if place else "",
            "halo": tuple(float(v) / units for v in halo.groups()) if halo else None,
        }
    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_netlist(path):
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+|pep_lane)\s+(\S+)\s*\(", open(path).read(), re.M):
        cells[match.group(2)] = {"master": match.group(1)}
    if not cells:
        raise SystemExit("FAIL no cells read from %s" % path)
    return cells


def pin_edge(master, orientation):
    rects = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"][:1]]
    if not rects:
        return None
    width, height = master["width"], master["height"]
    distances = {
        "S": min(r[1] for r in rects),
        "N": height - max(r[3] for r in rects),
        "W": min(r[0] for r in rects),
        "E": width - max(r[2] for r in rects),
    }
    edge = min(distances, key=distances.get)
    flips = {
        "N": {},
        "S": {"S": "N", "N": "S", "E": "W", "W": "E"},
        "FN": {"E": "W", "W": "E"},
        "FS": {"S": "N", "N": "S"},
    }
    return flips[orientation].get(edge, edge)


def inside_polygon(x, y, polygon):
    inside = False
    count = len(polygon)
    for index in range(count):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % count]
        if (y1 > y) != (y2 > y):
            crossing = x1 + (y - y1) * (x2 - x1) / (y2 - y1)
            if x < crossing:
                inside = not inside
    return inside


def edge_of_point(x, y, polygon, tolerance=1.0):
    count = len(polygon)
    for index in range(count):
        x1, y1 = polygon[index]
        x2, y2 = polygon[(index + 1) % count]
        if abs(x1 - x2) < 1e-6 and abs(x - x1) <= tolerance and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance:
            return index, "vertical", x1
        if abs(y1 - y2) < 1e-6 and abs(y - y1) <= tolerance and min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance:
            return index, "horizontal", y1
    return None


def compass(polygon, index):
    x1, y1 = polygon[index]
    x2, y2 = polygon[(index + 1) % len(polygon)]
    xs = [p[0] for p in polygon]
    ys = [p[1] for p in polygon]
    if abs(x1 - x2) < 1e-6:
        if abs(x1 - min(xs)) < 1e-6:
            return "W"
        if abs(x1 - max(xs)) < 1e-6:
            return "E"
        return "notch"
    if abs(y1 - min(ys)) < 1e-6:
        return "S"
    if abs(y1 - max(ys)) < 1e-6:
        return "N"
    return "notch"


def check_spares(level, design, masters, expected):
    errors = 0
    components = design["components"]
    groups = defaultdict(lambda: {"gates": 0, "flops": 0, "ties": 0})
    cells = 0
    for name, component in components.items():
        master = masters.get(component["master"], {})
        if master.get("class") != "CORE" or re.match(r"sg13g2_(fill|decap)_", component["master"]):
            continue
        match = SPARE.match(name)
        if not match:
            cells += 1
            continue
        if not component["placed"]:
            errors += fail("spare %s is not placed" % name)
        group = groups[(match.group("unit"), int(match.group("group")))]
        if match.group("part").startswith("tie_"):
            group["ties"] += 1
        elif re.match(r"sg13g2_s?df", component["master"]):
            group["flops"] += 1
        else:
            group["gates"] += 1
    spares = sum(group["gates"] + group["flops"] for group in groups.values())
    ties = sum(group["ties"] for group in groups.values())
    share = spares / cells if cells else 0.0
    print("spares: %d gates and flops in %d groups, %.2f%% of %d cells, and %d tie cells" %
          (spares, len(groups), 100 * share, cells, ties))
    units = TARGETS[level]["spare_units"]
    if groups:
        print("spare groups by unit, as group:gates+flops+ties")
    for unit in units + tuple(sorted({unit for unit, _ in groups} - set(units))):
        found = sorted((number, group) for (name, number), group in groups.items() if name == unit)
        if groups:
            print("  %-15s %s" % (unit, " ".join("%d:%d+%d+%d" % (number, group["gates"], group["flops"], group["ties"])
                                                 for number, group in found) or "-"))
        if not expected:
            continue
        if unit not in units:
            errors += fail("spare group of %s, which is no control unit of %s" % (unit, level))
        elif not found:
            errors += fail("control unit %s has no spare group" % unit)
        for number, group in found:
            if not group["ties"]:
                errors += fail("spare group %s %d has no tie cell" % (unit, number))
    if not expected:
        return errors
    if not spares:
        errors += fail("no spare cells, though the layout was built with them")
    elif not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        errors += fail("spares are %.2f%% of the cells, not %.1f%% to %.1f%%" %
                       (100 * share, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))
    return errors


def check(level, outline, design, masters, settings_text, keepout, start):
    targets = dict(TARGETS[level])
    targets.update(OUTLINES[outline].get(level, {}))
    errors = 0
    components = design["components"]
    die = design["die"]

    # outline, fixed at RTL freeze
    if sorted(die) != sorted(targets["outline"]) or len(die) != len(targets["outline"]):
        errors += fail("outline %s is not the %s outline %s" % (die, outline, targets["outline"]))

    # macro orientation, pin edges and keep-outs
    blocks = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    if not blocks:
        errors += fail("no macro or partition found in the layout")
    for name, component in sorted(blocks.items()):
        master = masters[component["master"]]
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            errors += fail("%s is placed %s, a 90-degree rotation" % (name, component["orientation"]))
            continue
        if not component["placed"]:
            errors += fail("%s is not placed" % name)
            continue
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        edge = pin_edge(master, component["orientation"])
        x1, y1 = component["x"], component["y"]
        x2, y2 = x1 + master["width"], y1 + master["height"]
        probe = {"S": ((x1 + x2) / 2, y1 - 5.0), "N": ((x1 + x2) / 2, y2 + 5.0),
                 "W": (x1 - 5.0, (y1 + y2) / 2), "E": (x2 + 5.0, (y1 + y2) / 2)}[edge]
        if not inside_polygon(probe[0], probe[1], die):
            errors += fail("%s has its pin edge (%s) on the die edge" % (name, edge))
        for other_name, other in blocks.items():
            if other_name == name:
                continue
            other_master = masters[other["master"]]
            ox1, oy1 = other["x"], other["y"]
            ox2, oy2 = ox1 + other_master["width"], oy1 + other_master["height"]
            if ox1 < probe[0] < ox2 and oy1 < probe[1] < oy2:
                errors += fail("%s has its pin edge (%s) against %s" % (name, edge, other_name))
        for cell_name, cell in components.items():
            cell_master = masters.get(cell["master"])
            if cell_master is None or cell_master["class"] != "CORE" or not cell["placed"]:
                continue
            cx = cell["x"] + cell_master["width"] / 2
            cy = cell["y"] + cell_master["height"] / 2
            if x1 - keepout < cx < x2 + keepout and y1 - keepout < cy < y2 + keepout:
                errors += fail("cell %s lies in the keep-out of %s" % (cell_name, name))
                break

    # utilization
    if not design["rows"]:
        errors += fail("no rows in the layout")
        return errors
    # the margins are the nearer of the two edges, since a partition may cover the rows along one
    row_height = min(abs(a[1] - b[1]) for a in design["rows"] for b in design["rows"][:50] if a[1] != b[1])
    margin_x = min(min(x for x, _, _ in design["rows"]) - min(p[0] for p in die),
                   max(p[0] for p in die) - max(x + width for x, _, width in design["rows"]))
    margin_y = min(min(y for _, y, _ in design["rows"]) - min(p[1] for p in die),
                   max(p[1] for p in die) - max(y for _, y, _ in design["rows"]) - row_height)
    horizontal = sum(abs(die[i][0] - die[i - 1][0]) for i in range(len(die)))
    vertical = sum(abs(die[i][1] - die[i - 1][1]) for i in range(len(die)))
    die_area = abs(sum(die[i - 1][0] * die[i][1] - die[i][0] * die[i - 1][1] for i in range(len(die)))) / 2
    # a rectilinear outline inset by its margins: every edge moves in, and the corners add back
    core_area = die_area - horizontal * margin_y - vertical * margin_x + 4 * margin_x * margin_y
    logic_area = 0.0
    macro_area = 0.0
    partitions = []
    # the starting figure counts the cells as synthesized, before scan, taps and repair
    for name, component in start.items():
        master = masters.get(component["master"])
        if master is None:
            errors += fail("no LEF for master %s" % component["master"])
            return errors
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            if component["master"].startswith("RM_IHPSG13"):
                macro_area += area
        elif master["class"] == "CORE":
            logic_area += area
    partitions = []
    for name, component in components.items():
        master = masters.get(component["master"], {})
        if master.get("class") == "BLOCK" and not component["master"].startswith("RM_IHPSG13"):
            partitions.append((name, component["x"], component["y"],
                               component["x"] + master["width"], component["y"] + master["height"]))
    available = core_area
    if level == "dipper_pep":
        if len(partitions) != 4:
            errors += fail("%d partitions placed, not 4" % len(partitions))
        channel_area = 0.0
        for first in range(len(partitions)):
            for second in range(first + 1, len(partitions)):
                a, b = partitions[first], partitions[second]
                overlap_x = min(a[3], b[3]) - max(a[1], b[1])
                overlap_y = min(a[4], b[4]) - max(a[2], b[2])
                gap_y = max(a[2], b[2]) - min(a[4], b[4])
                gap_x = max(a[1], b[1]) - min(a[3], b[3])
                if overlap_x > 0 and overlap_y > 0:
                    errors += fail("partitions %s and %s overlap" % (a[0], b[0]))
                elif overlap_x > 0 and 0 <= gap_y <= 100:
                    channel_area += overlap_x * gap_y
                    print("channel %s-%s %.1f um" % (a[0], b[0], gap_y))
                    if gap_y > 30.0:
                        errors += fail("channel between %s and %s is %.1f um wide" % (a[0], b[0], gap_y))
                elif overlap_y > 0 and 0 <= gap_x <= 100:
                    channel_area += overlap_y * gap_x
                    print("channel %s-%s %.1f um" % (a[0], b[0], gap_x))
                    if gap_x > 30.0:
                        errors += fail("channel between %s and %s is %.1f um wide" % (a[0], b[0], gap_x))
        available = core_area - sum((p[3] - p[1]) * (p[4] - p[2]) for p in partitions) - channel_area
    utilization = (logic_area + macro_area) / available if available > 0 else 0.0
    print("utilization %.3f (logic %.0f um2, macros %.0f um2, over %.0f um2)" %
          (utilization, logic_area, macro_area, available))
    if abs(utilization - targets["utilization"]) > targets["utilization_tolerance"]:
        errors += fail("utilization %.3f is not within %.2f of %.2f" %
                       (utilization, targets["utilization_tolerance"], targets["utilization"]))

    # pin sides
    xs = [p[0] for p in die]
    ys = [p[1] for p in die]
    for pin_name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            errors += fail("pin %s is not placed" % pin_name)
            continue
        base = re.sub(r"\[\d+\]$", "", pin_name)
        rule = next((r for r in targets["pin_sides"] if re.fullmatch(r[0], base)), None)
        if rule is None:
            errors += fail("pin %s has no side rule" % pin_name)
            continue
        located = edge_of_point(pin["x"], pin["y"], die)
        side = compass(die, located[0]) if located else None
        if rule[1] is not None and side != rule[1]:
            errors += fail("pin %s is on side %s, not %s" % (pin_name, side, rule[1]))
        if rule[2] == "south_half" and pin["y"] > (min(ys) + max(ys)) / 2:
            errors += fail("pin %s is not in the south half of its edge" % pin_name)
        lane = re.match(r"lane(\d)_", pin_name)
        if level == "dipper_pep" and lane:
            box = next((p for p in partitions if p[0] == "u_lane" + lane.group(1)), None)
            along = pin["y"] if rule[1] in ("W", "E") else pin["x"]
            low, high = (box[2], box[4]) if rule[1] in ("W", "E") else (box[1], box[3])
            if box is None or not low - 50.0 <= along <= high + 50.0:
                errors += fail("pin %s is not beside u_lane%s" % (pin_name, lane.group(1)))

    # scan chains
    sinks = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = masters.get(components.get(instance, {}).get("master", ""), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    output_net = {}
    for net, (instance, pin) in drivers.items():
        output_net[(instance, pin)] = net
    net_of_port = {name: pin["net"] for name, pin in design["pins"].items()}

    def clock_root(instance):
        net = next((n for n, conns in design["nets"].items() if (instance, "CLK") in conns), None)
        for _ in range(64):
            if net is None:
                return None
            port = next((name for name, n in net_of_port.items() if n == net), None)
            if port is not None:
                return port
            driver = drivers.get(net)
            if driver is None:
                return None
            cell = components[driver[0]]
            master = masters[cell["master"]]
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and p in ("A", "CLK")]
            if not inputs:
                return None
            net = next((n for n, conns in design["nets"].items() if (driver[0], inputs[0]) in conns), None)
        return None

    # a spare flop, clock tied off or open, is on no chain
    pin_nets = {connection: net for net, connections in design["nets"].items() for connection in connections}

    def spare_flop(name):
        net = pin_nets.get((name, "CLK"))
        tied = net is None or components.get(drivers.get(net, ("",))[0], {}).get("master") in TIE_CELLS
        return bool(SPARE.match(name)) and tied

    flops = [name for name, c in components.items() if re.match(r"sg13g2_(s?dfrbp|sdf|dfrbpq)", c["master"])]
    spare_flops = {name for name in flops if spare_flop(name)}
    flops = [name for name in flops if name not in spare_flops]
    if spare_flops:
        print("%d spare flops left out of the chains" % len(spare_flops))
    plain = [name for name in flops if not components[name]["master"].startswith("sg13g2_sdf")]
    if plain:
        errors += fail("%d flops are not scan flops, for example %s" % (len(plain), plain[0]))
    seen = set()
    for index, clock in sorted(targets["chains"].items()):
        port = "scan_in[%d]" % index
        if port not in net_of_port:
            errors += fail("no port %s" % port)
            continue
        if level == "dipper_pep" and index < 16:
            continue
        net = net_of_port[port]
        length = 0
        inverted = 0
        last = None
        domains = set()
        for _ in range(CHAIN_LIMIT * 2):
            # the next scan input or the port may sit behind repair buffers and inverter pairs
            frontier = [(net, 0)]
            loads = []
            ends = []
            for _ in range(24):
                following = []
                for current, parity in frontier:
                    port = next((name for name, n in net_of_port.items() if n == current), None)
                    if port is not None and port.startswith("scan_out"):
                        ends.append((current, parity))
                    for instance, pin in sinks.get(current, []):
                        master = components[instance]["master"]
                        if pin == "SCD":
                            loads.append((instance, parity))
                        elif re.match(r"sg13g2_(buf|dlygate|dlyb)", master):
                            following.append((output_net.get((instance, "X")), parity))
                        elif re.match(r"sg13g2_inv", master):
                            following.append((output_net.get((instance, "Y")), 1 - parity))
                frontier = [(n, parity) for n, parity in following if n]
                if not frontier:
                    break
            inverted += sum(parity for _, parity in loads)
            loads = [instance for instance, _ in loads]
            ends = [n for n, parity in ends if not parity] + [n for n, parity in ends if parity]
            if len(loads) > 1:
                errors += fail("chain %d branches to %d scan inputs after %s" % (index, len(loads), last))
                break
            if loads:
                last = loads[0]
                seen.add(last)
                length += 1
                domains.add(clock_root(last))
                net = output_net.get((last, "Q"))
            else:
                net = ends[0] if ends else None
                break
        end_port = next((name for name, n in net_of_port.items() if n == net), None)
        if end_port != "scan_out[%d]" % index:
            errors += fail("chain %d does not end on scan_out[%d] (ends on %s)" % (index, index, end_port))
        if length == 0 or length > CHAIN_LIMIT:
            errors += fail("chain %d has %d flops" % (index, length))
        if domains != {clock}:
            errors += fail("chain %d mixes or misses its clock: %s" % (index, sorted(map(str, domains))))
        if last and "stage1_q" in last:
            errors += fail("chain %d ends on a synchronizer's first stage %s" % (index, last))
        print("chain %d: %d flops on %s, %d inverting links" % (index, length, ",".join(sorted(map(str, domains))), inverted))
    own = [name for name in flops if name not in seen]
    if own:
        errors += fail("%d scan flops are on no chain, for example %s" % (len(own), own[0]))

    # routing layers in the flow's settings
    bottom, top = targets["routing_layers"]
    layers = re.findall(r"set\s+signal_layers\s+(\w+)-(\w+)", settings_text)
    layers += re.findall(r"set_routing_layers\s+.*-signal\s+(\w+)-(\w+)", settings_text)
    if not layers:
        errors += fail("the flow's settings give no signal routing layers")
    for low, high in layers:
        if high != top or low not in ("Metal1", "Metal2"):
            errors += fail("the flow routes signals on %s to %s, not up to %s" % (low, high, top))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--outline", default="standard", choices=sorted(OUTLINES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--keepout", type=float, required=True)
    parser.add_argument("--spares", action="store_true",
                        help="the layout was built with spare cells: every control unit needs a group, "
                             "and the spares 0.5 to 2%% of the level's other cells")
    args = parser.parse_args()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings_text = "\n".join(open(path).read() for path in args.settings)
    start = read_netlist(args.netlist)
    errors = check(args.level, args.outline, design, masters, settings_text, args.keepout, start)
    errors += check_spares(args.level, design, masters, args.spares)
    print("FLOORPLAN %s %s %s" % (args.level, args.outline, "PASS" if errors == 0 else "FAIL (%d)" % errors))
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
