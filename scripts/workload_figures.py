#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

FIGURE = "frame_cycles"
FIGURE_LINE = re.compile(r"^FIGURE " + FIGURE + r"\b(.*)$")
ERROR_LINE = re.compile(r"\berror\b", re.I)

# exit status: 1 for a run that ended with a verdict and missed it, 2 for one
# that could not be judged
MISSED = 1
NOT_JUDGED = 2


def frame_limit(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"cannot read {path}: {error}"
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_" + FIGURE and isinstance(goal.get("max"), (int, float)):
            return goal["max"], None
    return None, f"{path} gives no maximum for bench_{FIGURE}"


def read_timings(path):
    timings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return timings
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[1].lstrip("-").isdigit() and fields[2].isdigit():
            timings[fields[0]] = (int(fields[1]), int(fields[2]) / 1000.0)
    return timings


def judge_run(test, timing, log_path):
    # returns the summary text, the figure or None, and the failures found
    if timing is None:
        return "not run", None, [(NOT_JUDGED, f"{test}: no record of the run")]
    status, seconds = timing
    summary = f"exit {status:<3d} {seconds:7.1f} s"
    try:
        lines = open(log_path, errors="replace").read().splitlines()
    except OSError:
        return summary + "  no log", None, [(NOT_JUDGED, f"{test}: no log {log_path}")]

    failures = []
    if status == 124:
        failures.append((NOT_JUDGED, f"{test}: timed out after {seconds:.0f} s"))
    elif status != 0:
        first_error = next((line.strip() for line in lines if ERROR_LINE.search(line)), "no error line")
        failures.append((NOT_JUDGED, f"{test}: the simulator exited {status} ({first_error[:160]})"))

    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    summary += f"  {verdict}"
    if verdict == "BENCH FAIL":
        first_error = next((line.strip() for line in lines if line.startswith("ERROR")), "no ERROR line")
        failures.append((MISSED, f"{test}: BENCH FAIL ({first_error[:160]})"))
    elif verdict != "BENCH PASS":
        failures.append((NOT_JUDGED, f"{test}: no BENCH line in {log_path}"))

    figure = None
    if test == "workload":
        values = [match.group(1).strip() for match in map(FIGURE_LINE.match, lines) if match]
        if len(values) != 1:
            failures.append((NOT_JUDGED, f"{test}: {len(values)} FIGURE {FIGURE} lines, one expected"))
        else:
            try:
                figure = float(values[0])
                summary += f"  {FIGURE} {figure:.1f}"
            except ValueError:
                failures.append((NOT_JUDGED, f"{test}: FIGURE {FIGURE} '{values[0]}' is not a number"))
    return summary, figure, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("directory")
    parser.add_argument("tests", nargs="+")
    arguments = parser.parse_args()

    failures = []
    for netlist in arguments.netlist:
        if not os.path.isfile(netlist):
            failures.append((NOT_JUDGED, f"netlist {netlist} is missing"))
    limit, problem = frame_limit(arguments.limits)
    if problem:
        failures.append((NOT_JUDGED, problem))

    timings = read_timings(os.path.join(arguments.directory, "runs.txt"))
    figure = None
    width = max(14, max(len(test) for test in arguments.tests) + 2)
    for test in arguments.tests:
        log_path = os.path.join(arguments.directory, f"{test}.log")
        summary, run_figure, run_failures = judge_run(test, timings.get(test), log_path)
        print(f"  {test:<{width}s}{summary}")
        failures += run_failures
        if run_figure is not None:
            figure = run_figure

    if "workload" not in arguments.tests:
        failures.append((NOT_JUDGED, "no workload run, so no frame time"))
    elif figure is not None and limit is not None:
        if figure > limit:
            failures.append((MISSED, f"{FIGURE} {figure:.1f} is above the limit of {limit} ({arguments.limits})"))

    if failures:
        for _, text in failures:
            print(f"FAIL {text}")
        sys.exit(max(kind for kind, _ in failures))
    print(f"PASS {len(arguments.tests)} runs on {' '.join(arguments.netlist)}, "
          f"{FIGURE} {figure:.1f} against at most {limit}")


if __name__ == "__main__":
    main()
