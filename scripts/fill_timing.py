#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SLACK = re.compile(r"^(setup|hold)\s+(\S+)\s+slack\s+(-?[\d.]+)\s+(ok|FAIL)$")
CLOCK = re.compile(r"^clock\s+(\S+)\s+insertion\s+(-?[\d.]+) \(at most [\d.]+\)\s+skew\s+(-?[\d.]+) \(at most [\d.]+\)\s+(ok|FAIL)$")


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def read_report(path, corner, mode, problems):
    """Slack of each check and clock, and the clock lines, of one flat timing report."""
    slacks, clocks = {}, {}
    if not path.is_file():
        problems.append(f"no report {path}")
        return slacks, clocks
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner} mode {mode}":
        problems.append(f"{path}: header is not 'corner {corner} mode {mode}'")
    for line in lines[1:]:
        if line.startswith("parasitics "):
            continue
        if line.startswith("unannotated drivers with loads: "):
            if line.split(": ")[1] != "0":
                problems.append(f"{path}: {line}")
            continue
        found = SLACK.match(line)
        if found:
            slacks[(found.group(1), found.group(2))] = float(found.group(3))
            continue
        found = CLOCK.match(line)
        if found:
            clocks[found.group(1)] = (float(found.group(2)), float(found.group(3)), found.group(4))
            continue
        problems.append(f"{path}: line not understood: {line}")
    if not slacks:
        problems.append(f"{path}: no slack lines")
    return slacks, clocks


def main():
    parser = argparse.ArgumentParser(description="Flat timing with and without the metal fill, compared.")
    parser.add_argument("--dir", required=True, help="folder of the flat reports and net tables")
    parser.add_argument("--lane-run", required=True, help="sign-off run folder of pep_lane")
    parser.add_argument("--top-run", required=True, help="sign-off run folder of dipper_pep")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FILE",
                        help="a layout file that the sign-off run of the level must have read")
    arguments = parser.parse_args()
    folder = Path(arguments.dir)
    runs = {"pep_lane": Path(arguments.lane_run), "dipper_pep": Path(arguments.top_run)}
    problems = []
    for level, run in runs.items():
        if not run.is_dir():
            problems.append(f"no sign-off run {run} of {level}")

    # the sign-off parasitics must be of the layout that was filled
    for entry in arguments.layout:
        level, _, name = entry.partition("=")
        if level not in runs:
            problems.append(f"no sign-off run for level {level} of {name}")
            continue
        report = runs[level] / "report.json"
        if not report.is_file() or not Path(name).is_file():
            problems.append(f"no {report} or no {name}")
            continue
        inputs = json.loads(report.read_text()).get("inputs", {})
        if name not in inputs:
            problems.append(f"{report} does not list {name} among its inputs")
        elif inputs[name] != sha256(name):
            problems.append(f"{name} has changed since the sign-off run of {level}")

    rows, clock_rows = [], []
    for corner in CORNERS:
        for mode in MODES:
            without, _ = read_report(folder / f"flat_without_{corner}_{mode}.rpt", corner, mode, problems)
            within, clocks = read_report(folder / f"flat_with_{corner}_{mode}.rpt", corner, mode, problems)
            if set(without) != set(within):
                problems.append(f"{corner} {mode}: the two runs time different clocks")
            for key in sorted(within):
                check, clock = key
                before = without.get(key)
                rows.append((check, clock, mode, corner, before, within[key]))
                if within[key] < 0:
                    problems.append(f"{check} {clock} {mode} {corner}: slack {within[key]:.3f} ns with fill")
            for clock, (insertion, skew, verdict) in sorted(clocks.items()):
                clock_rows.append((clock, mode, corner, insertion, skew))
                if verdict != "ok":
                    problems.append(f"{clock} {mode} {corner}: insertion {insertion:.3f} or skew {skew:.3f} over limit")

    print("worst slack per clock, ns: sign-off parasitics without fill, and with every net's fill increment")
    print(f"{'check':6} {'clock':10} {'mode':6} {'corner':6} {'without':>8} {'with':>8} {'change':>8}")
    for check, clock, mode, corner, before, after in rows:
        change = f"{after - before:+8.3f}" if before is not None else "       -"
        shown = f"{before:8.3f}" if before is not None else "       -"
        print(f"{check:6} {clock:10} {mode:6} {corner:6} {shown} {after:8.3f} {change}")
    print()
    print("flat clock insertion and skew with fill, ns")
    for clock, mode, corner, insertion, skew in clock_rows:
        print(f"{clock:10} {mode:6} {corner:6} insertion {insertion:6.3f}  skew {skew:6.3f}")
    print()
    for level in ("pep_lane", "dipper_pep"):
        table = folder / f"{level}_nets.txt"
        if not table.is_file():
            problems.append(f"no net table {table}")
            continue
        print(f"nets that gained the most capacitance from the fill, nominal corner")
        print(table.read_text())

    for problem in problems:
        print(f"FAIL {problem}")
    print("FILL TIMING FAIL" if problems else "FILL TIMING PASS")
    return 1 if problems else 0


sys.exit(main())
