#!/usr/bin/env python3
# ============================================================================
# eco_changes.py   layout changes of an ECO stage against the release
# ============================================================================

import argparse
import hashlib
import os
import pickle
import re
import sys

FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
LISTED = 40


class Layout:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = int(units.group(1)) if units else 1000
        self.cells = {}
        self.nets = {}

        components = section(text, "COMPONENTS")
        for entry in components.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = None
            if "(" in words:
                start = words.index("(")
                place = (words[start - 1], int(words[start + 1]), int(words[start + 2]), words[start + 4])
            self.cells[words[1]] = (words[2], place)

        for entry in section(text, "NETS").split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            head, _, routing = entry.partition("+ ROUTED")
            name = head.split()[1]
            pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
            wires = hashlib.sha1(routing.encode()).hexdigest() if routing else ""
            self.nets[name] = (pins, wires)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        raise ValueError(f"the DEF has no {name} section")
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def load(path, cache):
    if cache and os.path.exists(cache) and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache, "rb") as stream:
            return pickle.load(stream)
    layout = Layout(path)
    if cache:
        with open(cache, "wb") as stream:
            pickle.dump(layout, stream)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Compares the DEF of an ECO stage with the released layout.")
    parser.add_argument("--release", required=True, help="DEF of the released layout")
    parser.add_argument("--release-cache", help="pickled reading of the released DEF")
    parser.add_argument("--stage", required=True, help="DEF of the ECO stage")
    parser.add_argument("--touched", help="writes the nets whose pins changed or moved")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = load(args.release, args.release_cache)
    after = load(args.stage, None)

    # Cells
    added, removed, moved, resized = [], [], [], []
    fillers_added = fillers_removed = 0
    for name, (master, place) in after.cells.items():
        if name not in before.cells:
            if FILLER.match(master):
                fillers_added += 1
            else:
                added.append((name, master))
            continue
        old_master, old_place = before.cells[name]
        if FILLER.match(old_master) or FILLER.match(master):
            if (old_master, old_place) != (master, place):
                fillers_removed += 1
                fillers_added += 1
            continue
        if old_master != master:
            resized.append((name, old_master, master))
        elif old_place != place:
            distance = 0.0
            if old_place and place:
                distance = (abs(old_place[1] - place[1]) + abs(old_place[2] - place[2])) / before.units
            moved.append((name, master, distance))
    for name, (master, _) in before.cells.items():
        if name not in after.cells:
            if FILLER.match(master):
                fillers_removed += 1
            else:
                removed.append((name, master))

    # Nets
    changed_cells = {name for name, _ in added} | {name for name, _ in removed} | \
                    {name for name, *_ in moved} | {name for name, *_ in resized}
    new_nets, gone_nets, repinned, rerouted, touched = [], [], [], [], []
    for name, (pins, wires) in after.nets.items():
        if name not in before.nets:
            new_nets.append(name)
            touched.append(name)
            continue
        old_pins, old_wires = before.nets[name]
        if pins != old_pins:
            repinned.append(name)
        if wires != old_wires:
            rerouted.append(name)
        if pins != old_pins or any(cell in changed_cells for cell, _ in pins):
            touched.append(name)
    for name in before.nets:
        if name not in after.nets:
            gone_nets.append(name)
    routed_new = [name for name in new_nets if after.nets[name][1]]

    if args.touched:
        with open(args.touched, "w") as stream:
            stream.write("".join(f"{name}\n" for name in sorted(touched)))

    with open(args.report, "w") as stream:
        def line(text=""):
            stream.write(text + "\n")
        line(f"{args.stage} against the release layout {args.release}")
        line()
        line(f"{'cells added':<40} {len(added):>8}")
        line(f"{'cells removed':<40} {len(removed):>8}")
        line(f"{'cells moved':<40} {len(moved):>8}")
        line(f"{'cells resized':<40} {len(resized):>8}")
        line(f"{'filler cells removed':<40} {fillers_removed:>8}")
        line(f"{'filler cells added':<40} {fillers_added:>8}")
        line(f"{'nets added':<40} {len(new_nets):>8}")
        line(f"{'nets removed':<40} {len(gone_nets):>8}")
        line(f"{'nets with other pins':<40} {len(repinned):>8}")
        line(f"{'nets with other wires':<40} {len(rerouted):>8}")
        line(f"{'new nets with wires':<40} {len(routed_new):>8}")
        line(f"{'nets touched by the changes':<40} {len(touched):>8}")
        if moved:
            line(f"{'largest move (um)':<40} {max(distance for *_, distance in moved):>8.2f}")
        for title, items in (("Cells added", added), ("Cells removed", removed),
                             ("Cells resized", resized), ("Cells moved, distance in um", moved)):
            line()
            line(f"{title} ({len(items)})")
            for item in sorted(items)[:LISTED]:
                line("  " + "  ".join(f"{value:.2f}" if isinstance(value, float) else value for value in item))
            if len(items) > LISTED:
                line(f"  and {len(items) - LISTED} more")
        line()
        line(f"Nets with other wires ({len(rerouted)})")
        for name in sorted(rerouted)[:LISTED]:
            line(f"  {name}")
        if len(rerouted) > LISTED:
            line(f"  and {len(rerouted) - LISTED} more")
    print(f"eco changes: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
          f"{len(resized)} resized, {fillers_removed} fillers removed, {fillers_added} fillers added, "
          f"{len(rerouted)} nets with other wires, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
