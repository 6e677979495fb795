#!/usr/bin/env python3
# ============================================================================
# xcheck.py   verdict of the unknown output simulation
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys


class Failure(Exception):
    pass


FIGURE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
UNKNOWN = re.compile(r"XCHECK unknown at (\d+(?:\.\d+)?) ns:((?: \S+)+)$")
WATCH = re.compile(r"XCHECK watch from (\d+(?:\.\d+)?) ns, (\d+(?:\.\d+)?) ns after release$")
FIGURES = ("settle_core_cycles", "watch_core_cycles", "known_after_ns")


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
            raise Failure(f"the simulation ran past {timeout} s")
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGKILL)
            raise


def judge(log_path, status):
    figures = {}
    unknown = []
    verdict = None
    watched = False
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("FIGURE"):
                match = FIGURE.fullmatch(line)
                if not match:
                    raise Failure(f"unreadable line '{line}'")
                figures[match.group(1)] = float(match.group(2))
            elif line.startswith("XCHECK unknown"):
                match = UNKNOWN.fullmatch(line)
                if not match:
                    raise Failure(f"unreadable line '{line}'")
                unknown.append((float(match.group(1)), match.group(2).split()))
            elif line.startswith("XCHECK watch"):
                if not WATCH.fullmatch(line):
                    raise Failure(f"unreadable line '{line}'")
                watched = True
            elif line == "XCHECK PASS":
                verdict = "PASS"
            elif line.startswith("XCHECK FAIL"):
                verdict = "FAIL"
            elif line.startswith("XCHECK"):
                raise Failure(f"unreadable line '{line}'")

    if unknown:
        time, names = unknown[0]
        more = f" and {len(unknown) - 1} more events" if len(unknown) > 1 else ""
        raise Failure(f"{' '.join(names)} unknown at {time:.3f} ns{more}")
    if verdict is None or not watched:
        raise Failure(f"the simulation stopped before its verdict, status {status}, see {log_path}")
    if verdict != "PASS" or status != 0:
        raise Failure(f"the simulation ended with status {status} and verdict {verdict}, see {log_path}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Failure(f"the log gives no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Runs the unknown output simulation and judges its log.")
    parser.add_argument("--name", required=True, help="design view, such as rtl or netlist")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    try:
        if not command:
            raise Failure("no simulation command given")
        status = run(command, options.log, options.timeout)
        figures = judge(options.log, status)
    except Failure as failure:
        print(f"xcheck {options.name}: {failure}: FAIL")
        return 1

    settle = int(figures["settle_core_cycles"])
    watch = int(figures["watch_core_cycles"])
    print(f"xcheck {options.name}: control outputs known {figures['known_after_ns']:.1f} ns after release "
          f"and through core cycles {settle} to {settle + watch} after it: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
