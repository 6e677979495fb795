# ============================================================================
# pad_ring_drc.py   the kit's DRC decks over the pad ring of a layout
# ============================================================================
#
#   python3 scripts/pad_ring_drc.py --gds FINAL.gds --core X0 Y0 X1 Y1 --run-dir DIR [--jobs N]
#
# Cuts the pad ring out of the layout (scripts/pad_ring_gds.py: all that
# lies outside the core, each shape and instance kept whole) and runs the
# kit's DRC on it: the main rule deck and the extra rules of the maximal
# deck, the offgrid and angle rules and the recommended rules, without the
# density rules, which a cut-out cannot meet. The sign-off's own DRC runs
# over the whole die without the extra rules, and takes the pad cells and
# bond pads as black boxes, checking no cut over them; this check covers the
# pads and what joins them.
#
# Every marker of every rule is printed with its count and first places.
# The check fails on any marker of a rule that the kit requires, on a deck
# that did not finish or wrote no results, and on a results file that it
# cannot read. The kit's recommended rules (the deck's RECOMMENDED switch;
# their names end in R) run too. Such a rule may be named with --expect
# RULE=COUNT where its markers are known: it must then show exactly that
# count, so that a change either way fails. A required rule cannot be
# named so. The decks count a marker once in each cell it lies in, not
# once for each place of that cell.

import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as tree
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description="the kit's DRC decks over the pad ring of a layout")
parser.add_argument("--gds", required=True, help="the layout")
parser.add_argument("--core", required=True, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="the core box in um")
parser.add_argument("--run-dir", required=True, help="folder of the cut-out, the decks' logs and results")
parser.add_argument("--jobs", type=int, default=4, help="deck tables run side by side")
parser.add_argument("--expect", action="append", default=[], metavar="RULE=COUNT",
                    help="a rule whose markers are known, with their exact count")
args = parser.parse_args()


def fail(message):
    print(f"pad_ring_drc: FAIL: {message}")
    sys.exit(1)




def recommended(rule):
    """The kit names its recommended rules with a final R, as Pad.fR or Pad.fR_M2."""
    return re.fullmatch(r"[A-Za-z0-9]+\.[a-z][0-9]*R(_[A-Za-z0-9]+)?", rule) is not None


expected = {}
for entry in args.expect:
    match = re.fullmatch(r"([^=]+)=(\d+)", entry)
    if not match:
        fail(f"--expect '{entry}' is not RULE=COUNT")
    if not recommended(match[1]):
        fail(f"--expect names {match[1]}, which is not one of the kit's recommended rules")
    expected[match[1]] = int(match[2])

kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set")
deck = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
if not os.path.isfile(deck):
    fail(f"the kit's DRC runner {deck} is missing")

run_dir = os.path.abspath(args.run_dir)
os.makedirs(run_dir, exist_ok=True)
for old in glob.glob(os.path.join(run_dir, "*")):
    if os.path.isfile(old):
        os.remove(old)

# ----------------------------------------------------------------------------
# Cut-out
# ----------------------------------------------------------------------------

ring_gds = os.path.join(run_dir, "pad_ring.gds")
cells = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
cut = subprocess.run([sys.executable, os.path.join(HERE, "pad_ring_gds.py"), "--gds", args.gds,
                      "--core", *args.core, "--cells", cells, "--output", ring_gds],
                     capture_output=True, text=True)
sys.stdout.write(cut.stdout)
if cut.returncode != 0 or not os.path.isfile(ring_gds):
    sys.stdout.write(cut.stderr)
    fail(f"the cut-out of {args.gds} failed (exit {cut.returncode})")
match = re.search(r" of (\S+) outside the core", cut.stdout)
if not match:
    fail("the cut-out printed no top cell")
top = match[1]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

command = [sys.executable, deck, f"--path={ring_gds}", f"--topcell={top}", f"--run_dir={run_dir}",
           f"--mp={args.jobs}", "--no_density"]
print("pad_ring_drc: " + " ".join(command))
with open(os.path.join(run_dir, "run_drc.log"), "w") as log:
    drc = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
run_log = open(os.path.join(run_dir, "run_drc.log")).read()
# The runner exits 1 where it found markers, and otherwise on an error
if drc.returncode not in (0, 1):
    fail(f"the kit's DRC runner exited {drc.returncode} (run_drc.log)")
if drc.returncode == 1 and "Violations were detected" not in run_log:
    fail("the kit's DRC runner exited 1 without markers (run_drc.log)")
if "generated an exception" in run_log or "Traceback" in run_log:
    fail("a deck table ended in an exception (run_drc.log)")

# Each table of the main deck and the maximal deck writes a log that ends
# in a line of completion
tables = []
for path in sorted(glob.glob(os.path.join(run_dir, f"pad_ring_{top}_*.log"))):
    table = os.path.basename(path)[len(f"pad_ring_{top}_"):-len(".log")]
    text = open(path, errors="replace").read()
    if not re.search(r"DRC run for tables? .* completed in|completed in [0-9.]+ seconds", text):
        fail(f"the deck table '{table}' did not finish ({os.path.basename(path)})")
    tables.append(table)
if "sg13g2_maximal" not in tables:
    fail("the maximal deck (extra rules) did not run")
main_tables = [table for table in tables if table != "sg13g2_maximal"]
if len(main_tables) < 10:
    fail(f"only {len(main_tables)} tables of the main deck ran: {main_tables}")

results = os.path.join(run_dir, f"pad_ring_{top}_full.lyrdb")
if not os.path.isfile(results):
    fail(f"the runner wrote no merged results ({os.path.basename(results)})")

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

try:
    database = tree.parse(results).getroot()
except tree.ParseError as error:
    fail(f"{results} cannot be read: {error}")

categories = {}
for category in database.iter("category"):
    name = category.findtext("name")
    if name:
        categories[name.strip("'")] = (category.findtext("description") or "").strip()

markers = defaultdict(list)
items = database.find("items")
if items is None:
    fail(f"{results} has no list of items")
for item in items.findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    if not rule:
        fail(f"{results} holds an item without a rule")
    place = ""
    values = item.find("values")
    if values is not None:
        for value in values.findall("value"):
            numbers = re.findall(r"-?\d+(?:\.\d+)?", value.text or "")
            if len(numbers) >= 2:
                place = f"({float(numbers[0]):.3f}, {float(numbers[1]):.3f})"
                break
    cell = (item.findtext("cell") or "").split(":")[0]
    if place and cell and cell != top:
        place = f"{place} in {cell}"
    markers[rule].append(place)

print(f"pad_ring_drc: {len(tables)} tables ran ({len(main_tables)} of the main deck and the "
      f"maximal deck), {len(categories)} rules, {sum(len(v) for v in markers.values())} markers")
faults = 0
for rule in sorted(markers):
    places = markers[rule]
    first = "; ".join(place for place in places[:3] if place)
    known = rule in expected
    kind = "recommended" if recommended(rule) else "required"
    print(f"pad_ring_drc: {rule} ({kind}{', known' if known else ''}): {len(places)} markers: "
          f"{categories.get(rule, '')} at {first}")
    if known:
        if len(places) != expected[rule]:
            print(f"pad_ring_drc: {rule}: {len(places)} markers where {expected[rule]} are known")
            faults += 1
    else:
        faults += len(places)
for rule in sorted(expected):
    if rule not in markers:
        print(f"pad_ring_drc: {rule}: no marker where {expected[rule]} are known")
        faults += 1

if faults:
    fail(f"{faults} faults in the pad ring of {args.gds}")
print(f"pad_ring_drc: PASS: the pad ring of {args.gds} breaks no rule of the kit's main and maximal decks"
      + (f" beyond the known {', '.join(f'{r}={c}' for r, c in sorted(expected.items()))}" if expected else ""))
