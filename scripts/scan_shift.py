#!/usr/bin/env python3
"""Shift delay of every scan chain in a gate-level run, against the chain reports of placement."""

import argparse
import sys
from pathlib import Path

# a delay is accepted only over this many compared bits, so a random match cannot pass
MIN_WINDOW = 256


class CheckError(Exception):
    pass


def read_chain_report(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"chain report {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise CheckError(f"{path}: no chain header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        index = int(fields[0])
        if index in chains:
            raise CheckError(f"{path}:{number}: chain {index} given twice")
        chains[index] = (fields[1], int(fields[2]))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def expected_chains(report, partitions):
    chains = read_chain_report(report)
    for partition_report, copies in partitions:
        inner = read_chain_report(partition_report)
        width = max(inner) + 1
        for copy in range(copies):
            for index, (clock, length) in inner.items():
                outer = copy * width + index
                if outer in chains:
                    raise CheckError(f"chain {outer} is both the level's own and a partition's")
                # the partition's lane clock is the top's lane clock of the same number
                if clock == "lane_clk":
                    clock = f"lane{copy}_clk"
                chains[outer] = (clock, length)
    return chains


def read_dump(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"shift record {path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) != 4 or header[0] != "chains" or header[2] != "cycles" \
            or not header[1].isdigit() or not header[3].isdigit():
        raise CheckError(f"{path}: no header")
    count, cycles = int(header[1]), int(header[3])
    if lines[-1] != "end":
        raise CheckError(f"{path}: the run ended before its last cycle")
    rows = lines[1:-1]
    if len(rows) != cycles:
        raise CheckError(f"{path}: {len(rows)} cycles recorded, {cycles} announced")
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    for number, row in enumerate(rows, start=2):
        fields = row.split()
        if len(fields) != 2 or len(fields[0]) != count or len(fields[1]) != count \
                or set(fields[0]) - set("01") or set(fields[1]) - set("01xz"):
            raise CheckError(f"{path}:{number}: unparsed line '{row}'")
        # chain 0 is the rightmost bit
        for chain in range(count):
            inputs[chain].append(fields[0][count - 1 - chain])
            outputs[chain].append(fields[1][count - 1 - chain])
    return inputs, outputs


def shift_delay(bits_in, bits_out):
    cycles = len(bits_in)
    for delay in range(1, cycles - MIN_WINDOW + 1):
        if all(bits_out[cycle] == bits_in[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def judge(expected, bits_in, bits_out):
    cycles = len(bits_in)
    if expected + MIN_WINDOW > cycles:
        return None, f"run of {cycles} cycles too short for {expected} flops"
    measured = shift_delay(bits_in, bits_out)
    if measured == expected:
        return measured, ""
    if measured is not None:
        return measured, "shift delay differs from the reported length"
    unknown = [cycle for cycle in range(expected, cycles) if bits_out[cycle] not in "01"]
    if unknown:
        return measured, f"scan_out unknown in {len(unknown)} of {cycles - expected} cycles, first at cycle {unknown[0]}"
    wrong = sum(bits_out[cycle] != bits_in[cycle - expected] for cycle in range(expected, cycles))
    return measured, f"{wrong} of {cycles - expected} bits wrong at the expected delay"


def check_level(name, run, report, partitions):
    rows = []
    notes = []
    try:
        chains = expected_chains(report, partitions)
    except CheckError as error:
        return [(name, "-", "-", "-", "-", "FAIL", str(error))]

    run = Path(run)
    status_file = run / "sim.status"
    status = status_file.read_text().strip() if status_file.is_file() else "missing"
    inputs = outputs = None
    if status != "0":
        notes.append(f"simulation exit status {status}")
        log = run / "sim.log"
        if log.is_file():
            notes.extend(log.read_text(errors="replace").splitlines()[-8:])
    else:
        try:
            inputs, outputs = read_dump(run / "shift.dump")
        except CheckError as error:
            notes.append(str(error))

    for note in notes:
        print(f"{name}: {note}")

    simulated = len(inputs) if inputs is not None else 0
    for index in sorted(set(chains) | set(range(simulated))):
        if index not in chains:
            rows.append((name, index, "-", "-", "-", "FAIL", "chain simulated but not in the report"))
            continue
        clock, expected = chains[index]
        if inputs is None:
            rows.append((name, index, clock, expected, "-", "FAIL", "no simulation result"))
            continue
        if index >= simulated:
            rows.append((name, index, clock, expected, "-", "FAIL", "chain missing from the run"))
            continue
        measured, reason = judge(expected, inputs[index], outputs[index])
        verdict = "pass" if not reason else "FAIL"
        rows.append((name, index, clock, expected, "none" if measured is None else measured,
                     verdict, reason))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, required=True,
                        metavar=("NAME", "RUN_DIR", "CHAINS"),
                        help="a level, the folder of its run and its chain report")
    parser.add_argument("--partition", action="append", nargs=3, default=[],
                        metavar=("LEVEL", "CHAINS", "COPIES"),
                        help="a partition's chain report, copied into the level's chains 4K+i")
    args = parser.parse_args()

    rows = []
    for name, run, report in args.level:
        partitions = [(chains, int(copies)) for level, chains, copies in args.partition if level == name]
        rows.extend(check_level(name, run, report, partitions))

    print(f"{'level':<12} {'chain':>5} {'clock':<10} {'expected':>8} {'measured':>8}  verdict")
    for name, index, clock, expected, measured, verdict, reason in rows:
        line = f"{name:<12} {index!s:>5} {clock:<10} {expected!s:>8} {measured!s:>8}  {verdict}"
        print(f"{line}  {reason}" if reason else line)
    failed = sum(row[5] != "pass" for row in rows)
    print(f"{len(rows) - failed} passed, {failed} failed")
    if failed or not rows:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
