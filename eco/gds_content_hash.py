#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = bytes(24)


def content_hash(path):
    with open(path, "rb") as handle:
        data = handle.read()
    total = hashlib.sha256()
    view = memoryview(data)
    position = 0
    start = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"truncated at byte {position}, no ENDLIB")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"bad record of {length} bytes at byte {position}")

        # BGNLIB and BGNSTR hold the write dates, which change with every write of the same layout
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"bad date record at byte {position}")
            total.update(view[start:position + 4])
            total.update(DATES)
            start = position + 28

        position += length
        if record == ENDLIB:
            break

    total.update(view[start:position])
    if any(data[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.gds:
        try:
            print(f"{content_hash(path)[:12]}  {path}")
        except (OSError, ValueError) as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
