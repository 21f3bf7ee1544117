#!/usr/bin/env python3
"""Scan trace through the top's scan_out gates: scripts/scan_shift.py must
pass a chain that reaches its port through an AND2 whose other input is
test_mode through buffers, and fail one whose AND2 is held by any other
net. Each case runs the whole script, trace and simulation."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
WORK = ROOT / "build" / "checks" / "scan_gate"

# case, expected exit code, text that the output must hold
CASES = [
    ("gated", 0, "PASS: 3 chains"),
    ("not_test_mode", 1, "the chain from scan_in[0] ends after f1"),
]


def main():
    failed = 0
    for name, code, text in CASES:
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--clocks", "clk",
                                 "--out", str(WORK / name), str(HERE / f"{name}.v")],
                                capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        passed = result.returncode == code and text in output
        failed += not passed
        print(f"scan_gate: {name}: exit {result.returncode} (expected {code}), "
              f"{'found' if text in output else 'missing'} '{text}': {'PASS' if passed else 'FAIL'}")
        if not passed:
            print(output[-3000:])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
