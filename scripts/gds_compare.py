#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : two GDS files equal record by record, dates aside
# ============================================================================

import argparse
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the dates at which the library and each cell were
# written, which differ between two runs of the same flow.
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    total = hashlib.sha256()
    records = 0
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"gds_compare: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_compare: {path} has a record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        total.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise SystemExit(f"gds_compare: {path} has no ENDLIB record")
    return total.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, first_records = digest(arguments.first)
    second, second_records = digest(arguments.second)
    if first == second:
        print(f"PASS  {first_records} records equal, dates aside ({arguments.first}, {arguments.second})")
        return 0
    print(f"FAIL  {first_records} and {second_records} records differ ({arguments.first}, {arguments.second})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
