#!/usr/bin/env python3
"""Cases of scripts/stage.py on a chain of three small stages.

Each stage copies its parent's output and adds a line; its hook is a Tcl
file that sources a second one beside it. The cases:

1. a first run makes all three;
2. a second run takes all three as made;
3. touch on every input takes all three as made;
4. a one-byte change to the second stage's sourced hook makes the second
   and third again, and takes the first as made;
5. a stored key corrupted by hand makes its stage and the one after it
   again: the check that the run takes it as made fails, as it should;
6. a missing output makes its stage again;
7. a stage cut off by a signal keeps no key;
8. a check's verdict is kept once it passed and repeated, and a failed
   check keeps none;
9. a source line that the key can't follow stops the stage;
10. a parent without a stored key stops the stage.
"""

import json
import os
import subprocess
import sys
import tempfile

STAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "stage.py")
failures = []


def check(label, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}: {label}" + (f" ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(label)


def stage(work, name, parent, *extra, command=None):
    keys = os.path.join(work, "build", "chain", "keys")
    source = os.path.join(work, f"{parent}.txt") if parent else None
    out = os.path.join(work, f"{name}.txt")
    if command is None:
        script = (f"cat {source} > {out}.tmp; " if source else f": > {out}.tmp; ") + \
                 f"echo {name} >> {out}.tmp; mv {out}.tmp {out}; echo {name} >> {work}/ran.log"
        command = ["bash", "-c", script]
    args = [sys.executable, STAGE, "run", name, "--keys", keys, "--threads", "2",
            "--in", os.path.join(work, f"{name}.tcl"), "--out", out]
    if parent:
        args += ["--parent", parent]
    args += list(extra) + ["--"] + command
    return subprocess.run(args, capture_output=True, text=True)


def chain(work):
    """Run the chain; the stages that ran."""
    ran = os.path.join(work, "ran.log")
    if os.path.exists(ran):
        os.remove(ran)
    statuses = []
    for name, parent in (("one", None), ("two", "one"), ("three", "two")):
        statuses.append(stage(work, name, parent).returncode)
    made = open(ran).read().split() if os.path.exists(ran) else []
    return statuses, made


def main():
    with tempfile.TemporaryDirectory() as work:
        for name in ("one", "two", "three"):
            with open(os.path.join(work, f"{name}.tcl"), "w") as handle:
                handle.write(f"source [file join [file dirname [info script]] {name}_helper.tcl]\n")
            with open(os.path.join(work, f"{name}_helper.tcl"), "w") as handle:
                handle.write(f"puts {name}\n")

        statuses, made = chain(work)
        check("1. a first run makes every stage", statuses == [0, 0, 0] and made == ["one", "two", "three"], made)

        statuses, made = chain(work)
        check("2. a second run takes every stage as made", statuses == [0, 0, 0] and made == [], made)

        for name in os.listdir(work):
            if name.endswith(".tcl"):
                os.utime(os.path.join(work, name))
        statuses, made = chain(work)
        check("3. touch on every input takes every stage as made", made == [], made)

        with open(os.path.join(work, "two_helper.tcl"), "a") as handle:
            handle.write("#")
        statuses, made = chain(work)
        check("4. a one-byte change to a sourced hook makes that stage and the next again",
              statuses == [0, 0, 0] and made == ["two", "three"], made)

        key_path = os.path.join(work, "build", "chain", "keys", "two.json")
        record = json.load(open(key_path))
        record["key"] = "0" * 64
        json.dump(record, open(key_path, "w"))
        statuses, made = chain(work)
        taken = made == []
        print(f"{'pass' if not taken else 'FAIL'}: 5. with a corrupted key the check that the run takes "
              f"every stage as made fails (stages made: {' '.join(made) or 'none'})")
        if taken:
            failures.append("5. corrupted key")
        check("5. the corrupted key's stage and the next are made again", made == ["two", "three"], made)

        os.remove(os.path.join(work, "three.txt"))
        statuses, made = chain(work)
        check("6. a missing output makes its stage again", made == ["three"], made)

        cut = stage(work, "cut", None, command=["bash", "-c", "kill -TERM $$"])
        check("7. a stage cut off by a signal fails and keeps no key",
              cut.returncode != 0 and not os.path.exists(os.path.join(work, "build", "chain", "keys", "cut.json")),
              cut.stdout + cut.stderr)

        with open(os.path.join(work, "verdict.tcl"), "w") as handle:
            handle.write("puts verdict\n")
        first = stage(work, "verdict", None, "--verdict", command=["bash", "-c", f"echo check passed | tee {work}/verdict.txt; "
                                                                  f"echo x >> {work}/verdict.count"])
        second = stage(work, "verdict", None, "--verdict", command=["bash", "-c", f"echo check passed | tee {work}/verdict.txt; "
                                                                   f"echo x >> {work}/verdict.count"])
        count = len(open(os.path.join(work, "verdict.count")).read().split())
        check("8. a passed check's verdict is kept and repeated",
              first.returncode == 0 and second.returncode == 0 and count == 1 and "| check passed" in second.stdout,
              second.stdout)
        with open(os.path.join(work, "failing.tcl"), "w") as handle:
            handle.write("puts failing\n")
        for attempt in range(2):
            failed = stage(work, "failing", None, "--verdict", command=["bash", "-c", "echo check failed; exit 3"])
        check("8. a failed check keeps no verdict and fails each time",
              failed.returncode == 3 and "runs (no stored key)" in failed.stdout, failed.stdout)

        with open(os.path.join(work, "odd.tcl"), "w") as handle:
            handle.write("source $somewhere\n")
        odd = stage(work, "odd", None)
        check("9. a source line that the key can't follow stops the stage",
              odd.returncode != 0 and "can't follow" in odd.stderr, odd.stderr)

        orphan = stage(work, "orphan", "nobody")
        with open(os.path.join(work, "orphan.tcl"), "w") as handle:
            handle.write("puts orphan\n")
        orphan = stage(work, "orphan", "nobody")
        check("10. a parent without a stored key stops the stage",
              orphan.returncode != 0 and "no stored key" in orphan.stderr, orphan.stderr)

    print(f"stages: {10 - len(set(label.split('.')[0] for label in failures))} of 10 cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
