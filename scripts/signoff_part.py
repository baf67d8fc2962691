#!/usr/bin/env python3
import argparse
import re
import sys

# the lines of each part's log that carry its key figures
FIGURES = {
    "flat-timing": [r"^flat timing at (\w+) met: (.*)", r"flat timing at (\w+): (setup .*)",
                    r"(port budgets): (\d+ bus\(es\) outside)", r"^reset path to (\w+): (setup slack [-\d.]+ ps at \w+)"],
    "reset-paths": [r"^(in_ready|out_valid): ([-\d.]+ ps of slack at ss)"],
    "clock": [r"(?:PASS|FAIL) clock (\w+): (tap spread [\d.]+ ps)", r"(?:PASS|FAIL) clock (\w+): (insertion [\d.]+ ps)",
              r"(?:PASS|FAIL) clock (\w+): (skew [\d.]+ ps over \d+ clock pins \(\d+ of SRAMs\))"],
    "cells": [r"(?:PASS|FAIL) cells (\w+): (SLVT share [\d.]+%)", r"(?:PASS|FAIL) cells (\w+): (hold buffers [\d.]+%)"],
    "drop": [r"(?:PASS|FAIL) drop (\w+ \w+): ([\d.]+ %)"],
    "floorplan": [r"check_floorplan (\w+): (\d+ of \d+) checks"],
    "xprop": [r"(?:PASS|FAIL) xprop (\w+): (\d+ control outputs known)"],
    "scan": [r"(?:PASS|FAIL) scan shift (\w+): (\d+ chains?, \d+ flops)"],
    "power": [r"^(decoder) power on the workload: (.*)"],
    "workload": [r"(?:PASS|FAIL)\S* (.*)()"],
}

# lines that show that a part stopped short of a verdict
NO_VERDICT = re.compile(r"ended without a verdict|does not exist|No rule to make target|no sign-off report|"
                        r"holds no|no \S+ figure|is missing|cannot|No such file")


def pending_rows(path):
    rows = {}
    try:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                rows[key] = line.strip()
    except OSError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--missing", default="", help="inputs of the part that do not exist")
    parser.add_argument("name")
    parser.add_argument("status", type=int)
    parser.add_argument("seconds", type=int)
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log, errors="replace").read().splitlines()
    except OSError:
        lines = []
    time = f"{arguments.seconds} s"

    if arguments.missing:
        print(f"FAIL {arguments.name}: cannot run, missing {arguments.missing} ({time})")
        return 1

    figures = []
    for pattern in FIGURES.get(arguments.name, []):
        for line in lines:
            match = re.search(pattern, line)
            if match:
                figures.append(" ".join(group for group in match.groups() if group))
    figure = "; ".join(dict.fromkeys(figures)) or "no figure"

    # a listed miss: a check that printed OPEN, or a floorplan key marked pending
    rows = pending_rows(arguments.pending)
    opened = []
    for line in lines:
        match = re.match(r"OPEN (\S+?):", line) or re.match(r"pending .*\((\S+)\)$", line)
        if match:
            opened.append(rows.get(match.group(1), match.group(1)))

    if arguments.status != 0:
        failed = [line for line in lines if re.match(r"(FAIL|fail) |Error: flat_timing\.tcl, \d+ flat timing at \w+: setup", line)]
        crashed = [line for line in lines if NO_VERDICT.search(line)]
        if crashed or not failed:
            reason = (crashed or lines[-1:] or ["no output"])[0].strip()
            print(f"FAIL {arguments.name}: cannot run (exit {arguments.status}), {reason} ({time})")
        else:
            print(f"FAIL {arguments.name}: {figure}; {len(failed)} failing, first: {failed[0].strip()[:160]} ({time})")
        return 1
    if opened:
        print(f"OPEN {arguments.name}: {figure} ({time})")
        for row in dict.fromkeys(opened):
            print(f"  pending: {row}")
        return 0
    print(f"PASS {arguments.name}: {figure} ({time})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
