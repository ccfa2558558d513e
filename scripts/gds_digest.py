#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_digest.py    SHA-256 of a GDS stream without its dates
# ------------------------------------------------------------------------------

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR each carry two dates of six 16-bit words, the time the
# file was written, and nothing else in them changes between two builds.
DATED = {0x0102, 0x0502}
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after ENDLIB")
    return sha.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, dates cleared)")
    return status


if __name__ == "__main__":
    sys.exit(main())
