#!/usr/bin/env python3
# ============================================================================
# virus_length.py   power virus run length against its cycle limit
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys


class Failure(Exception):
    pass


CYCLE_LIMIT = 10000
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)$")
SUMMARY = re.compile(r"SUMMARY test (\S+): .*, (\d+) core cycles, (\d+(?:\.\d+)?) us$")
WINDOW = ("stress_from_ns", "stress_to_ns")


# The command runs in a session of its own, so that a time-out or an
# interrupt ends it with every process that it started
def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"cannot start {command[0]}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"the virus run went past {timeout} s")
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGKILL)
            raise


def read_log(log_path):
    figures = {}
    summary = None
    passed = False
    failed = None
    try:
        log = open(log_path)
    except OSError as error:
        raise Failure(f"cannot read {log_path}: {error.strerror}")
    with log:
        for line in log:
            line = line.strip()
            if line.startswith("FIGURE stress_"):
                match = FIGURE.fullmatch(line)
                if not match:
                    raise Failure(f"unreadable line '{line}'")
                if match.group(1) in figures:
                    raise Failure(f"{match.group(1)} is given twice")
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("SUMMARY"):
                match = SUMMARY.fullmatch(line)
                if not match or summary is not None:
                    raise Failure(f"unreadable or second summary '{line}'")
                summary = (match.group(1), int(match.group(2)), float(match.group(3)) * 1000.0)
            elif line == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL") and failed is None:
                failed = line
    return figures, summary, passed, failed


def judge(figures, summary, passed, failed, period):
    if failed:
        raise Failure(f"the virus run failed its own checks ({failed})")
    if summary is None:
        raise Failure("the log holds no summary line, so the run did not end")
    test, run_cycles, end_ns = summary
    if test != "virus":
        raise Failure(f"the log is of the {test} run, not of the virus run")
    if not passed:
        raise Failure("the log holds no BENCH PASS")
    missing = [name for name in WINDOW if name not in figures]
    if missing:
        raise Failure(f"the log gives no {' and no '.join(missing)}")

    start, stop = figures["stress_from_ns"], figures["stress_to_ns"]
    if not 0 <= start < stop:
        raise Failure(f"the stress window from {start} ns to {stop} ns is empty or reversed")
    if stop > end_ns + 50.0:
        raise Failure(f"the stress window ends at {stop} ns, after the run ended at {end_ns:.0f} ns")

    window_cycles = (stop - start) / period
    over = []
    if run_cycles >= CYCLE_LIMIT:
        over.append(f"the run took {run_cycles} core cycles")
    if window_cycles >= CYCLE_LIMIT:
        over.append(f"the stress window lasts {window_cycles:.0f} core cycles")
    if over:
        raise Failure(f"{' and '.join(over)}, limit {CYCLE_LIMIT}")
    return run_cycles, window_cycles, start, stop


def main():
    parser = argparse.ArgumentParser(description="Judges the length of the power virus run from its log.")
    parser.add_argument("--log", required=True, help="log of the virus run, written first when a command is given")
    parser.add_argument("--period-ns", type=float, default=8.695, help="core clock period")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command of the virus run")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    try:
        status = run(command, options.log, options.timeout) if command else 0
        figures, summary, passed, failed = read_log(options.log)
        if status != 0:
            raise Failure(f"the simulation ended with status {status}, see {options.log}")
        run_cycles, window_cycles, start, stop = judge(figures, summary, passed, failed, options.period_ns)
    except Failure as failure:
        print(f"virus_length: {failure}: FAIL")
        return 1

    print(f"virus_length: run {run_cycles} core cycles from time zero, stress window {window_cycles:.0f} "
          f"core cycles ({start} ns to {stop} ns), both under {CYCLE_LIMIT}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
