#!/usr/bin/env python3
# ECO share of touched instances

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?)?",
    re.S)


def read_components(path, fill):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco_share: {path} has no COMPONENTS section")
    declared = int(section.group(1))
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != declared:
        sys.exit(f"eco_share: {path} declares {declared} components and holds {len(statements)}")
    cells = {}
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"eco_share: {path}: cannot read '{statement[:80]}'")
        name, master, status, x, y, orient = match.groups()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in fill):
            continue
        cells[name] = (master, status, x, y, orient)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Share of a level's instances that an ECO touched")
    parser.add_argument("frozen", help="DEF of the frozen database")
    parser.add_argument("eco", help="DEF of the ECO database")
    parser.add_argument("--fill", nargs="*", default=[], help="fill masters, left out of the count")
    parser.add_argument("--limit", type=float, default=5.0, help="largest share in percent")
    options = parser.parse_args()

    # Read both placements, fill aside
    frozen = read_components(options.frozen, options.fill)
    eco = read_components(options.eco, options.fill)
    if not frozen:
        sys.exit(f"eco_share: {options.frozen} holds no instance")
    print(f"eco_share: {len(frozen)} instances in {options.frozen}, {len(eco)} in {options.eco}")

    # Count added, removed, resized and moved cells
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(frozen) & set(eco)):
        before = frozen[name]
        after = eco[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:] != after[1:]:
            moved.append(name)
    touched = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * touched / len(frozen)
    print(f"eco_share: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"eco_share: first {label}: {' '.join(names[:5])}")

    # Hold the share to the limit
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"eco_share: {verdict} {touched} of {len(frozen)} instances touched, {share:.2f}% against {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
