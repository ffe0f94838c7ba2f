#!/usr/bin/env python3
import argparse
import hashlib
import os
import string
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_content_hash import content_hash

KINDS = ("def", "gds")
DIGITS = 12
VARIABLES = ("PDK_ROOT", "FLOW_HOME")


def file_sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def figure(kind, path):
    return file_sha256(path) if kind == "def" else content_hash(path)


def expand(path):
    return string.Template(path).substitute(os.environ)


# the record keeps the kit's paths under their variables, so that it holds on another install
def shorten(path):
    for name in VARIABLES:
        root = os.environ.get(name)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${name}{path[len(root.rstrip('/')):]}"
    return path


def pairs(values, option):
    result = {}
    for value in values:
        name, _, path = value.partition("=")
        if not name or not path:
            sys.exit(f"error: {option} takes NAME=PATH, not {value}")
        result[name] = path
    return result


def write(items):
    for name, kind, path in items:
        try:
            print(f"{name} {kind} {shorten(path)} {figure(kind, path)[:DIGITS]}")
        except (ValueError, OSError) as error:
            sys.exit(f"error: {path}: {error}")


def read_record(path):
    items = []
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if (len(fields) != 4 or fields[1] not in KINDS or len(fields[3]) < 8
                or any(digit not in "0123456789abcdef" for digit in fields[3])):
            problems.append(f"UNPARSED  line {number}: {text}")
            continue
        if any(fields[0] == item[0] for item in items):
            problems.append(f"UNPARSED  line {number}: {fields[0]} given twice")
            continue
        items.append(fields)
    return items, problems


def check(record, overrides):
    try:
        items, problems = read_record(record)
    except OSError as error:
        items, problems = [], [f"MISSING   record {record}: {error.strerror}"]
    if not items and not problems:
        problems.append(f"UNPARSED  record {record} lists no file")
    names = [item[0] for item in items]
    for name in overrides:
        if name not in names:
            problems.append(f"UNPARSED  --file {name}: no such item in {record}")
    lines = list(problems)

    for name, kind, recorded_path, recorded in items:
        path = overrides.get(name, recorded_path)
        try:
            found = figure(kind, expand(path))
        except (KeyError, ValueError, OSError) as error:
            reason = f"${error.args[0]} is not set" if isinstance(error, KeyError) else error
            lines.append(f"MISSING   {name} {kind} {path}: {reason}")
            continue
        if found.startswith(recorded):
            lines.append(f"match     {name} {kind} {recorded} {path}")
        else:
            lines.append(f"DIFFERS   {name} {kind} recorded {recorded}, found {found[:len(recorded)]} {path}")

    for line in lines:
        print(line)
    failed = any(not line.startswith("match") for line in lines)
    print("ECO START FAIL" if failed else "ECO START PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", help="record of the release's files")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH",
                        help="check PATH in place of the recorded file of NAME")
    parser.add_argument("--write", action="store_true", help="print record lines of the files given")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--gds", action="append", default=[], metavar="NAME=PATH")
    args = parser.parse_args()

    if args.write:
        items = [(name, "def", path) for name, path in pairs(args.defs, "--def").items()]
        items += [(name, "gds", path) for name, path in pairs(args.gds, "--gds").items()]
        if not items:
            sys.exit("error: --write needs --def or --gds files")
        write(items)
        return 0
    if not args.record:
        sys.exit("error: no --record given")
    return check(args.record, pairs(args.file, "--file"))


if __name__ == "__main__":
    sys.exit(main())
