#!/usr/bin/env python3
"""Power and leakage of every level at each corner, from flow/power_corners.tcl's reports, and the
whole decoder's (four lanes, the frame unit and the top's own cells). A missing or unparsed report fails."""
import argparse
import re
import sys

LINE = re.compile(r"^level (\w+) corner (\w+): total ([\d.]+) mW, leakage ([\d.]+) mW, .* with it ([\d.]+) mW; "
                  r"activity on (\d+) pins, (\d+) pins without$")
COUNT = {"ecc_lane": 4, "ecc_frame": 1, "ecc_top": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="tt ss")
    parser.add_argument("reports", nargs="+", help="LEVEL_CORNER.rpt files")
    arguments = parser.parse_args()

    figures = {}
    failed = False
    for path in arguments.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            print(f"FAIL power: {path} does not exist")
            failed = True
            continue
        match = LINE.match(lines[-1]) if lines else None
        if not match:
            print(f"FAIL power: no figure line at the end of {path}")
            failed = True
            continue
        level, corner = match.group(1), match.group(2).lower()
        figures[level, corner] = (float(match.group(5)), float(match.group(4)))

    corners = arguments.corners.split()
    print(f"{'level':10s} " + " ".join(f"{c.upper() + ' power':>10s} {c.upper() + ' leakage':>12s}" for c in corners))
    for level in COUNT:
        cells = []
        for corner in corners:
            if (level, corner) not in figures:
                print(f"FAIL power: no figure for {level} at {corner.upper()}")
                failed = True
                cells.append(f"{'-':>10s} {'-':>12s}")
            else:
                power, leakage = figures[level, corner]
                cells.append(f"{power:8.2f} mW {leakage:9.3f} mW")
        print(f"{level:10s} " + " ".join(cells))
    if failed:
        sys.exit(1)
    totals = []
    summary = []
    for corner in corners:
        power = sum(COUNT[level] * figures[level, corner][0] for level in COUNT)
        leakage = sum(COUNT[level] * figures[level, corner][1] for level in COUNT)
        totals.append(f"{power:8.2f} mW {leakage:9.3f} mW")
        summary.append(f"{corner.upper()} {power:.2f} mW, leakage {leakage:.3f} mW")
    print(f"{'decoder':10s} " + " ".join(totals))
    print("PASS power: every level's power and leakage at " + " and ".join(c.upper() for c in corners) +
          ", memories at their Liberty power plus the sign-off's allowance")
    print("decoder power on the workload: " + "; ".join(summary))


if __name__ == "__main__":
    main()
