#!/usr/bin/env python3
# ============================================================================
# step_timing.py   table of timing at each layout step
# ============================================================================

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

STAGES = [
    ("placement and repair", "5_repair_corners.csv"),
    ("clock tree", "6_cts_timing.csv"),
    ("global route", "7_grt_timing.csv"),
    ("detailed route", "8_drt_timing.csv"),
    ("ECO", "9_eco_timing.csv"),
]

HEADER = ["stage", "wires", "clocks", "mode", "corner", "check",
          "wns_ns", "tns_ns", "failing_ends", "cell_area_um2"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
CHECKS = ["setup", "hold"]

COLUMNS = ["Step", "Wires", "func setup WNS", "func setup TNS", "shift setup WNS",
           "shift setup TNS", "hold WNS slow", "hold WNS fast", "Cell area (um2)"]


class SummaryError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{where}: '{text}' is no number")


# ----------------------------------------------------------------------------
# Stage summaries
# ----------------------------------------------------------------------------

def read_stage(path):
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != HEADER:
        raise SummaryError(f"{path}: the header is not {','.join(HEADER)}")

    figures = {}
    common = set()
    for line, row in enumerate(rows[1:], start=2):
        where = f"{path}:{line}"
        if len(row) != len(HEADER):
            raise SummaryError(f"{where}: {len(row)} fields, not {len(HEADER)}")
        entry = dict(zip(HEADER, row))
        key = (entry["mode"], entry["corner"], entry["check"])
        if key in figures:
            raise SummaryError(f"{where}: {' '.join(key)} is given twice")
        figures[key] = (number(entry["wns_ns"], where), number(entry["tns_ns"], where))
        common.add((entry["stage"], entry["wires"], entry["clocks"],
                    number(entry["cell_area_um2"], where)))

    for key in [(m, c, k) for m in MODES for c in CORNERS for k in CHECKS]:
        if key not in figures:
            raise SummaryError(f"{path}: no row for {' '.join(key)}")
    if len(common) != 1:
        raise SummaryError(f"{path}: the rows disagree on stage, wires, clocks or area")
    stage, wires, clocks, area = common.pop()

    hold = {corner: min(figures[(mode, corner, "hold")][0] for mode in MODES)
            for corner in CORNERS}
    return {
        "wires": f"{wires}, {clocks} clocks",
        "func": figures[("func", "slow", "setup")],
        "shift": figures[("shift", "slow", "setup")],
        "hold": hold,
        "area": area,
    }


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------

def signoff_figure(figures, check, mode, corner, path):
    keys = [key for key in figures
            if key.startswith(f"{check}_slack_{mode}_{corner}_") and key.endswith("_ns")]
    if len(keys) != 1:
        raise SummaryError(f"{path}: no single figure {check}_slack_{mode}_{corner}_*_ns")
    return number(str(figures[keys[0]]), f"{path}: {keys[0]}")


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_signoff(path, final_def):
    if not path.is_file():
        raise SummaryError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise SummaryError(f"{path}: unreadable ({error})")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise SummaryError(f"{path}: figures or inputs is no table")

    # The report must have judged this very layout
    digest = file_digest(final_def)
    judged = sorted(name for name in inputs if name.endswith(".def"))
    if [str(inputs[name]) for name in judged] != [digest]:
        raise SummaryError(f"{path}: judged {', '.join(judged) or 'no DEF'}, "
                           f"not {final_def} (sha256 {digest[:12]})")

    def setup(mode):
        worst = signoff_figure(figures, "setup", mode, "slow", path)
        return worst, (0.0 if worst >= 0 else None)

    hold = {corner: min(signoff_figure(figures, "hold", mode, corner, path) for mode in MODES)
            for corner in CORNERS}
    area = None
    if "cell_area_um2" in figures and "macro_area_um2" in figures:
        area = sum(number(str(figures[key]), f"{path}: {key}")
                   for key in ("cell_area_um2", "macro_area_um2"))
    return {
        "wires": "sign-off extraction, propagated clocks",
        "func": setup("func"),
        "shift": setup("shift"),
        "hold": hold,
        "area": area,
    }, digest


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def cells(label, row):
    def slack(value):
        return f"{value:+.3f}"

    def total(value):
        return "not given" if value is None else f"{value:.3f}"

    area = "not run" if row["area"] is None else f"{row['area']:,.0f}"
    return [label, row["wires"], slack(row["func"][0]), total(row["func"][1]),
            slack(row["shift"][0]), total(row["shift"][1]),
            slack(row["hold"]["slow"]), slack(row["hold"]["fast"]), area]


def grid_table(rows):
    widths = [max(len(row[i]) for row in [COLUMNS] + rows) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Collect the timing summaries of the layout steps")
    parser.add_argument("--layout", required=True, type=Path, help="folder of the layout stages")
    parser.add_argument("--signoff", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--output", required=True, type=Path, help="reStructuredText table to write")
    args = parser.parse_args()

    try:
        rows = [cells(label, read_stage(args.layout / name)) for label, name in STAGES]
        signoff, digest = read_signoff(args.signoff, args.layout / "final.def")
        rows.append(cells("sign-off", signoff))

    except (SummaryError, OSError) as error:
        print(f"step_timing: FAIL {error}", file=sys.stderr)
        return 1

    text = [
        ".. " + "=" * 75,
        ".. step_timing.rst   timing at each layout step",
        ".. " + "=" * 75,
        ".. Generated by scripts/step_timing.py (make step-timing) from the",
        ".. timing summaries of the layout stages and the sign-off report of",
        ".. the release.",
        ".. Edit the script, not this file.",
        "",
        "=====================",
        "Timing at each step",
        "=====================",
        "",
        "The table below gives the timing of the layout after each step, in ns.",
        "Setup is taken at the slow corner, and hold is the worse of",
        "both modes at each corner. Every stage times itself on the wires named",
        "in its row, except placement, whose figures come from a session of",
        "their own on the saved placement. Hold is repaired behind the clock",
        "tree, so placement shows it with ideal clocks and unrepaired. The",
        f"sign-off run judges the final DEF with SHA-256 {digest[:12]}.",
        "Sign-off gives no TNS, which is zero where the worst slack is not",
        "negative.",
        "",
    ]
    text += grid_table(rows)
    args.output.write_text("\n".join(text) + "\n")
    print(f"step_timing: wrote {args.output} with {len(rows)} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
