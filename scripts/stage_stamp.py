#!/usr/bin/env python3
"""A stage runs again only when the content of its inputs, its settings or its command change.

File dates are not used, because every checkout lays the files anew.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, settings, command):
    total = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage input {name} is missing")
        total.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    for value in settings + command:
        total.update(b"\1" + value.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("no stage command given after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = Path(args.stamp)
    name = stamp.name
    wanted = digest(args.inputs, args.settings, command)
    outputs_present = all(Path(output).is_file() for output in args.outputs)
    if stamp.is_file() and stamp.read_text().strip() == wanted and outputs_present:
        print(f"{name}: up to date")
        return 0

    stamp.unlink(missing_ok=True)
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{name}: running, log in {log}", flush=True)
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        print("\n".join(lines[-40:]))
        print(f"{name}: failed with exit code {result.returncode} after {minutes:.1f} min")
        return result.returncode
    missing = [output for output in args.outputs if not Path(output).is_file()]
    if missing:
        print(f"{name}: finished without {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{name}: done in {minutes:.1f} min")
    return 0


if __name__ == "__main__":
    sys.exit(main())
