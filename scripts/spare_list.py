#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_(?P<unit>[a-z]+(?:_[a-z]+)*)_(?P<group>\d+)_(?P<part>\d+|tie_(?P<level>lo|hi)_\d+)$")
TIE_OUTPUTS = {("sg13g2_tielo", "L_LO"): "lo", ("sg13g2_tiehi", "L_HI"): "hi"}
FLOP = re.compile(r"sg13g2_s?df\w+$")
# a spare flop joins no clock tree and is never reset
FLOP_LEVELS = {"CLK": "lo", "RESET_B": "hi"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise Failure(f"{path} has no DESIGN or UNITS")
    scale = float(units.group(1))
    components = {}
    masters = {}
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS", path)):
        masters[name] = master
        if not SPARE.match(name):
            continue
        place = PLACEMENT.search(rest)
        components[name] = {"master": master, "status": place.group(1) if place else "unplaced",
                            "x": int(place.group(2)) / scale if place else None,
                            "y": int(place.group(3)) / scale if place else None,
                            "orientation": place.group(4) if place else "-"}

    # nets that touch a spare, with their connections
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        if "spare_" not in entry:
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = CONNECTION.findall(match.group(2).split("+")[0])
    return design.group(1), components, masters, nets


def read_pins(paths):
    pins = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no file {path}")
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins.setdefault(macro, {})[pin] = direction.group(1) if direction else ""
    return pins


def check(components, masters, nets, pins, reference):
    problems = []
    if not components:
        problems.append("no spare cells in the layout")
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    # the level that each tie net holds
    held = {}
    for net, connections in nets.items():
        drivers = [(instance, pin) for instance, pin in connections
                   if pins.get(masters.get(instance), {}).get(pin) == "OUTPUT"]
        levels = {TIE_OUTPUTS.get((masters[instance], pin)) for instance, pin in drivers}
        if len(drivers) == 1 and None not in levels:
            held[net] = levels.pop()

    for name, component in sorted(components.items()):
        master = component["master"]
        if component["status"] == "unplaced":
            problems.append(f"{name} ({master}) is not placed")
        if master not in pins:
            problems.append(f"{name}: no LEF for {master}")
            continue
        match = SPARE.match(name)
        if match.group("level"):
            if (master, "L_LO" if match.group("level") == "lo" else "L_HI") not in TIE_OUTPUTS:
                problems.append(f"{name} is named a tie cell but is a {master}")
            continue
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    problems.append(f"{name}/{pin} drives {net}, so the spare is in use")
                continue
            level = held.get(net)
            if level is None:
                problems.append(f"{name}/{pin} is not tied" + (f" (net {net})" if net else " (open)"))
            elif FLOP.match(master) and pin in FLOP_LEVELS and level != FLOP_LEVELS[pin]:
                problems.append(f"{name}/{pin} is tied {level}, not {FLOP_LEVELS[pin]}")

    # every group numbered from 0 without a gap, with tie cells of its own
    groups = defaultdict(list)
    ties = defaultdict(int)
    for name in components:
        match = SPARE.match(name)
        key = (match.group("unit"), int(match.group("group")))
        if match.group("level"):
            ties[key] += 1
        else:
            groups[key].append(int(match.group("part")))
    for (unit, group), parts in sorted(groups.items()):
        missing = sorted(set(range(max(parts) + 1)) - set(parts))
        if missing:
            problems.append(f"spare group {unit} {group} lacks cells {' '.join(map(str, missing))}")
        if not ties[(unit, group)]:
            problems.append(f"spare group {unit} {group} has no tie cell")

    if reference is not None:
        for name, component in sorted(reference.items()):
            if name not in components:
                problems.append(f"{name} ({component['master']}) of the placed layout is missing")
            elif components[name]["master"] != component["master"]:
                problems.append(f"{name} is a {components[name]['master']}, a {component['master']} when placed")
    return problems


def write_list(path, design, source, components):
    rows = [("instance", "cell", "unit", "group", "role", "x_um", "y_um", "orientation")]
    counts = defaultdict(lambda: [0, 0, 0])
    for name, component in sorted(components.items(), key=lambda item: spare_key(item[0])):
        match = SPARE.match(name)
        role = f"tie_{match.group('level')}" if match.group("level") else \
            "flop" if FLOP.match(component["master"]) else "gate"
        counts[(match.group("unit"), int(match.group("group")))][{"gate": 0, "flop": 1}.get(role, 2)] += 1
        rows.append((name, component["master"], match.group("unit"), match.group("group"), role,
                     f"{component['x']:.2f}", f"{component['y']:.2f}", component["orientation"]))
    summary = [("unit", "group", "gates", "flops", "ties")]
    summary += [(unit, str(group), *map(str, figures)) for (unit, group), figures in sorted(counts.items())]
    gates = sum(figures[0] for figures in counts.values())
    flops = sum(figures[1] for figures in counts.values())
    ties = sum(figures[2] for figures in counts.values())
    lines = [f"spare cells of {design}, from {source}", "",
             f"{gates} gates and {flops} scan flip-flops in {len(counts)} groups, with {ties} tie cells. "
             "Every input is tied low through a tie cell of its group, and the flip-flops' RESET_B high, so "
             "that their clocks join no tree. Outputs are open. The place is the lower left corner of the "
             "cell in um, as the DEF gives it.", ""]
    lines += columns(summary) + [""] + columns(rows)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return gates, flops, ties, len(counts)


def spare_key(name):
    match = SPARE.match(name)
    part = match.group("part")
    return (match.group("unit"), int(match.group("group")), part.startswith("tie"),
            int(part.rsplit("_", 1)[-1]), part)


def columns(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Hand-off list of a level's spare cells, from its final DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the standard cells")
    parser.add_argument("--reference", help="the DEF after placement, whose spares must all be in the final one")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if Path(arguments.out).exists():
        Path(arguments.out).unlink()
    try:
        design, components, masters, nets = read_def(arguments.def_file)
        reference = read_def(arguments.reference)[1] if arguments.reference else None
        problems = check(components, masters, nets, read_pins(arguments.lef), reference)
    except Failure as failure:
        problems = [str(failure)]
    for problem in problems[:40]:
        print(f"SPARE LIST FAIL: {problem}")
    if problems:
        if len(problems) > 40:
            print(f"SPARE LIST FAIL: {len(problems) - 40} more")
        return 1
    gates, flops, ties, groups = write_list(arguments.out, design, arguments.def_file, components)
    print(f"{design}: {gates} spare gates and {flops} spare flops in {groups} groups, {ties} tie cells, "
          f"listed in {arguments.out}")
    print("SPARE LIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
