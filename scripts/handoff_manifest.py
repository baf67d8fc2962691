#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

NOTES = [
    "Liberty: each corner written in a session of its own, from the routed parasitics, in func mode; area is cell area, the LEF gives the outline.",
    "SPEF: the kit has one extraction rule set (rcx_patterns.rules), so the files of the three corners hold the same extraction.",
    "SPEF: a partition's file belongs at the path of its instance in the top (u_lane0 to u_lane3, u_frame).",
    "SDC: written after the clock tree with every corner loaded; port delays refer to the register nearest the mean clock arrival.",
    "Units: times in ps, loads in fF, as in the kit's Liberty.",
]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # a stale manifest never outlives a failed check
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    faults = []
    for path in arguments.files:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")
        elif path.endswith(".sdc"):
            with open(path, errors="replace") as handle:
                if any(line.split()[:1] == ["source"] for line in handle):
                    faults.append(f"{path} sources another file")
    if faults:
        for fault in faults:
            print(f"FAIL handoff: {fault}")
        sys.exit(1)

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += " (dirty)"
    folder = os.path.dirname(arguments.output) or "."
    lines = [f"commit {commit}"]
    lines += [f"note {note}" for note in NOTES]
    lines.append("")
    for path in arguments.files:
        lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {os.path.relpath(path, folder)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(arguments.files)} files, commit {commit}, listed in {arguments.output}")


if __name__ == "__main__":
    main()
