#!/usr/bin/env python3
import argparse
import re
import sys

SHOWN = re.compile(r"^(PASS|FAIL|unknown at |chain \d|clock \w+: |ecc_\w+: |  )")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("name")
    parser.add_argument("status", type=int)
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log, errors="replace").read().splitlines()
    except OSError:
        lines = []
    shown = [line for line in lines if SHOWN.match(line)]
    passed = any(line.startswith("PASS") for line in lines)
    failed = any(line.startswith("FAIL") for line in lines)

    # a bad input must end in a FAIL line and a non-zero exit, so that a crash
    # is never taken for a catch
    if arguments.expect_fail:
        for line in shown[:12]:
            print(f"  {line}")
        if arguments.status != 0 and failed:
            print(f"PASS {arguments.name}: the check fails on its bad input, as it must")
            sys.exit(0)
        print(f"FAIL {arguments.name}: the check gave no failure on its bad input (exit {arguments.status}), "
              f"see {arguments.log}")
        sys.exit(1)

    for line in shown[:40]:
        print(line)
    if arguments.status == 0 and passed and not failed:
        sys.exit(0)
    if not failed:
        print(f"FAIL {arguments.name}: ended without a verdict (exit {arguments.status}), see {arguments.log}")
        for line in lines[-5:]:
            print(f"  {line}")
    sys.exit(1)


if __name__ == "__main__":
    main()
