#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SECTION_TITLE = "Clock gates in the workload"
WINDOW_FIGURES = ("workload_start_ns", "workload_end_ns")
# the samples in the window must span most of it, so that a run cut short fails
MIN_COVERAGE = 0.9


class CheckError(Exception):
    pass


def read_window(log_path):
    found = {}
    try:
        with open(log_path) as log:
            for line in log:
                match = re.match(r"\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
                if match and match.group(1) in WINDOW_FIGURES:
                    try:
                        found[match.group(1)] = float(match.group(2))
                    except ValueError:
                        raise CheckError(f"{log_path}: {match.group(1)} is not a number: {match.group(2)}")
    except OSError as error:
        raise CheckError(f"cannot read the simulation log: {error}")
    missing = [name for name in WINDOW_FIGURES if name not in found]
    if missing:
        raise CheckError(f"{log_path}: no {' or '.join(missing)} line, so the workload window is unknown")
    start, end = (found[name] for name in WINDOW_FIGURES)
    if end <= start:
        raise CheckError(f"{log_path}: workload window {start:.0f} to {end:.0f} ns is empty")
    return start, end


def glob_pattern(glob):
    # '*' stands for any part of one instance name, brackets are literal
    return re.compile("".join("[^.]*" if char == "*" else re.escape(char) for char in glob) + r"\Z")


def read_table(spec_path):
    try:
        with open(spec_path) as spec:
            lines = spec.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the specification: {error}")

    # the section, up to the next heading of any level
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == SECTION_TITLE and re.fullmatch(r"([=\-~^\"'`#*+])\1{3,}", lines[number + 1].strip()):
            start = number + 2
            break
    if start is None:
        raise CheckError(f"{spec_path}: no section titled '{SECTION_TITLE}'")
    end = len(lines)
    for number in range(start, len(lines) - 1):
        underline = lines[number + 1].strip()
        if lines[number].strip() and not lines[number].startswith(" ") \
                and re.fullmatch(r"([=\-~^\"'`#*+])\1{3,}", underline) and len(underline) >= len(lines[number].strip()):
            end = number
            break
    section = lines[start:end]

    # the section's list-table
    table_start = next((number for number, line in enumerate(section) if line.strip().startswith(".. list-table::")), None)
    if table_start is None:
        raise CheckError(f"{spec_path}: section '{SECTION_TITLE}' has no list-table")
    rows = []
    cell_indent = None
    for line in section[table_start + 1:]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        text = line.strip()
        row_match = re.match(r"(\s*)\* - (.*)$", line)
        cell_match = re.match(r"(\s*)- (.*)$", line)
        if row_match:
            rows.append([row_match.group(2)])
            cell_indent = len(row_match.group(1)) + 2
        elif cell_match and rows and len(cell_match.group(1)) == cell_indent:
            rows[-1].append(cell_match.group(2))
        elif text.startswith(":") and not rows:
            continue
        elif rows:
            rows[-1][-1] += " " + text
        else:
            raise CheckError(f"{spec_path}: cannot read table line '{text}'")
    if len(rows) < 2:
        raise CheckError(f"{spec_path}: the table of '{SECTION_TITLE}' has no rows")

    header = [cell.strip().lower() for cell in rows[0]]
    try:
        gates_column = next(index for index, name in enumerate(header) if name.startswith("gate"))
        bound_column = next(index for index, name in enumerate(header) if name.startswith("bound"))
    except StopIteration:
        raise CheckError(f"{spec_path}: the table's header needs a Gates and a Bound column, not {rows[0]}")

    table = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{spec_path}: table row {row} has {len(row)} cells, the header {len(header)}")
        globs = re.findall(r"``([^`]+)``", row[gates_column])
        if not globs or re.sub(r"``[^`]+``|[,\s]|\band\b", "", row[gates_column]):
            raise CheckError(f"{spec_path}: cannot read the gates of row '{row[gates_column]}'")
        bound_match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*%\s*", row[bound_column])
        if not bound_match:
            raise CheckError(f"{spec_path}: bound '{row[bound_column]}' is not a percentage")
        table.append({"globs": globs, "patterns": [glob_pattern(glob) for glob in globs],
                      "bound": float(bound_match.group(1)), "gates": [], "matched": set()})
    return table


def read_counts(counts_path, scope):
    samples = defaultdict(list)
    try:
        with open(counts_path) as counts:
            for number, line in enumerate(counts, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                try:
                    if len(fields) != 4:
                        raise ValueError
                    time_ns, path, clock_edges, gated_edges = float(fields[0]), fields[1], int(fields[2]), int(fields[3])
                except ValueError:
                    raise CheckError(f"{counts_path}:{number}: cannot read '{line.strip()}'")
                if not path.startswith(scope + "."):
                    raise CheckError(f"{counts_path}:{number}: gate {path} lies outside {scope}")
                # the last name is the counter's own instance
                gate = path[len(scope) + 1:].rpartition(".")[0]
                if not gate:
                    raise CheckError(f"{counts_path}:{number}: no gate instance in {path}")
                samples[gate].append((time_ns, clock_edges, gated_edges))
    except OSError as error:
        raise CheckError(f"cannot read the gate counts: {error}")
    if not samples:
        raise CheckError(f"{counts_path}: no gate counts")
    return samples


def window_duty(gate, gate_samples, start, end):
    inside = sorted(sample for sample in gate_samples if start <= sample[0] <= end)
    if len(inside) < 2:
        raise CheckError(f"{gate}: fewer than two samples inside the window")
    first, last = inside[0], inside[-1]
    if last[0] - first[0] < MIN_COVERAGE * (end - start):
        raise CheckError(f"{gate}: samples cover {first[0]:.0f} to {last[0]:.0f} ns of the window only")
    clock_edges = last[1] - first[1]
    gated_edges = last[2] - first[2]
    if clock_edges <= 0:
        raise CheckError(f"{gate}: its clock did not toggle in the window")
    return 100.0 * gated_edges / clock_edges, (first[0], last[0])


def main():
    parser = argparse.ArgumentParser(description="clock gate duty in the workload window against the specification")
    parser.add_argument("--counts", required=True, help="edge counts written by the bound gate counter")
    parser.add_argument("--log", required=True, help="simulation log with the workload window figures")
    parser.add_argument("--spec", required=True, help="specification with the table of bounds")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design top in the bench")
    args = parser.parse_args()

    try:
        start, end = read_window(args.log)
        table = read_table(args.spec)
        samples = read_counts(args.counts, args.scope)
        duties = {}
        spans = set()
        for gate, gate_samples in samples.items():
            duties[gate], span = window_duty(gate, gate_samples, start, end)
            spans.add(span)
    except CheckError as error:
        print(f"GATE ACTIVITY FAIL: {error}")
        return 1

    failures = []
    for gate in sorted(duties):
        rows = []
        for row in table:
            matched = [glob for glob, pattern in zip(row["globs"], row["patterns"]) if pattern.match(gate)]
            if matched:
                rows.append(row)
                row["matched"].update(matched)
        if not rows:
            failures.append(f"gate {gate} matches no row of the table")
        elif len(rows) > 1:
            failures.append(f"gate {gate} matches {len(rows)} rows: " + "; ".join(", ".join(row["globs"]) for row in rows))
        else:
            rows[0]["gates"].append(gate)

    # report
    print(f"workload window {start:.0f} to {end:.0f} ns, counted from "
          + ", ".join(f"{first:.0f} to {last:.0f} ns" for first, last in sorted(spans)) + f", {len(duties)} gates")
    label_width = max(len(glob) for row in table for glob in row["globs"])
    print(f"{'gates':<{label_width}} {'count':>5} {'min %':>7} {'mean %':>7} {'max %':>7} {'bound %':>7}")
    for row in table:
        gates = row["gates"]
        for glob in row["globs"]:
            if glob not in row["matched"]:
                failures.append(f"{glob} matches no gate")
        if not gates:
            status = "FAIL"
            figures = f"{'-':>7} {'-':>7} {'-':>7}"
        else:
            values = [duties[gate] for gate in gates]
            over = [gate for gate in gates if duties[gate] > row["bound"]]
            for gate in over:
                failures.append(f"gate {gate}: duty {duties[gate]:.3f}% above its bound of {row['bound']:g}%")
            status = "FAIL" if over or row["matched"] != set(row["globs"]) else "pass"
            figures = f"{min(values):7.3f} {sum(values) / len(values):7.3f} {max(values):7.3f}"
        for number, glob in enumerate(row["globs"]):
            if number + 1 < len(row["globs"]):
                print(glob)
            else:
                print(f"{glob:<{label_width}} {len(gates):>5} {figures} {row['bound']:7g}  {status}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print("GATE ACTIVITY FAIL")
        return 1
    print("GATE ACTIVITY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
