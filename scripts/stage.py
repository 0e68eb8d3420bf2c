#!/usr/bin/env python3
"""Run a build stage unless its inputs' content is what it last ran on.

    python3 scripts/stage.py NAME --in PATH... --out PATH... [--setting K=V...]
        [--tools openroad yosys signoff] -- COMMAND...

A stage's record (build/stages/NAME.json) holds the sha256 of every input
file, the settings that change its result (thread counts), the versions of
the tools that it runs, and the sha256 of every output file. The command is
skipped when all of those are equal now; otherwise it runs, and the record
is written again only when it ends with status 0. A path that is a folder
stands for every file under it. An input that is missing fails the stage,
and an output that is missing after the command fails it too, so a stage is
never kept or recorded on a file that is not there.

File dates play no part: a new checkout has new dates, and the flow's own
make, which goes by dates, is reached only when a stage runs.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERSION = {"openroad": ["openroad", "-version"], "yosys": ["yosys", "-V"], "signoff": ["signoff", "--version"]}


def files_under(path):
    if os.path.isfile(path):
        return [path]
    if not os.path.isdir(path):
        return None
    found = []
    for folder, subfolders, names in os.walk(path):
        subfolders.sort()
        found.extend(os.path.join(folder, name) for name in sorted(names))
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def name_of(path):
    """Repository files by their path in the checkout, build files by theirs
    below build/, so that a new checkout or build folder gives the same name"""
    real = os.path.realpath(path)
    build = os.path.realpath(os.path.join(ROOT, "build"))
    for base, label in ((build, "build"), (ROOT, "")):
        if real == base or real.startswith(base + os.sep):
            rest = os.path.relpath(real, base)
            return os.path.join(label, rest) if label else rest
    return real


def table(paths, kind):
    entries = {}
    for path in paths:
        files = files_under(path)
        if not files:
            raise SystemExit(f"stage: {kind} {path} is missing or empty")
        for file in files:
            entries[name_of(file)] = digest(file)
    return entries


def tool_versions(names):
    versions = {}
    for command in (VERSION[name] for name in names):
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"stage: {command[0]} cannot run: {error}")
        versions[command[0]] = (done.stdout + done.stderr).strip().splitlines()[0]
    return versions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name")
    parser.add_argument("--in", dest="inputs", nargs="+", required=True)
    parser.add_argument("--out", dest="outputs", nargs="+", required=True)
    parser.add_argument("--setting", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", choices=sorted(VERSION), default=["openroad", "yosys"])
    argv = sys.argv[1:]
    if "--" not in argv or argv.index("--") == len(argv) - 1:
        raise SystemExit("stage: no command after --")
    args = parser.parse_args(argv[:argv.index("--")])
    command = argv[argv.index("--") + 1:]

    record_path = os.path.join(ROOT, "build", "stages", args.name + ".json")
    now = {"inputs": table(args.inputs, "input"), "settings": sorted(args.setting),
           "tools": tool_versions(args.tools)}
    try:
        with open(record_path) as stream:
            last = json.load(stream)
    except (OSError, ValueError):
        last = None

    if last is not None and all(last.get(key) == now[key] for key in now):
        try:
            outputs = table(args.outputs, "output")
        except SystemExit:
            outputs = None
        if outputs is not None and outputs == last.get("outputs"):
            print(f"stage {args.name}: kept, inputs and outputs as recorded at {last['ended']}")
            return 0
        print(f"stage {args.name}: inputs as recorded, outputs not: runs again")
    elif last is not None:
        changed = sorted(set(now["inputs"].items()) ^ set(last.get("inputs", {}).items()))
        names = sorted({name for name, _ in changed})
        print(f"stage {args.name}: runs again, changed inputs: {' '.join(names[:12]) or 'settings or tools'}"
              + (" ..." if len(names) > 12 else ""))
    else:
        print(f"stage {args.name}: no record, runs")

    if os.path.exists(record_path):
        os.remove(record_path)
    status = subprocess.call(command)
    if status != 0:
        print(f"stage {args.name}: command failed with status {status}, no record")
        return status
    now["outputs"] = table(args.outputs, "output")
    now["ended"] = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())
    now["command"] = command
    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    with open(record_path + ".tmp", "w") as stream:
        json.dump(now, stream, indent=1, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    print(f"stage {args.name}: recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
