#!/usr/bin/env python3
"""Run a build stage only when its content key differs from the stored one.

A stage's key is the SHA-256 of:

- its name and the command that it runs, with the checkout's path written
  as '.', so that the Makefile's settings enter as the command uses them;
- the content of every committed file that it reads (--in), and of every
  Tcl file that those source beside them;
- the stored keys of its parent stages;
- its pinned thread count (--threads);
- the versions of the tools and of the flow and platform that it runs.

The key is stored as JSON beside the stage's outputs, in the keys folder
of its work folder (--keys). A run takes a stage as made when its stored
key equals the new one and every output (--out) is there, whatever the
files' dates say. Otherwise it runs the command, and first drops its own
stored key and the stored keys of every stage made after it from it, so
that those run again too, and so that a stage cut off by a stop has no key
and runs again whole. The key is written only when the command has ended:
for a flow stage with status 0 and every output there, and for a verdict
(--verdict) as follows: a sign-off run, which names the line of its verdict
(--verdict-line), with whatever verdict it gave once that line is in its
output, and a check only when it passed. A later run repeats a kept
verdict from the stored record.

Every decision is appended to build/stages.log: the time, the stage, ran
or taken as made, its key and its wall time.

Usage:
  stage.py run NAME --keys DIR [--parent NAME]... [--threads N] [--in FILE]...
               [--out FILE]... [--verdict] [--verdict-line TEXT] -- COMMAND...
  stage.py list [--build DIR]
  stage.py key NAME [--build DIR]
"""

import argparse
import datetime
import fcntl
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Tcl sources that belong to the tools or the platform, whose versions
# enter every key
TOOL_SOURCES = re.compile(
    r"^(\$::env\((SCRIPTS_DIR|PLATFORM_DIR|FASTROUTE_TCL|SET_RC_TCL)\)|/opt/|\[clock_setting PLATFORM_DIR )")
SOURCE_BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\]((?: [\w.\-]+)+)\]$")
SOURCE_ENV = re.compile(r"^\$::env\((\w+)\)$")
STAGE_INPUT = re.compile(r";#\s*stage input:\s*(\S+)\s*$")

# Version commands of the tools that the stages run
TOOLS = [
    ["openroad", "-version"],
    ["yosys", "-V"],
    ["klayout", "-v"],
    ["signoff", "--version"],
    ["iverilog", "-V"],
    ["verilator", "--version"],
]


class StageError(Exception):
    pass


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    if path == ROOT or path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def command_words(command):
    """The command with the checkout's path written as '.'."""
    return [word.replace(ROOT, ".") for word in command]


def command_settings(command):
    """NAME=VALUE settings on the command line."""
    settings = {}
    for word in command:
        match = re.match(r"^(\w+)=(.*)$", word)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tcl_sources(path, settings, inputs):
    """Project Tcl files that the file at path sources, by its source lines.

    A line that names a file beside the script is followed; one that names
    the tools' or the platform's files is covered by their versions; one
    that names a file through a setting of the command must name a file
    that the stage declares (where the command leaves the setting out, the
    script's guard skips the line); one that ends in a comment
    ';# stage input: PATH' names the file, from the checkout's top.
    Anything else stops the key."""
    found = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.strip()
            if not words.startswith("source "):
                continue
            target = words[len("source "):].strip()
            declared = STAGE_INPUT.search(target)
            if declared:
                # A file named through a variable, which the line declares
                found.append(os.path.join(ROOT, declared.group(1)))
                continue
            beside = SOURCE_BESIDE.match(target)
            if beside:
                parts = beside.group(1).split()
                found.append(os.path.normpath(os.path.join(os.path.dirname(path), *parts)))
                continue
            if TOOL_SOURCES.match(target):
                continue
            env = SOURCE_ENV.match(target)
            if env:
                name = env.group(1)
                value = settings.get(name)
                if value is None:
                    # Not set by the command: the script guards the line
                    continue
                if os.path.abspath(value) not in inputs:
                    raise StageError(f"{relative(path)}:{number} sources ${name}, which the stage does not "
                                     f"set on its command line to one of its declared inputs")
                continue
            raise StageError(f"{relative(path)}:{number}: a source line that the key can't follow: {words}")
    return found


def input_digests(files, command):
    """Content digests of the declared inputs and of the Tcl files they source."""
    inputs = set()
    for name in files:
        if not name:
            continue
        path = os.path.abspath(name)
        if not os.path.isfile(path):
            raise StageError(f"input {relative(path)} is missing")
        inputs.add(path)
    settings = command_settings(command)
    pending = sorted(path for path in inputs if path.endswith(".tcl"))
    while pending:
        path = pending.pop()
        for source in tcl_sources(path, settings, inputs):
            if not os.path.isfile(source):
                raise StageError(f"{relative(path)} sources {relative(source)}, which is missing")
            if source not in inputs:
                inputs.add(source)
                pending.append(source)
    return {relative(path): sha256_file(path) for path in sorted(inputs)}


def tree_digest(folder, content):
    """Digest of a tools folder: names and sizes, and contents where asked."""
    digest = hashlib.sha256()
    if not os.path.isdir(folder):
        raise StageError(f"{folder} is missing")
    for base, dirs, files in os.walk(folder):
        dirs.sort()
        for name in sorted(files):
            path = os.path.join(base, name)
            if not os.path.isfile(path):
                continue
            digest.update(os.path.relpath(path, folder).encode())
            digest.update(str(os.path.getsize(path)).encode())
            if content:
                digest.update(sha256_file(path).encode())
    return digest.hexdigest()


def tool_versions():
    versions = {}
    for command in TOOLS:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise StageError(f"can't read the version of {command[0]}: {error}")
        text = (result.stdout + result.stderr).strip().splitlines()
        if not text:
            raise StageError(f"{' '.join(command)} printed no version")
        versions[command[0]] = text[0].strip()
    # The flow's scripts by content, the platform's files by name and size
    versions["flow scripts"] = tree_digest(os.path.join(FLOW_HOME, "scripts"), True)
    versions["flow Makefile"] = sha256_file(os.path.join(FLOW_HOME, "Makefile"))
    versions["asap7 platform"] = tree_digest(os.path.join(FLOW_HOME, "platforms", "asap7"), False)
    return versions


def build_folder(keys):
    """The build folder: the parent of the work folder that holds the keys."""
    return os.path.dirname(os.path.dirname(os.path.abspath(keys)))


def stored_records(build):
    records = {}
    for path in sorted(glob.glob(os.path.join(build, "*", "keys", "*.json"))):
        try:
            with open(path, encoding="utf-8") as handle:
                record = json.load(handle)
            records[record["name"]] = (path, record)
        except (OSError, ValueError, KeyError):
            # A record that can't be read counts as no record: its stage runs again
            records[os.path.splitext(os.path.basename(path))[0]] = (path, None)
    return records


def descendants(name, records):
    """Stages whose stored records name this stage as an ancestor."""
    children = {}
    for other, (_, record) in records.items():
        for parent in (record or {}).get("parents", []):
            children.setdefault(parent, []).append(other)
    found, pending = set(), [name]
    while pending:
        for child in children.get(pending.pop(), []):
            if child not in found:
                found.add(child)
                pending.append(child)
    return sorted(found)


def log_line(build, text):
    os.makedirs(build, exist_ok=True)
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")
    with open(os.path.join(build, "stages.log"), "a", encoding="utf-8") as handle:
        handle.write(f"{stamp} {text}\n")


def compute_key(args, command, records):
    parents = {}
    for parent in args.parent:
        path, record = records.get(parent, (None, None))
        if not record or "key" not in record:
            raise StageError(f"parent stage {parent} has no stored key: make it first")
        parents[parent] = record["key"]
    material = {
        "name": args.name,
        "command": command_words(command),
        "inputs": input_digests(args.inputs, command),
        "parents": parents,
        "threads": args.threads,
        "tools": tool_versions(),
        "verdict": bool(args.verdict),
    }
    text = json.dumps(material, sort_keys=True)
    return hashlib.sha256(text.encode()).hexdigest(), material


def split_commands(command):
    """The commands of a stage, joined on its command line by '&&'."""
    commands, current = [], []
    for word in command:
        if word == "&&":
            if current:
                commands.append(current)
            current = []
        else:
            current.append(word)
    if current:
        commands.append(current)
    return commands


def run_stage(args):
    command = args.command
    if command and command[0] == "--":
        command = command[1:]
    if not split_commands(command):
        raise StageError("no command")
    keys = os.path.abspath(args.keys)
    os.makedirs(keys, exist_ok=True)
    # One run of a stage at a time: a second waits, then finds it made
    with open(os.path.join(keys, f"{args.name}.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return run_locked(args, command, keys)


def run_locked(args, command, keys):
    build = build_folder(keys)
    records = stored_records(build)
    key, material = compute_key(args, command, records)
    key_path = os.path.join(keys, f"{args.name}.json")
    _, stored = records.get(args.name, (None, None))
    missing = [name for name in args.outputs if name and not os.path.exists(name)]

    if stored and stored.get("key") == key and not missing:
        if args.verdict:
            print(f"stage {args.name}: taken as made, key {key[:16]}; its verdict, of "
                  f"{stored.get('ended', '?')}, was status {stored['status']}:")
            for line in stored.get("tail", []):
                print(f"  | {line}")
            log_line(build, f"{args.name} taken as made {key[:16]} status {stored['status']}")
            return stored["status"]
        print(f"stage {args.name}: taken as made, key {key[:16]}")
        log_line(build, f"{args.name} taken as made {key[:16]}")
        return 0

    if not stored:
        reason = "no stored key"
    elif stored.get("key") != key:
        reason = "key differs"
    else:
        reason = "outputs missing: " + " ".join(relative(name) for name in missing)
    dropped = descendants(args.name, records)
    for name in [args.name] + dropped:
        path, _ = records.get(name, (None, None))
        if path and os.path.exists(path):
            os.remove(path)
    print(f"stage {args.name}: runs ({reason}), key {key[:16]}"
          + (f"; stages after it to run again: {' '.join(dropped)}" if dropped else ""))
    log_line(build, f"{args.name} runs {key[:16]} ({reason})")

    start = time.time()
    started = datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")
    tail = []
    status = 0
    for part in split_commands(command):
        if args.verdict:
            process = subprocess.Popen(part, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
            for line in process.stdout:
                sys.stdout.write(line)
                sys.stdout.flush()
                tail.append(line.rstrip("\n"))
                tail = tail[-40:]
            status = process.wait()
        else:
            status = subprocess.call(part)
        if status != 0:
            break
    seconds = round(time.time() - start)
    ended = datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds")

    if status < 0 or status >= 128:
        # Cut off by a signal: nothing is kept, and the stage runs again whole
        log_line(build, f"{args.name} cut off (status {status}) after {seconds} s")
        print(f"stage {args.name}: cut off with status {status}, no key kept")
        return status if status > 0 else 1
    if args.verdict and args.verdict_line:
        if not any(args.verdict_line in line for line in tail):
            log_line(build, f"{args.name} ended without '{args.verdict_line}' after {seconds} s")
            print(f"stage {args.name}: ended without a line '{args.verdict_line}', no key kept")
            return status or 1
    elif args.verdict:
        # A check's verdict is kept only when it passed: a failure, which a
        # stop can also give, is run again
        if status != 0:
            log_line(build, f"{args.name} failed (status {status}) after {seconds} s")
            return status
    else:
        missing = [name for name in args.outputs if name and not os.path.exists(name)]
        if status != 0 or missing:
            log_line(build, f"{args.name} failed (status {status}) after {seconds} s")
            if missing:
                print(f"stage {args.name}: outputs missing after the run: "
                      + " ".join(relative(name) for name in missing))
            return status or 1

    record = dict(material)
    record.update({"key": key, "parents": sorted(args.parent), "started": started, "ended": ended,
                   "seconds": seconds, "status": status, "outputs": [relative(name) for name in args.outputs]})
    if args.verdict:
        record["tail"] = tail
    os.makedirs(keys, exist_ok=True)
    with open(key_path + ".new", "w", encoding="utf-8") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    os.replace(key_path + ".new", key_path)
    log_line(build, f"{args.name} made {key[:16]} status {status} in {seconds} s")
    return status


def list_stages(args):
    records = stored_records(os.path.abspath(args.build))
    for name, (path, record) in sorted(records.items(), key=lambda item: (item[1][1] or {}).get("ended", "")):
        if record is None:
            print(f"{name}: unreadable record {relative(path)}")
            continue
        print(f"{name}: key {record['key'][:16]} threads {record.get('threads') or '-'} "
              f"status {record['status']} ended {record['ended']} in {record['seconds']} s "
              f"parents {','.join(record['parents']) or '-'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("run")
    run.add_argument("name")
    run.add_argument("--keys", required=True, help="keys folder of the stage's work folder")
    run.add_argument("--parent", action="append", default=[])
    run.add_argument("--threads", default="")
    run.add_argument("--in", dest="inputs", nargs="*", action="extend", default=[])
    run.add_argument("--out", dest="outputs", nargs="*", action="extend", default=[])
    run.add_argument("--verdict", action="store_true")
    run.add_argument("--verdict-line", default="")
    listing = commands.add_parser("list")
    listing.add_argument("--build", default=os.path.join(ROOT, "build"))
    show = commands.add_parser("key")
    show.add_argument("name")
    show.add_argument("--build", default=os.path.join(ROOT, "build"))
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        command = argv[argv.index("--") + 1:]
        argv = argv[:argv.index("--")]
    args = parser.parse_args(argv)
    args.command = command
    try:
        if args.action == "run":
            return run_stage(args)
        if args.action == "list":
            return list_stages(args)
        _, record = stored_records(os.path.abspath(args.build)).get(args.name, (None, None))
        if not record:
            print(f"{args.name}: no stored key")
            return 1
        print(record["key"])
        return 0
    except StageError as error:
        print(f"stage {getattr(args, 'name', '')}: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
