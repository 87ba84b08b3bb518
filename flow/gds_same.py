#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the dates.

A GDS carries the time it was written in its library and structure headers
(BGNLIB and BGNSTR), so two writes of the same layout differ in those bytes
alone. Every other record must be equal, in the same order. Exits 0 when the
files are the same layout, 1 when a record differs, and 2 when a file can't be
read as GDS.
"""

import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve two-byte date fields


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: a record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        yield kind, (b"" if kind in DATED else body)
        position += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py A.gds B.gds")
    first, second = sys.argv[1:]
    try:
        count = 0
        for count, (a, b) in enumerate(zip(records(first), records(second)), start=1):
            if a != b:
                print(f"gds: record {count} differs: {a[0]:#06x} against {b[0]:#06x}")
                sys.exit(1)
        left = sum(1 for _ in records(first))
        right = sum(1 for _ in records(second))
    except (OSError, ValueError) as error:
        print(f"gds: {error}")
        sys.exit(2)
    if left != right:
        print(f"gds: {left} records against {right}")
        sys.exit(1)
    print(f"gds: {left} records equal, dates left out")


if __name__ == "__main__":
    main()
