#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def net_entries(path):
    """The NETS section of a DEF as its lines before, the entries by net name, and its lines after."""
    lines = Path(path).read_text().splitlines(keepends=True)
    try:
        start = next(at for at, line in enumerate(lines) if line.startswith("NETS "))
        end = next(at for at in range(start, len(lines)) if lines[at].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"{path}: no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        text = line.strip()
        if text.startswith("- "):
            if current is not None:
                sys.exit(f"{path}: net {current} has no closing semicolon")
            current = text.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"{path}: line outside a net: {text}")
        else:
            entries[current].append(line)
        if current is not None and text.endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"{path}: net {current} is not closed")
    return lines[:start + 1], entries, order, lines[end:]


def pins(entry):
    # connections stand ahead of the first property
    text = "".join(entry)
    return text.split(" + ")[0].count("(")


def routed_wires(entry):
    return any("ROUTED" in line for line in entry)


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of the changed nets into the edited DEF.")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--kind", choices=("reroute", "extend"), required=True, help="the nets of eco_nets.txt to take")
    parser.add_argument("--branches", help="branch nets of the pass, each with the net that it joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the cleared nets are drawn in the pass after the branches
    names, extended, later = [], set(), set()
    for line in Path(args.nets).read_text().splitlines():
        fields = line.split(" ")
        if not ((fields[0] == "reroute" and len(fields) == 2) or (fields[0] == "extend" and len(fields) == 3)):
            sys.exit(f"{args.nets}: line not understood: {line}")
        if fields[0] != args.kind:
            later.add(fields[1])
        elif fields[0] == "reroute":
            names.append(fields[1])
        else:
            extended.add(fields[1])
    head, edited, order, tail = net_entries(args.edited)
    _, routed, _, _ = net_entries(args.routed)
    for name in names:
        if name not in edited or name not in routed:
            sys.exit(f"net {name} is missing from {'the edited' if name not in edited else 'the routed'} DEF")
        edited[name] = routed[name]

    # a branch's wiring joins its net's own as further paths, and the net keeps all it had
    joined = set()
    for line in (Path(args.branches).read_text().splitlines() if args.branches else []):
        branch, name = line.split(" ")
        if name not in extended or branch not in routed or name not in edited:
            sys.exit(f"branch {branch} of {name} is missing from the nets or the DEFs")
        wiring = [text for text in routed[branch] if text.strip().startswith(("+ ROUTED", "NEW"))]
        if not wiring or not routed_wires(edited[name]):
            sys.exit(f"branch {branch} of {name}: no wiring to join")
        wiring = [text.replace("+ ROUTED", "NEW", 1) for text in wiring]
        # a via that the branch drew on its starting pin where the net already has the same one
        own = {text.strip().rstrip(";").strip().replace("+ ROUTED", "NEW", 1) for text in edited[name]}
        wiring = [text for text in wiring if text.strip().rstrip(";").strip() not in own]
        wiring[-1] = wiring[-1].rstrip().rstrip(";").rstrip() + "\n"
        entry = edited[name]
        if entry[-1].strip() == ";":
            entry = entry[:-1]
        else:
            entry = entry[:-1] + [entry[-1].rstrip().rstrip(";").rstrip() + "\n"]
        edited[name] = entry + wiring + ["      ;\n"]
        joined.add(name)
        print(f"{name}: branch of {len(wiring)} paths joined to its wiring")
    if extended - joined:
        sys.exit(f"no branch for {', '.join(sorted(extended - joined))}")
    unrouted = [name for name in order if pins(edited[name]) > 1 and not routed_wires(edited[name])
                and not (args.kind == "extend" and name in later)]
    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(edited[name])
        out.writelines(tail)
    print(f"spliced {len(names)} nets into {args.out}; {len(unrouted)} nets of two or more pins have no wiring")
    for name in unrouted[:10]:
        print(f"  unrouted: {name}")
    return 1 if unrouted else 0


sys.exit(main())
