#!/usr/bin/env python3
# ============================================================================
# rtl_compare.py : hand-off RTL against a fresh patched copy
# ============================================================================

import argparse
import filecmp
import glob
import os
import sys


def sources(folder):
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(folder, "*.sv")))
    if not names:
        raise FileNotFoundError(f"{folder} holds no .sv file")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the hand-off RTL")
    parser.add_argument("--written", required=True, help="rtl folder of a copy written afresh from the patches")
    args = parser.parse_args()

    try:
        handed = sources(args.rtl)
        written = sources(args.written)
    except OSError as error:
        print(f"  {error}")
        print(f"FAIL  rtl {args.label}: the check could not run")
        sys.exit(1)

    faults = []
    missing = sorted(set(written) - set(handed))
    extra = sorted(set(handed) - set(written))
    if missing:
        faults.append(f"{len(missing)} files of the fresh copy are not handed off, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} handed-off files are not in the fresh copy, such as {extra[0]}")
    common = sorted(set(handed) & set(written))
    _, differing, errors = filecmp.cmpfiles(args.rtl, args.written, common, shallow=False)
    if differing:
        faults.append(f"{len(differing)} files differ from the fresh copy, such as {differing[0]}")
    if errors:
        faults.append(f"{len(errors)} files can't be read, such as {errors[0]}")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL  rtl {args.label}: {len(faults)} faults against the RTL written from the patches")
        sys.exit(1)
    size = sum(os.path.getsize(os.path.join(args.rtl, name)) for name in handed)
    print(f"  {len(handed)} files, {size:,} bytes, equal in name and content")
    print(f"PASS  rtl {args.label}: the hand-off RTL equals the RTL written afresh from the sources and patches")


if __name__ == "__main__":
    main()
