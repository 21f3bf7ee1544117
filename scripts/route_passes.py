#!/usr/bin/env python3
"""The detailed router's passes from a 5_2_route log: violations and time.

The passes are the router's optimization, guides tiles and stubborn tiles
iterations.

Prints one line a pass (the optimization iteration, its violations after
the pass, its wall and CPU time) and the totals. Fails on a log with no
pass, or on a pass without its violation count or time.

Usage: route_passes.py 5_2_route.log
"""

import re
import sys


def seconds(text):
    hours, minutes, secs = (int(part) for part in text.split(":"))
    return hours * 3600 + minutes * 60 + secs


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    passes = []
    current = None
    with open(sys.argv[1], encoding="utf-8", errors="replace") as handle:
        for line in handle:
            start = re.search(r"DRT-0195\] Start (\d+)\w* (.*?) ?iteration", line)
            if start:
                current = {"pass": int(start.group(1)), "kind": start.group(2) or "optimization"}
                passes.append(current)
                continue
            if current is None:
                continue
            count = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
            if count and "violations" not in current:
                current["violations"] = int(count.group(1))
                continue
            time = re.search(r"DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+)", line)
            if time and "violations" in current and "wall" not in current:
                current["cpu"] = seconds(time.group(1))
                current["wall"] = seconds(time.group(2))
    if not passes:
        print("route_passes: FAIL: no optimization pass in the log")
        return 1
    bad = [entry["pass"] for entry in passes if "violations" not in entry or "wall" not in entry]
    for entry in passes:
        if "wall" in entry:
            print(f"pass {entry['pass']:2d} ({entry['kind']}): {entry['violations']:6d} violations, "
                  f"{entry['wall'] / 60:5.1f} min wall, {entry['cpu'] / 60:6.1f} min CPU "
                  f"({entry['cpu'] / max(entry['wall'], 1):.1f} threads busy)")
    done = [entry for entry in passes if "wall" in entry]
    print(f"route_passes: {len(done)} passes, {sum(e['wall'] for e in done) / 60:.1f} min wall, "
          f"{sum(e['cpu'] for e in done) / 60:.1f} min CPU, last count {done[-1]['violations'] if done else 'none'}")
    if bad:
        print(f"route_passes: FAIL: passes {bad} have no violation count or time (cut off?)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
