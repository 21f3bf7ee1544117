#!/usr/bin/env python3
"""IR-drop split between the tile and the top"""

import argparse
import json
import re
import sys

TILE_SHARE = 0.5
TOP_SHARE = 2.0
TOTAL = 2.5


def rail_drops(path):
    """Return the drop in percent of each supply net from a sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: the report has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        # Only the drop of each rail counts, not the pending-row bookkeeping
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.search(r"([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: no drop in ir item {item.get('name')}: {item.get('text')}")
        rail = item["name"].split("/")[-1]
        drops[rail] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check lists no supply net")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", default="build/signoff/cmu_tile/report.json")
    parser.add_argument("--top", default="build/signoff/cmu/report.json")
    args = parser.parse_args()

    try:
        tile = rail_drops(args.tile)
        top = rail_drops(args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_budget: FAIL: {error}")
        return 1

    failures = 0
    for rail in sorted(set(tile) | set(top)):
        if rail not in tile or rail not in top:
            print(f"ir_budget: FAIL: rail {rail} is missing at one level")
            failures += 1
            continue
        total = tile[rail] + top[rail]
        passed = tile[rail] <= TILE_SHARE and top[rail] <= TOP_SHARE and total <= TOTAL
        verdict = "pass" if passed else "FAIL"
        print(f"ir_budget: {verdict}: {rail} tile {tile[rail]:.3f}% (at most {TILE_SHARE}), "
              f"top {top[rail]:.3f}% (at most {TOP_SHARE}), sum {total:.3f}% (at most {TOTAL})")
        failures += not passed
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
