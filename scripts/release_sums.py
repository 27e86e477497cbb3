#!/usr/bin/env python3
# ============================================================================
# release_sums.py : sums of released netlists and layouts
# ============================================================================

import argparse
import hashlib
import struct
import sys

# GDS records whose data are dates: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def gds_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: broken record at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_sum(path):
    if path.endswith(".gds"):
        return gds_sum(path)
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def read_sums(path):
    sums = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"FAIL  {path}:{number}: not a sum and a path: {line}")
        sums.append((fields[0], fields[1]))
    if not sums:
        sys.exit(f"FAIL  {path} lists no file")
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "write"])
    parser.add_argument("--sums", required=True, help="list of SHA-256 sums and paths")
    parser.add_argument("--label", default="release", help="name of the release in the messages")
    parser.add_argument("files", nargs="*", help="files to list (write mode)")
    args = parser.parse_intermixed_args()

    if args.mode == "write":
        with open(args.sums, "w") as out:
            out.write(f"# SHA-256 of the {args.label} files, written by scripts/release_sums.py.\n"
                      "# A GDS is summed with the dates of its library and cells set to zero.\n")
            for path in args.files:
                out.write(f"{file_sum(path)}  {path}\n")
        return

    failed = 0
    sums = read_sums(args.sums)
    for expected, path in sums:
        try:
            found = file_sum(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {path}: {error}")
            failed += 1
            continue
        if found == expected:
            print(f"PASS  {path} as in {args.label}")
        else:
            print(f"FAIL  {path} differs from {args.label} ({found[:12]} against {expected[:12]})")
            failed += 1
    print(f"{len(sums) - failed} of {len(sums)} files as in {args.label}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
