# Manifest of the hand-off folder: each file, what it is, where and by which run it was made, and its checksum
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time


# Output as git gives it: a porcelain status line begins with a space where the index is clean.
def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


# The last successful run of a stage in a flow folder's run-time table, and the input digest that
# the stage left beside its output
def stage_record(folder, stage, source):
    table = os.path.join(folder, "run_times.txt")
    try:
        with open(table) as handle:
            runs = [line.split() for line in handle if line.strip()]
    except OSError:
        sys.exit(f"manifest: no stage record {table}")
    matches = [run for run in runs if len(run) >= 3 and run[2] == stage and run[-1] == "ok"]
    if not matches:
        sys.exit(f"manifest: {table} has no successful run of {stage}")
    record = f"{folder} {stage} {matches[-1][0]} {matches[-1][1]}"
    for candidate in (source + ".hash", os.path.join(folder, "6_final.odb.hash") if stage.endswith("final") else ""):
        if candidate and os.path.isfile(candidate):
            with open(candidate) as handle:
                record += f" (inputs {handle.read().strip()[:12]})"
            break
    return record


def signoff_record(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"manifest: cannot read {path}: {error}")
    return f"sign-off {folder} ({report.get('verdict', 'no verdict')}, {stamp(path)})"


def flat_record(folder, mode, corner):
    path = os.path.join(folder, "summary.txt")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        sys.exit(f"manifest: no flat timing summary {path}")
    results = [line for line in lines if re.match(rf"(PASS|FAIL|COMPLETE) {mode} {corner}:?", line)] if mode else []
    verdict = f", {results[-1]}" if results else ""
    return f"flat timing {folder} ({stamp(path)}{verdict})"


def run_of(spec, source, mode, corner):
    words = spec.split(":")
    if words[0] == "stage":
        return stage_record(words[1], words[2], source)
    if words[0] == "signoff":
        return f"{signoff_record(words[1])} of {run_of(':'.join(words[2:]), source, mode, corner)}"
    if words[0] == "flat":
        return flat_record(words[1], mode, corner)
    if words[0] == "checkout":
        return "this checkout"
    sys.exit(f"manifest: unknown run '{spec}'")


def main():
    entries_path, output = sys.argv[1:3]
    if os.path.exists(output):
        os.remove(output)
    describe = git("describe", "--always", "--dirty", "--abbrev=7")
    changed = {}
    for line in git("status", "--porcelain", "--untracked-files=all").splitlines():
        changed[line[3:].split(" -> ")[-1]] = "not committed" if line.startswith("??") else "changed in the working tree"

    rows = []
    with open(entries_path) as handle:
        entries = [entry.strip() for entry in handle.read().split("@@") if entry.strip()]
    for entry in entries:
        path, what, level, corner, mode, source, run = entry.split("|")
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        commit = describe
        if source in changed:
            commit += f", source {changed[source]}"
        rows.append([os.path.relpath(path, os.path.dirname(output)), what, level, corner, mode, source,
                     run_of(run, source, mode, corner), commit, digest(path), os.path.getsize(path)])

    # A file left from an earlier hand-off would travel with this one unlisted.
    folder = os.path.dirname(output)
    listed = {row[0] for row in rows}
    stray = []
    for root, folders, files in os.walk(folder):
        folders[:] = [name for name in folders if os.path.relpath(os.path.join(root, name), folder) != "work"]
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative not in listed and relative != os.path.basename(output):
                stray.append(relative)
    if stray:
        sys.exit(f"manifest: {len(stray)} files in {folder} belong to no view, first {sorted(stray)[0]}; remove them")

    # One extraction serves every corner, which the rows say where the files are the same.
    by_digest = {}
    for row in rows:
        if row[1].startswith("parasitics"):
            by_digest.setdefault((row[2], row[8]), []).append(row)
    for same in by_digest.values():
        if len(same) > 1:
            for row in same:
                row[1] += ", one extraction for " + " ".join(other[3] for other in same)

    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "what", "level", "corner", "mode", "source", "run", "commit", "sha256", "bytes"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files, checkout {describe}, written to {output}")


if __name__ == "__main__":
    main()
