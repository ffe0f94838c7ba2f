#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# corner factors on capacitance, as the sign-off extraction scales the rules' nominal values
CORNER_FACTORS = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
UNITS = {"PF": 1.0, "FF": 1e-3}


def stop(message):
    print(f"FILL PARASITICS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def capacitance_unit(path, line):
    fields = line.split()
    if len(fields) != 3 or fields[2] not in UNITS:
        stop(f"{path}: capacitance unit not understood: {line.strip()}")
    return float(fields[1]) * UNITS[fields[2]]


def net_totals(path):
    """Total capacitance of every net in pF, by net name."""
    if not Path(path).is_file():
        stop(f"no file {path}")
    names, totals, unit, in_map = {}, {}, None, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = capacitance_unit(path, line)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    stop(f"{path}: net line not understood: {line.strip()}")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * unit
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    in_map = False
                    continue
                names[fields[0]] = fields[1]
    if not totals:
        stop(f"{path} holds no net")
    return totals


def fill_increments(without_fill, with_fill):
    before, after = net_totals(without_fill), net_totals(with_fill)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        stop(f"the two extractions hold different nets, such as {missing[:5]}")
    return {name: after[name] - before[name] for name in before}, before


def patch_net(lines, increment):
    """Add the increment (in the file's numbers) to a net's ground capacitances, in proportion to them."""
    header = lines[0].split()
    start = lines.index("*CAP\n") if "*CAP\n" in lines else None
    end = lines.index("*RES\n") if "*RES\n" in lines else len(lines) - 1
    grounded = []
    if start is not None:
        for at in range(start + 1, end):
            fields = lines[at].split()
            if len(fields) == 3:
                grounded.append((at, fields))
    ground_sum = sum(float(fields[2]) for _, fields in grounded)
    if grounded and ground_sum > 0:
        for at, fields in grounded:
            value = float(fields[2])
            fields[2] = f"{max(0.0, value + increment * value / ground_sum):.6g}"
            lines[at] = " ".join(fields) + "\n"
    elif increment > 0:
        connection = next((line.split()[1] for line in lines if line.startswith(("*I ", "*P "))), None)
        if connection is None:
            return lines, 0.0
        entry = f"{len(lines)} {connection} {increment:.6g}\n"
        if start is None:
            lines[end:end] = ["*CAP\n", entry]
        else:
            lines.insert(end, entry)
    else:
        return lines, 0.0
    header[2] = f"{max(0.0, float(header[2]) + increment):.6g}"
    lines[0] = " ".join(header) + "\n"
    return lines, increment


def patch(base, output, increments):
    """Copy a corner's SPEF with each net's fill increment added, in the nominal pF that its numbers carry."""
    if not Path(base).is_file():
        stop(f"no file {base}")
    names, in_map, net, patched, added = {}, False, None, 0, 0.0
    unit = None
    with open(base) as source, open(output, "w") as target:
        for line in source:
            if net is not None:
                net.append(line)
                if line.startswith("*END"):
                    name = names.get(net[0].split()[1], net[0].split()[1])
                    if name not in increments:
                        stop(f"{base}: net {name} is not in the fill extraction")
                    net, done = patch_net(net, increments[name])
                    patched += 1 if done else 0
                    added += done
                    target.writelines(net)
                    net = None
                continue
            if line.startswith("*C_UNIT"):
                unit = capacitance_unit(base, line)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                net = [line]
                continue
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                else:
                    in_map = False
            target.write(line)
    if net is not None:
        stop(f"{base} ends inside a net")
    if unit is None or patched == 0:
        stop(f"{base}: nothing patched")
    return patched, added


def corners(raw, level, directory, note, suffix=""):
    """Corner SPEFs of the level from one extraction, capacitance scaled, with a header comment."""
    if not Path(raw).is_file():
        stop(f"no file {raw}")
    text = Path(raw).read_text()
    if "*C_UNIT 1 PF\n" not in text:
        stop(f"{raw}: expected the extraction in 1 PF units")
    for corner, factor in CORNER_FACTORS.items():
        comment = (f"// {level}, {corner} corner: capacitance of the extraction rules' nominal values times "
                   f"{factor:.2f}\n// {note}\n")
        target = Path(directory) / f"{level}_{corner}{suffix}.spef"
        target.write_text(comment + text.replace("*C_UNIT 1 PF\n", f"*C_UNIT {factor:g} PF\n", 1))
        print(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Parasitics of a level with its metal fill.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("corners", help="corner SPEFs from one extraction")
    write.add_argument("--raw", required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--out-dir", required=True)
    write.add_argument("--note", required=True)
    write.add_argument("--suffix", default="")
    add = commands.add_parser("patch", help="a corner SPEF with the fill's increment of every net")
    add.add_argument("--without-fill", required=True)
    add.add_argument("--with-fill", required=True)
    add.add_argument("--base", required=True, action="append")
    add.add_argument("--out", required=True, action="append")
    add.add_argument("--nets", required=True, help="table of the nets that gained the most")
    add.add_argument("--level", required=True)
    arguments = parser.parse_args()

    if arguments.command == "corners":
        corners(arguments.raw, arguments.level, arguments.out_dir, arguments.note, arguments.suffix)
        return 0

    if len(arguments.base) != len(arguments.out):
        stop("give one --out for each --base")
    increments, before = fill_increments(arguments.without_fill, arguments.with_fill)
    total_before = sum(before.values())
    total_added = sum(increments.values())
    lowered = sum(1 for value in increments.values() if value < 0)
    with open(arguments.nets, "w") as table:
        table.write(f"level {arguments.level}: {len(increments)} nets, {1000 * total_before:.1f} fF without fill, "
                    f"{1000 * total_added:+.1f} fF with it ({100 * total_added / total_before:+.1f}%), "
                    f"{lowered} nets lower\n")
        table.write(f"{'net':60} {'without fF':>10} {'added fF':>9} {'added %':>8}\n")
        for name in sorted(increments, key=increments.get, reverse=True)[:10]:
            share = 100 * increments[name] / before[name] if before[name] else 0.0
            table.write(f"{name:60} {1000 * before[name]:10.2f} {1000 * increments[name]:9.2f} {share:8.1f}\n")
    for base, output in zip(arguments.base, arguments.out):
        patched, added = patch(base, output, increments)
        print(f"{output}: {patched} nets patched, {1000 * added:.1f} fF added at nominal")
    return 0


sys.exit(main())
