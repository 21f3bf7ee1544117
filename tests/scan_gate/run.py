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


def write_cases():
    """gated.v as it stands, and a copy whose first gate takes rst_n, which
    the shift bench also holds at 1, in place of the buffered test_mode"""
    WORK.mkdir(parents=True, exist_ok=True)
    text = (HERE / "gated.v").read_text()
    bad = text.replace(".A(q1), .B(tm2)", ".A(q1), .B(rst_n)").replace("module gated ", "module not_test_mode ")
    if bad.count("rst_n") != text.count("rst_n") + 1 or "module not_test_mode " not in bad:
        raise SystemExit("scan_gate: could not write the not_test_mode case from gated.v")
    (WORK / "gated.v").write_text(text)
    (WORK / "not_test_mode.v").write_text(bad)


def main():
    write_cases()
    failed = 0
    for name, code, text in CASES:
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--clocks", "clk",
                                 "--out", str(WORK / name), str(WORK / f"{name}.v")],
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
