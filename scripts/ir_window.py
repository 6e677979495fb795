#!/usr/bin/env python3
# ============================================================================
# ir_window.py   activity window of a workload from its bench log
# ============================================================================

import argparse
import re
import sys


class Failure(Exception):
    pass


FIGURE = re.compile(r"FIGURE (stress_from_ns|stress_to_ns) (-?\d+)$")
DECISION = re.compile(r"\[(\d+(?:\.\d+)?) ns\] decision (\d+): ")
SUMMARY = re.compile(r"SUMMARY test (\S+): ")

# The sustained window runs from the first decision word to the third, two
# whole block periods, each with one block of samples and its block-end job
FIRST_DECISION = 1
LAST_DECISION = 3


def read_log(path, workload):
    figures = {}
    decisions = {}
    test = None
    passed = False
    try:
        log = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with log:
        for line in log:
            line = line.strip()
            if line.startswith("FIGURE stress_"):
                match = FIGURE.fullmatch(line)
                if not match:
                    raise Failure(f"unparsed line '{line}'")
                figures[match.group(1)] = float(match.group(2))
            elif " decision " in line and line.startswith("["):
                match = DECISION.match(line)
                if not match:
                    raise Failure(f"unparsed line '{line}'")
                decisions[int(match.group(2))] = float(match.group(1))
            elif line.startswith("SUMMARY"):
                match = SUMMARY.match(line)
                if not match:
                    raise Failure(f"unparsed line '{line}'")
                test = match.group(1)
            elif line.startswith("BENCH FAIL"):
                raise Failure(f"the run failed its own checks ({line})")
            elif line == "BENCH PASS":
                passed = True

    if test != workload:
        raise Failure(f"the log is not of the {workload} run")
    if not passed:
        raise Failure("the log holds no BENCH PASS")

    if workload == "virus":
        missing = [name for name in ("stress_from_ns", "stress_to_ns") if name not in figures]
        if missing:
            raise Failure(f"the log gives no {' and no '.join(missing)}")
        window = figures["stress_from_ns"], figures["stress_to_ns"]
    else:
        missing = [str(index) for index in (FIRST_DECISION, LAST_DECISION) if index not in decisions]
        if missing:
            raise Failure(f"the log gives no decision {' and no '.join(missing)}")
        window = decisions[FIRST_DECISION], decisions[LAST_DECISION]
    if not 0.0 <= window[0] < window[1]:
        raise Failure(f"the window from {window[0]} to {window[1]} ns is empty")
    return window


def main():
    parser = argparse.ArgumentParser(description="Finds the activity window of a workload in its bench log.")
    parser.add_argument("--workload", required=True, choices=("virus", "sustained"))
    parser.add_argument("--log", required=True)
    parser.add_argument("--output", help="file that receives the window as two numbers in ns")
    parser.add_argument("--expect", help="window file of another run, which this log must repeat")
    options = parser.parse_args()

    try:
        window = read_log(options.log, options.workload)
        if options.expect:
            try:
                with open(options.expect) as stream:
                    expected = tuple(float(value) for value in stream.read().split())
            except (OSError, ValueError):
                raise Failure(f"cannot read the window in {options.expect}")
            if expected != window:
                raise Failure(f"the window {window[0]:.1f} to {window[1]:.1f} ns differs from "
                              f"{expected[0]:.1f} to {expected[1]:.1f} ns in {options.expect}")
    except Failure as failure:
        print(f"ir_window: {options.workload}: {failure}: FAIL")
        return 1

    if options.output:
        with open(options.output, "w") as stream:
            stream.write(f"{window[0]:.1f} {window[1]:.1f}\n")
    print(f"ir_window: {options.workload} window {window[0]:.1f} to {window[1]:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
