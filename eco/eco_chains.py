#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
from scan_order import Failure, Level, read_eco_edit, read_module, read_report, readable  # noqa: E402

HEADER = "chain clock length first last"


def partition_chains(netlist, report):
    module = read_module(netlist, {})
    inner = Level(module, {}, "scan_in", "scan_out", "*stage1_q*")
    inner.trace()
    inner.compare(read_report(report))
    if inner.failures:
        raise Failure(f"{netlist}: {inner.failures[0]}")
    chains = {index: {"complete": chain["complete"], "length": chain["length"],
                      "inversions": chain["inversions"],
                      "clock": chain.get("clock", "-") if len(chain["clocks"] - {"-"}) == 1 else None}
              for index, chain in inner.chains.items()}
    return module.name, {"directions": module.directions, "ranges": module.ranges, "chains": chains}


def main():
    parser = argparse.ArgumentParser(description="Chain report of the ECO layout, from the start layout's "
                                                 "report and the ECO's record of where the register joins.")
    parser.add_argument("--chains", required=True, help="the start layout's chain report")
    parser.add_argument("--netlist", required=True, help="the start layout's final netlist")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--edit", required=True, help="the ECO's edit report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if Path(arguments.out).exists():
        Path(arguments.out).unlink()
    try:
        roles, stitched = read_eco_edit(arguments.edit)
        mark = roles["mark_flop"]
        following = roles["chain_next"]
        report = read_report(arguments.chains)
        partitions = dict(partition_chains(netlist, chains) for netlist, chains in arguments.partition)

        # the chains of the start layout, which the ECO netlist is never traced for
        level = Level(read_module(arguments.netlist, partitions), partitions, "scan_in", "scan_out", "*stage1_q*")
        level.trace()
        level.compare(report)
        if level.failures:
            raise Failure(f"{arguments.netlist}: {level.failures[0]}")
        holding = [index for index, chain in level.chains.items() if following in chain["flops"]]
        if len(holding) != 1:
            raise Failure(f"{following} is on {len(holding)} chains of {arguments.netlist}, not on one")
        index = holding[0]
        if mark in level.chains[index]["flops"]:
            raise Failure(f"{mark} is already on chain {index} of {arguments.netlist}")
        name = next(name for name in level.pins if readable(name) == following)
        scan_in = level.pins[name].get("SCD")
        if scan_in is None or readable(scan_in) != roles["scan_in"]:
            raise Failure(f"{following}/SCD is on {readable(scan_in) if scan_in else 'no net'} in "
                          f"{arguments.netlist}, the edit report names {roles['scan_in']}")
    except Failure as failure:
        print(f"ECO CHAINS FAIL: {failure}")
        return 1

    # names stay escaped as the scan stage wrote them
    lines = [HEADER]
    for line in Path(arguments.chains).read_text().splitlines()[1:]:
        fields = line.split()
        if int(fields[0]) == index:
            fields[2] = str(int(fields[2]) + 1)
            if report[index]["first"] == following:
                fields[3] = re.sub(r"([\[\]])", r"\\\1", mark)
        lines.append(" ".join(fields))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco chains: {mark} ahead of {following} on chain {index}, "
          f"now {report[index]['length'] + 1} flops, in {arguments.out}")
    # The report states the chains as the design needs them, so a layout built without the stitch
    # still fails every scan check against it.
    if not stitched:
        print(f"eco chains: note that the edit report says {mark} was left off the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
