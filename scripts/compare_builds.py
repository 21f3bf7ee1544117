#!/usr/bin/env python3
"""Compare the databases of two build folders byte for byte.

For each level and flow variant given, every stage file (.odb, .v, .spef,
.sdc, .gds) that either results folder holds is hashed with SHA-256,
without the time stamps that the SPEF and GDS writers put in, and
reported as the same, different, or missing on one side. The exit status
is 1 when any file that both hold differs, or when a file named with
--need is missing on either side; files that one side alone holds are
listed and do not fail the run.

With --dump, each database (.odb) whose bytes differ is written out in
text by scripts/odb_dump.tcl on both sides (its DEF, and every net's
global-route guides without their internal ids) and the two are compared:
a database whose DEF and guides are the same is reported as differing in
its bytes alone and does not fail the run; one whose DEF or guides differ
does. A dump that can't be made fails the run.

Usage: compare_builds.py BUILD_A BUILD_B [--level cmu_tile/base ...] [--need STEM ...] [--dump]
"""

import argparse
import hashlib
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))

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


def dump(path, folder):
    """Start scripts/odb_dump.tcl on one database; returns the process."""
    env = dict(os.environ, ODB_DUMP_IN=os.path.abspath(path), ODB_DUMP_OUT=folder)
    log = open(os.path.join(folder + ".log"), "w")
    return subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1",
                             os.path.join(HERE, "odb_dump.tcl")],
                            env=env, stdout=log, stderr=subprocess.STDOUT)


def compare_dumps(paths):
    """Dump both databases and compare their DEF and guides. Returns
    (same, detail); raises SystemExit when a dump can't be made."""
    with tempfile.TemporaryDirectory(prefix="compare_builds.") as work:
        folders = [os.path.join(work, side) for side in ("a", "b")]
        try:
            runs = [dump(path, folder) for path, folder in zip(paths, folders)]
        except OSError as error:
            raise SystemExit(f"compare_builds: FAIL: can't run openroad: {error}")
        for path, folder, run in zip(paths, folders, runs):
            status = run.wait()
            with open(folder + ".log") as handle:
                log = handle.read()
            if status != 0 or "odb_dump: " not in log or "odb_dump: FAIL" in log:
                raise SystemExit(f"compare_builds: FAIL: the dump of {path} did not end (status {status}):\n{log[-2000:]}")
        differing = []
        for name in ("design.def", "guides.txt"):
            files = [os.path.join(folder, name) for folder in folders]
            for file in files:
                if not os.path.isfile(file):
                    raise SystemExit(f"compare_builds: FAIL: the dump wrote no {name}")
            if digest(files[0]) != digest(files[1]):
                differing.append(name)
        counts = []
        for folder in folders:
            with open(folder + ".log") as handle:
                counts.append([line.strip() for line in handle if line.startswith("odb_dump: ")][-1])
        if differing:
            return False, " and ".join(differing) + (" differ" if len(differing) > 1 else " differs")
        return True, f"DEF and guides the same ({counts[0][len('odb_dump: '):]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--level", action="append", default=[],
                        help="DESIGN/VARIANT under results/asap7, such as cmu_tile/base")
    parser.add_argument("--need", action="append", default=[], help="a file that both sides must hold, such as 6_final.odb")
    parser.add_argument("--dump", action="store_true",
                        help="compare each database whose bytes differ by its DEF and guides")
    args = parser.parse_args()
    levels = args.level or ["cmu_tile/base"]
    differ = missing_needed = bytes_alone = 0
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
                if not same and args.dump and name.endswith(".odb"):
                    content_same, detail = compare_dumps(paths)
                    if content_same:
                        bytes_alone += 1
                        print(f"{level}/{name}: differs in its bytes alone {a[:16]} {b[:16]}: {detail}")
                        continue
                    print(f"{level}/{name}: DIFFERS {a[:16]} {b[:16]}: {detail}")
                    differ += 1
                    continue
                differ += not same
                print(f"{level}/{name}: {'same' if same else 'DIFFERS'} {a[:16]}" + ("" if same else f" {b[:16]}"))
            else:
                side = "first" if present[0] else "second"
                needed = name in args.need
                missing_needed += needed
                print(f"{level}/{name}: {'FAIL: ' if needed else ''}only in the {side} build")
    alone = f", {bytes_alone} databases differ in their bytes alone" if args.dump else ""
    print(f"compare_builds: {differ} differ{alone}, {missing_needed} needed files missing")
    return 1 if differ or missing_needed else 0


if __name__ == "__main__":
    sys.exit(main())
