#!/usr/bin/env python3
"""Write the design JSON of both levels of each speed grade from the rtl/ and tb/ trees."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = "scripts/gen_design_json.py"

# folders in dependency order; in each, packages come first and the folder's level top last
RTL_FOLDERS = {
    "pep_lane": ["rtl/common", "rtl/lane"],
    "dipper_pep": ["rtl/common", "rtl/lane", "rtl/top"],
}
FOLDER_TOPS = {"rtl/lane": "pep_lane", "rtl/top": "dipper_pep"}

BENCH_TOP = "tb_dipper_pep"
BENCH_FOLDER = "tb"
BENCH_PLUSARGS = [
    "+test=workload",
    "+test=deskew +three_stops",
    "+test=resets +refused_reset",
    "+test=reset_sweep +reset_writes +write_sweep +snapshot_restart +replay_count +snapshot_count",
    "+test=randstart +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
    "+test=laneclock +aborts",
    "+test=backpressure +overflow",
    "+test=collision +queue_drops",
    "+test=stress",
    # the sign-off list takes twelve runs at most, so the model case follows midcapture and the
    # stall-and-drop case follows collision, since the goals on the workload run forbid drops;
    # the other steps (aborts, overflow, ring rules, refused reset, reset writes, write sweep, snapshot
    # restart, replay count, snapshot count, mark stops and three stops) follow runs of their own after a
    # second power-up
    "+test=midcapture +model_case",
    "+test=rejoin +mark_stops",
    "+test=ring +ring_rules",
]
BENCH_SECONDS = 30
BENCH_DATA = ["tests/cases/model_pulses.hex"]

# Speed grades: the core clock of each, and the suffix of its design files. The grade changes only the
# core clock, so the bench, the gate simulation, the mutants, the throughput goals and the power
# workload of a grade all run at its core period.
GRADES = {"115": {"core_ns": 8.695, "suffix": ""}, "126": {"core_ns": 7.905, "suffix": "_126"}}
RING_CLOCK = {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}


def lane_clock(port):
    return {"port": port, "period_ns": 10.0, "target_ns": 10.0}


def reset(port):
    return {"port": port, "active": "low", "sync": False}


def core_clock(grade):
    period = GRADES[grade]["core_ns"]
    return {"port": "core_clk", "period_ns": period, "target_ns": period}


# the bench's +period_ns is the first clock's, so core_clk leads
def clocks(level, grade):
    if level == "pep_lane":
        return [core_clock(grade), lane_clock("lane_clk"), RING_CLOCK]
    return [core_clock(grade)] + [lane_clock(f"lane{lane}_clk") for lane in range(4)] + [RING_CLOCK]
MORE_RESETS = {
    "pep_lane": [reset("lane_rst_n"), reset("ring_rst_n")],
    "dipper_pep": [reset(f"lane{lane}_rst_n") for lane in range(4)] + [reset("ring_rst_n")],
}

KIT_MACRO = re.compile(r"^RM_IHPSG13_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\(|[A-Za-z_]\w*\s*\()", re.MULTILINE)


def folder_files(folder, top=None):
    files = sorted((ROOT / folder).glob("*.sv"))
    packages = [path for path in files if path.stem.endswith("_pkg")]
    last = [path for path in files if path.stem == top]
    middle = [path for path in files if path not in packages and path not in last]
    return [str(path.relative_to(ROOT)) for path in packages + middle + last]


def rtl_files(level):
    files = []
    for folder in RTL_FOLDERS[level]:
        files += folder_files(folder, FOLDER_TOPS.get(folder))
    return files


def macros(level, files):
    # kit macros reached from the level's top, so that unused wrappers add none
    children = {}
    for name in files:
        text = re.sub(r"//.*", "", (ROOT / name).read_text())
        children[Path(name).stem] = set(INSTANCE.findall(text))
    found = set()
    pending = [level]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        for child in children.get(module, ()):
            if KIT_MACRO.match(child):
                found.add(child)
            elif child in children:
                pending.append(child)
    return sorted(found)


def bench(level):
    # the folder's other benches (tb_*) test one unit each and are not part of this bench
    files = [name for name in folder_files(BENCH_FOLDER, BENCH_TOP)
             if not Path(name).stem.startswith("tb_") or Path(name).stem == BENCH_TOP]
    entry = {"top": BENCH_TOP, "files": files, "inc": [], "data": BENCH_DATA, "seconds": BENCH_SECONDS,
             "plusargs": BENCH_PLUSARGS}
    if level == "pep_lane":
        # the partition is tested where it stands in the top's bench
        own = set(rtl_files("pep_lane"))
        rest = [name for name in rtl_files("dipper_pep") if name not in own]
        entry["files"] = rest + files
        entry["instance"] = "dut.u_lane0"
    return entry


def design(level, grade):
    files = rtl_files(level)
    # the partition's bench runs the whole top, so its memories count as the partition's too
    level_macros = macros("dipper_pep", rtl_files("dipper_pep"))
    if level == "dipper_pep":
        level_macros.append("pep_lane")
    return {
        "generated_by": SCRIPT,
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks(level, grade),
        "reset": reset("core_rst_n"),
        "more_resets": MORE_RESETS[level],
        "bench": bench(level),
        "spec": "doc/specification.rst",
        "model": "model/pep_model.py",
        "macros": level_macros,
        "platform": "ihp-sg13g2",
        "flow": {"config": "Makefile", "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def core_period(path):
    # the core clock's period in a design file, for the build to pass to the constraints
    for clock in json.loads(Path(path).read_text())["clocks"]:
        if clock["port"] == "core_clk":
            return clock["period_ns"]
    sys.exit(f"{path}: no core_clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", action="append", choices=sorted(GRADES),
                        help="speed grade to write (repeatable; default every grade)")
    parser.add_argument("--check", action="store_true", help="write nothing, and fail if a committed file differs")
    parser.add_argument("--core-period", metavar="JSON", help="print the core clock period of a design file and stop")
    args = parser.parse_args()

    if args.core_period:
        print(core_period(args.core_period))
        return

    stale = []
    for grade in args.grade or sorted(GRADES):
        for level in RTL_FOLDERS:
            path = ROOT / "designs" / f"{level}{GRADES[grade]['suffix']}.json"
            content = design(level, grade)
            if not any(Path(name).stem == level for name in content["files"]):
                sys.exit(f"{level}: no {level}.sv under {', '.join(RTL_FOLDERS[level])}")
            text = json.dumps(content, indent=2) + "\n"
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path.relative_to(ROOT)))
                continue
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)}")

    if stale:
        sys.exit(f"out of date, run {SCRIPT}: {' '.join(stale)}")


if __name__ == "__main__":
    main()
