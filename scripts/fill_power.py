#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_power_grid import InputError, RAILS, SHARES, TOTAL_PCT, read_drops

GROUPS = ("top", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
PARTS = ("internal", "switching", "leakage")
LINE = re.compile(r"(\S+)\s+internal\s+(\S+)\s+switching\s+(\S+)\s+leakage\s+(\S+)$")


def read_power(path):
    if not os.path.isfile(path):
        raise InputError("no power report %s" % path)
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("instances "):
                continue
            match = LINE.match(line)
            if not match or match.group(1) not in GROUPS:
                raise InputError("%s:%d: line not understood: %r" % (path, number, line))
            power[match.group(1)] = dict(zip(PARTS, (float(value) for value in match.groups()[1:])))
    missing = [group for group in GROUPS if group not in power]
    if missing:
        raise InputError("%s has no line for %s" % (path, ", ".join(missing)))
    return power


def signoff_power(path, level):
    report = json.load(open(path))
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise InputError("%s has no power figure" % path)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--without", required=True)
    parser.add_argument("--with", dest="with_fill", required=True)
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--core-period", type=float, help="core clock period in ns that the runs must have timed")
    args = parser.parse_args()

    try:
        without = read_power(args.without)
        with_fill = read_power(args.with_fill)
        runs = {"pep_lane": args.lane_run, "dipper_pep": args.top_run}
        drops = {level: read_drops(os.path.join(run, "report.json"), level, args.core_period)
                 for level, run in runs.items()}
        figures = {level: signoff_power(os.path.join(run, "report.json"), level) for level, run in runs.items()}
    except (InputError, OSError, ValueError) as error:
        print("FILL POWER FAIL: %s" % error)
        return 1

    failed = False
    print("power at the typical corner, vectorless, in mW: without fill, with fill")
    print("%-8s %10s %10s %10s %10s %8s" % ("group", "switching", "with", "total", "with", "change"))
    ratio = {}
    for group in GROUPS:
        before = sum(without[group].values()) * 1e3
        after = sum(with_fill[group].values()) * 1e3
        print("%-8s %10.3f %10.3f %10.3f %10.3f %+7.2f%%" % (group, without[group]["switching"] * 1e3,
              with_fill[group]["switching"] * 1e3, before, after, 100.0 * (after / before - 1.0)))
        ratio[group] = after / before
        if after < before:
            print("FAIL %s: power with fill is lower, so the parasitics are not the pair that was asked for" % group)
            failed = True
    for group in GROUPS:
        if abs(ratio[group] - 1.0) < 1e-6:
            print("FAIL %s: the parasitics with fill add nothing" % group)
            failed = True
    level_ratio = {"pep_lane": max(ratio[group] for group in GROUPS if group != "top"), "dipper_pep": ratio["top"]}

    print()
    print("sign-off power scaled by the level's ratio, mW (the sign-off workload has other activity)")
    for level in ("pep_lane", "dipper_pep"):
        print("%-10s %8.2f -> %8.2f" % (level, figures[level], figures[level] * level_ratio[level]))

    # a static drop scales with the current drawn, so each level's worst drop scales with its power
    print()
    print("static drop with fill, in % of the supply, each level's sign-off drop scaled by its ratio")
    for rail in RAILS:
        total = 0.0
        for level in ("pep_lane", "dipper_pep"):
            value, _, _ = drops[level][rail]
            scaled = value * level_ratio[level]
            total += scaled
            state = "pass" if scaled <= SHARES[level] else "FAIL"
            failed |= state == "FAIL"
            print("%-10s %-4s %7.4f -> %7.4f  (at most %.1f)  %s" % (level, rail, value, scaled, SHARES[level], state))
        state = "pass" if total <= TOTAL_PCT else "FAIL"
        failed |= state == "FAIL"
        print("%-10s %-4s %18.4f  (at most %.1f)  %s" % ("sum", rail, total, TOTAL_PCT, state))

    print()
    print("FILL POWER FAIL" if failed else "FILL POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
