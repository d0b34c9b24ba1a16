#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs or its settings changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def stage_digest(inputs, settings, command):
    digest = hashlib.sha256()
    for path in inputs:
        digest.update(f"file {path} {file_digest(path)}\n".encode())
    for setting in settings:
        digest.update(f"set {setting}\n".encode())
    digest.update(("command " + " ".join(command) + "\n").encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="stage name for the log and the run-time table")
    parser.add_argument("--output", action="append", required=True, help="file the stage writes (repeatable)")
    parser.add_argument("--inputs", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="setting passed to the command's environment (repeatable)")
    parser.add_argument("--log", required=True, help="log file")
    parser.add_argument("--times", help="table of run times to append to")
    parser.add_argument("--force", action="store_true", help="run even if nothing changed")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage {args.name}: missing inputs: {' '.join(missing)}")

    environment = dict(os.environ)
    for setting in args.set:
        name, separator, value = setting.partition("=")
        if not separator or not name:
            sys.exit(f"stage {args.name}: setting '{setting}' is not NAME=VALUE")
        environment[name] = value

    digest = stage_digest(args.inputs, args.set, command)
    stamp = args.output[0] + ".hash"
    outputs_exist = all(os.path.isfile(path) for path in args.output)
    if not args.force and outputs_exist and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                print(f"stage {args.name}: up to date")
                return 0

    # STAGE_DRY_RUN=1 only says which stages would run (make -n cannot, since every stage is phony).
    if os.environ.get("STAGE_DRY_RUN") == "1":
        print(f"stage {args.name}: would run")
        return 0

    for path in args.output + [args.log]:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    # A stale stamp must never survive a failed run.
    if os.path.isfile(stamp):
        os.remove(stamp)

    print(f"stage {args.name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
        status = process.wait()
    seconds = time.time() - start

    if args.times:
        with open(args.times, "a") as table:
            result = "ok" if status == 0 else f"failed ({status})"
            table.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')}  {args.name:<16} {seconds:8.1f} s  {result}\n")

    if status != 0:
        with open(args.log) as log:
            tail = log.readlines()[-30:]
        sys.stderr.write("".join(tail))
        sys.exit(f"stage {args.name}: failed with status {status} after {seconds:.1f} s, see {args.log}")

    absent = [path for path in args.output if not os.path.isfile(path)]
    if absent:
        sys.exit(f"stage {args.name}: command succeeded but did not write {' '.join(absent)}")

    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"stage {args.name}: done in {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
