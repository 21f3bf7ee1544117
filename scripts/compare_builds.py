#!/usr/bin/env python3
"""Compare the databases of two build folders byte for byte.

For each level and flow variant given, every stage file (.odb, .v, .spef,
.sdc, .gds) that either results folder holds is hashed with SHA-256,
without the time stamps that the SPEF and GDS writers put in, and
reported as the same, different, or missing on one side. The exit status
is 1 when any file that both hold differs, or when a file named with
--need is missing on either side; files that one side alone holds are
listed and do not fail the run.

Usage: compare_builds.py BUILD_A BUILD_B [--level cmu_tile/base ...] [--need STEM ...]
"""

import argparse
import hashlib
import os
import sys

EXTENSIONS = (".odb", ".v", ".spef", ".sdc", ".gds")


def digest(path):
    """SHA-256 of the file, less the time stamps that a writer puts in:
    a SPEF's *DATE line, and the dates of a GDS's library and cells."""
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    hasher.update(line)
        elif path.endswith(".gds"):
            while True:
                header = handle.read(4)
                if not header:
                    break
                if len(header) < 4:
                    raise SystemExit(f"compare_builds: FAIL: {path} ends inside a record")
                length = int.from_bytes(header[:2], "big")
                if length < 4:
                    raise SystemExit(f"compare_builds: FAIL: {path} has a record of length {length}")
                data = handle.read(length - 4)
                if header[2] in (0x01, 0x05):
                    # BGNLIB and BGNSTR carry the modification and access dates
                    data = bytes(len(data))
                hasher.update(header + data)
        else:
            for block in iter(lambda: handle.read(1 << 22), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--level", action="append", default=[],
                        help="DESIGN/VARIANT under results/asap7, such as cmu_tile/base")
    parser.add_argument("--need", action="append", default=[], help="a file that both sides must hold, such as 6_final.odb")
    args = parser.parse_args()
    levels = args.level or ["cmu_tile/base"]
    differ = missing_needed = 0
    for level in levels:
        design = level.split("/")[0]
        folders = [os.path.join(build, design, "results", "asap7", level) for build in (args.a, args.b)]
        names = set()
        for folder in folders:
            if os.path.isdir(folder):
                names.update(name for name in os.listdir(folder) if name.endswith(EXTENSIONS))
        names.update(args.need)
        if not names:
            print(f"{level}: FAIL: no stage files in {folders[0]} or {folders[1]}")
            return 1
        for name in sorted(names):
            paths = [os.path.join(folder, name) for folder in folders]
            present = [os.path.isfile(path) for path in paths]
            if all(present):
                a, b = digest(paths[0]), digest(paths[1])
                same = a == b
                differ += not same
                print(f"{level}/{name}: {'same' if same else 'DIFFERS'} {a[:16]}" + ("" if same else f" {b[:16]}"))
            else:
                side = "first" if present[0] else "second"
                needed = name in args.need
                missing_needed += needed
                print(f"{level}/{name}: {'FAIL: ' if needed else ''}only in the {side} build")
    print(f"compare_builds: {differ} differ, {missing_needed} needed files missing")
    return 1 if differ or missing_needed else 0


if __name__ == "__main__":
    sys.exit(main())
