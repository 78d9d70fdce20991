#!/usr/bin/env python3
# ============================================================================
# gds_digest.py  GDS checksum without the writer's time stamps
# ============================================================================
"""Print the SHA-256 of a GDS stream with the dates of its BGNLIB and BGNSTR
records set to zero. The writer stamps each library and structure with the
time it was written, so two writes of one layout differ only there."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if record_type in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
        records += 1
        offset += length
        if record_type == 0x04:
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return hashlib.sha256(bytes(data[:offset])).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    try:
        for path in args.gds:
            print(f"{digest(path)}  {path}")
    except (OSError, ValueError) as error:
        print(f"gds_digest.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
