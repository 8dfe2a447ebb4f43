#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# damage_gds.py  A GDS with one coordinate moved, for the failing input of a check
# ------------------------------------------------------------------------------
"""Usage: damage_gds.py IN OUT

Copies a GDS stream and adds one database unit to the last coordinate of
its first XY record, so the size and every date stay as they were."""

import struct
import sys

XY = 0x10


def main(source, target):
    data = bytearray(open(source, "rb").read())
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4:
            break
        if kind == XY and length >= 12:
            end = at + length - 4
            value = struct.unpack(">i", data[end:end + 4])[0]
            data[end:end + 4] = struct.pack(">i", value + 1)
            open(target, "wb").write(data)
            return 0
        at += length
    sys.exit(f"damage_gds: {source} has no XY record")


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
