#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

RAILS = ("VDD", "VSS")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_lines(report_path, layout, level):
    """The ir check's figure and verdict for each rail, as the sign-off report gives them."""
    if not os.path.isfile(report_path):
        return [f"FAIL drop {level}: no sign-off report {report_path}"], True
    try:
        report = json.load(open(report_path))
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError):
        return [f"FAIL drop {level}: {report_path} holds no ir check"], True

    # A report of an older layout would give that layout's figures.
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None or not os.path.isfile(layout) or recorded != digest(layout):
        return [f"FAIL drop {level}: {report_path} was not run on the current {layout}"], True

    items = {item.get("name"): item for item in check.get("items", [])}
    verdict = report.get("verdict", "none")
    lines = []
    missing = False
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None or not item.get("text"):
            lines.append(f"FAIL drop {level} {rail}: no drop/{rail} figure in {report_path}")
            missing = True
            continue
        state = "PASS" if item.get("status") == "pass" else "FAIL"
        lines.append(f"{state} drop {level} {rail}: {item['text']}; ir check {item.get('status')}, "
                     f"level sign-off {verdict}")
    return lines, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="finish", help="layout stage that the sign-off reads")
    parser.add_argument("reports", nargs="+",
                        help="build/signoff/LEVEL/report.json of each level, or REPORT=LAYOUT for a report "
                             "elsewhere or a layout outside build/LEVEL")
    arguments = parser.parse_args()

    failed = False
    missing = False
    for argument in arguments.reports:
        path, _, layout = argument.partition("=")
        if layout:
            level = os.path.basename(os.path.dirname(layout))
        else:
            level = os.path.basename(os.path.dirname(path))
            layout = f"build/{level}/{arguments.stage}.def"
        lines, absent = level_lines(path, layout, level)
        for line in lines:
            print(line)
        failed |= any(line.startswith("FAIL") for line in lines)
        missing |= absent
    if missing:
        sys.exit(2)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
