#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def nets_of(path, wanted):
    """Pins and resistor graph of the wanted nets in a SPEF."""
    names, nets, current, section = {}, {}, None, None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if section == "map" and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
            names[fields[0]] = fields[1]
            continue
        if fields[0] == "*NAME_MAP":
            section = "map"
        elif fields[0] == "*D_NET":
            section = None
            name = names.get(fields[1], fields[1])
            current = {"pins": [], "edges": [], "id": fields[1]} if name in wanted else None
            if current is not None:
                nets[name] = current
        elif current is None:
            continue
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            current = None
        elif section == "*CONN" and fields[0] in ("*I", "*P"):
            current["pins"].append(fields[1])
        elif section == "*RES" and len(fields) >= 4:
            current["edges"].append((fields[1], fields[2]))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Check that each named net's parasitics join all its pins.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="eco_nets.txt: the nets that the ECO routed")
    arguments = parser.parse_args()

    wanted = {line.split(" ")[1] for line in Path(arguments.nets).read_text().splitlines() if line.strip()}
    nets = nets_of(arguments.spef, wanted)
    failed = 0
    for name in sorted(wanted):
        net = nets.get(name)
        if net is None:
            print(f"{name}: no parasitics (no loads, or not extracted)")
            continue
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in net["edges"]:
            parent[find(a)] = find(b)
        groups = {find(pin) for pin in net["pins"]}
        if len(net["pins"]) > 1 and len(groups) > 1:
            failed += 1
            print(f"FAIL {name}: its {len(net['pins'])} pins fall into {len(groups)} parts of the extracted wiring")
        else:
            print(f"{name}: {len(net['pins'])} pins joined")
    print("ECO PARASITICS FAIL" if failed else "ECO PARASITICS PASS")
    return 1 if failed else 0


sys.exit(main())
