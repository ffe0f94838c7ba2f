#!/usr/bin/env python3
"""Copy a netlist for the equivalence check with the named output ports turned into wires,
as the reference is written without them."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"{source}: ports {ports} not all in the header")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
        if count != 1:
            sys.exit(f"{source}: no single output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
