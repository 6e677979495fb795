#!/usr/bin/env python3
# ============================================================================
# power_rate.py   power of a block at the chip's rate, from windows
# ============================================================================

import argparse
import re
import statistics
import sys


class Failure(Exception):
    pass


KINDS = ("job", "frame", "frame_rest", "rest", "work", "work_write")

DESCRIPTION = {
    "job":        "block-end job",
    "frame":      "frame arriving, engine working",
    "frame_rest": "frame arriving, engine resting",
    "rest":       "engine resting",
    "work":       "engine working, no step writes",
    "work_write": "engine working, steps write",
}

# A window keeps this far from a register write on the ring, which the run
# from a saved state does not repeat, and from the other windows
RING_BEFORE_NS = 5000.0
RING_AFTER_NS = 20000.0
WINDOW_GAP_NS = 5000.0

SHARE_TOLERANCE = 1e-3


# ============================================================================
# Shares and windows from the RTL run
# ============================================================================

def read_run(path):
    run = {"kinds": {}, "segments": [], "tiles": [], "ring": [], "states": [], "measured": None, "failures": []}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words or words[0] != "RATE":
                continue
            try:
                if words[1] == "FAIL:":
                    run["failures"].append(line.strip())
                elif words[1] == "kind":
                    run["kinds"][words[2]] = {"cycles": int(words[4]), "steps": int(words[6]),
                                              "rotations": int(words[8])}
                elif words[1] == "segment":
                    run["segments"].append({"kind": words[2], "from": float(words[3]), "to": float(words[4]),
                                            "cycles": int(words[5]), "steps": int(words[6]),
                                            "rotations": int(words[7])})
                elif words[1] == "tile":
                    counts = [int(word) for word in words[4:9]]
                    run["tiles"].append({"from": float(words[2]), "to": float(words[3]),
                                         "counts": dict(zip(("job", "frame", "frame_rest", "rest", "work"), counts)),
                                         "rotations": int(words[9])})
                elif words[1] == "state":
                    run["states"].append((int(words[2]), words[3]))
                elif words[1] == "ring":
                    run["ring"].append((float(words[2]), float(words[3])))
                elif words[1] == "measured":
                    run["measured"] = {"from": float(words[2]), "to": float(words[3]), "cycles": int(words[5]),
                                       "blocks": int(words[7])}
            except (IndexError, ValueError):
                raise Failure(f"unparsed line '{line.strip()}'")
    if run["failures"]:
        raise Failure(run["failures"][0])
    if run["measured"] is None:
        raise Failure(f"{path} ends before the measurement does")
    return run


def shares_of(run, tile_cycles):
    total = run["measured"]["cycles"]
    counted = sum(kind["cycles"] for kind in run["kinds"].values())
    if counted != total:
        raise Failure(f"the kinds hold {counted} cycles of the {total} measured")
    if sum(sum(tile["counts"].values()) for tile in run["tiles"]) != total:
        raise Failure("the tiles do not hold every measured cycle")
    cycles = {kind: run["kinds"].get(kind, {"cycles": 0})["cycles"] for kind in ("job", "frame", "frame_rest", "rest")}
    cycles["work"] = 0
    cycles["work_write"] = 0
    for tile in run["tiles"]:
        cycles["work_write" if tile["rotations"] > 0 else "work"] += tile["counts"]["work"]
    if cycles["work"] + cycles["work_write"] != run["kinds"]["work"]["cycles"]:
        raise Failure("the tiles' working cycles differ from the working kind's")

    # An engine that rests works only in the sweeps after each job, where
    # nearly every tile holds a writing step. Working cycles without one
    # then lie only in tiles shared with the job or a rest, which give no
    # window of their own, and they count with the working kind that does.
    notes = []
    pure = [tile for tile in run["tiles"]
            if tile["counts"]["work"] == tile_cycles and tile["rotations"] == 0]
    if cycles["work"] > 0 and not pure:
        notes.append(f"work: no tile of {tile_cycles} working cycles without a writing step; "
                     f"its {cycles['work']} cycles count with work_write")
        cycles["work_write"] += cycles["work"]
        cycles["work"] = 0
    return {kind: count / total for kind, count in cycles.items()}, cycles, notes


def states_for(window, states, period_ns):
    """The last saved state at least 16 core cycles ahead of the window, and
    the first one at least 2 ns after it, where the netlist's state is
    compared with the RTL's."""
    ahead = [state for state in states if state[0] <= (window[0] - 16 * period_ns) * 1000.0]
    after = [state for state in states if state[0] >= (window[1] + 2.0) * 1000.0]
    if not ahead or not after:
        return None
    return ahead[-1], after[0]


def clear_of(window, ring, chosen):
    start, end = window
    for ring_from, ring_to in ring:
        if start < ring_to + RING_AFTER_NS and end > ring_from - RING_BEFORE_NS:
            return False
    for other in chosen:
        if start < other[1] + WINDOW_GAP_NS and end > other[0] - WINDOW_GAP_NS:
            return False
    return True


def pick_windows(run, shares, tile_cycles, period_ns):
    chosen = {}
    notes = {}
    saved = {}
    ring = run["ring"]
    states = sorted(run["states"])

    # Segments: the one nearest the kind's mean length and rotations
    for kind in ("job", "frame", "frame_rest"):
        if shares[kind] == 0.0:
            continue
        segments = [segment for segment in run["segments"] if segment["kind"] == kind]
        mean_cycles = statistics.mean(segment["cycles"] for segment in segments)
        mean_rotations = statistics.mean(segment["rotations"] for segment in segments)
        candidates = sorted(segments, key=lambda segment: (abs(segment["rotations"] - mean_rotations),
                                                           abs(segment["cycles"] - mean_cycles), -segment["from"]))
        for segment in candidates:
            window = (segment["from"], segment["to"])
            pair = states_for(window, states, period_ns)
            if pair and clear_of(window, ring, chosen.values()):
                chosen[kind] = window
                saved[kind] = pair
                notes[kind] = (f"{segment['cycles']} cycles, {segment['rotations']} writing steps; "
                               f"mean of {len(segments)}: {mean_cycles:.0f} cycles, {mean_rotations:.2f}")
                break

    # Whole tiles of one kind
    whole = [tile for tile in run["tiles"] if sum(tile["counts"].values()) == tile_cycles]
    rest_tiles = [tile for tile in whole if tile["counts"]["rest"] == tile_cycles]
    work_tiles = [tile for tile in whole if tile["counts"]["work"] == tile_cycles and tile["rotations"] == 0]
    write_tiles = [tile for tile in whole if tile["counts"]["work"] == tile_cycles and tile["rotations"] > 0]

    writing_cycles = sum(tile["counts"]["work"] for tile in run["tiles"] if tile["rotations"] > 0)
    writing_steps = sum(tile["rotations"] for tile in run["tiles"] if tile["rotations"] > 0)
    mean_writes = writing_steps * tile_cycles / writing_cycles if writing_cycles else 0.0

    for kind, tiles, key in (
            ("rest", rest_tiles, None),
            ("work", work_tiles, None),
            ("work_write", write_tiles, lambda tile: abs(tile["rotations"] - mean_writes))):
        if shares[kind] == 0.0:
            continue
        middle = statistics.median(tile["from"] for tile in tiles) if tiles else 0.0
        order = sorted(tiles, key=lambda tile: ((key(tile) if key else 0.0), abs(tile["from"] - middle)))
        for tile in order:
            window = (tile["from"], tile["to"])
            pair = states_for(window, states, period_ns)
            if pair and clear_of(window, ring, chosen.values()):
                chosen[kind] = window
                saved[kind] = pair
                notes[kind] = f"{tile_cycles} cycles, {tile['rotations']} writing steps"
                if kind == "work_write":
                    notes[kind] += f"; mean {mean_writes:.2f} over {writing_cycles} cycles"
                break

    missing = [kind for kind in KINDS if shares[kind] > 0.0 and kind not in chosen]
    if missing:
        raise Failure(f"no clear window with saved states of kind {', '.join(missing)}")
    return chosen, notes, saved


def command_windows(options):
    run = read_run(options.log)
    shares, cycles, folded = shares_of(run, options.tile_cycles)
    chosen, notes, saved = pick_windows(run, shares, options.tile_cycles, options.period_ns)
    measured = run["measured"]
    print(f"power_rate: {measured['blocks']} blocks measured from {measured['from']:.1f} to "
          f"{measured['to']:.1f} ns, {measured['cycles']} core cycles")
    for note in folded:
        print(f"power_rate: {note}")

    # Each line: kind, window in ns, share, cycles, the state that the
    # netlist starts from, and the time and file of the state it must reach
    with open(options.output, "w") as stream:
        for kind in KINDS:
            window = chosen.get(kind, (0.0, 0.0))
            if kind in chosen:
                (_, load_file), (end_ps, end_file) = saved[kind]
                stream.write(f"{kind} {window[0]:.1f} {window[1]:.1f} {shares[kind]:.8f} {cycles[kind]} "
                             f"{load_file} {end_ps / 1000.0:.3f} {end_file}\n")
                print(f"power_rate: {kind:<10} share {shares[kind]:.6f}, window {window[0]:.1f} to "
                      f"{window[1]:.1f} ns ({notes[kind]})")
            else:
                stream.write(f"{kind} 0.0 0.0 {shares[kind]:.8f} {cycles[kind]} - 0 -\n")
                print(f"power_rate: {kind:<10} share {shares[kind]:.6f}, no window needed")
    if options.states:
        with open(options.states, "w") as stream:
            for (_, load_file), (_, end_file) in saved.values():
                stream.write(f"{load_file}\n{end_file}\n")
    return 0


# ============================================================================
# State of the netlist against the RTL
# ============================================================================

def read_state(path, flops):
    try:
        with open(path) as stream:
            lines = stream.read().split()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2 or lines[0] != "time":
        raise Failure(f"{path} is not a saved state")
    rows = (flops + 63) // 64
    bits = "".join(lines[2:2 + rows])
    if len(bits) != flops:
        raise Failure(f"{path} holds {len(bits)} flip-flops, not {flops}")
    return int(lines[1]), bits, lines[2 + rows:]


# The engine's step counts are printed beside the verdict, since a netlist
# of another release shows first as a different count of writing steps
COUNTERS = {"steps": re.compile(r"^u_core\.u_rot\.u_seq\.steps\[(\d+)\]\$"),
            "rotations": re.compile(r"^u_core\.u_rot\.u_seq\.rotations\[(\d+)\]\$")}


def counter(bits, flops, pattern):
    value = 0
    found = False
    for index, name in enumerate(flops):
        match = pattern.match(name)
        if match:
            found = True
            if bits[index] == "x":
                return None
            value |= int(bits[index]) << int(match.group(1))
    return value if found else None


def command_compare(options):
    flops = []
    macros = []
    with open(options.names) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 1:
                flops.append(words[0])
            elif len(words) == 2:
                macros.append((words[0], int(words[1]) + 1))
    macro_words = sum(words for _, words in macros)
    rtl_time, rtl_bits, rtl_words = read_state(options.rtl, len(flops))
    net_time, net_bits, net_words = read_state(options.netlist, len(flops))
    if rtl_time != net_time:
        raise Failure(f"the states were saved at {rtl_time} and {net_time} ps")
    if len(rtl_words) != macro_words or len(net_words) != macro_words:
        raise Failure(f"the states hold {len(rtl_words)} and {len(net_words)} macro words, not {macro_words}")

    # A bit that the RTL never set is not judged
    differ = [index for index in range(len(flops)) if rtl_bits[index] != "x" and rtl_bits[index] != net_bits[index]]
    words_differ = sum(1 for rtl_word, net_word in zip(rtl_words, net_words)
                       if any(r != "x" and r != n for r, n in zip(rtl_word, net_word)))
    counts = {label: (counter(rtl_bits, flops, pattern), counter(net_bits, flops, pattern))
              for label, pattern in COUNTERS.items()}

    print(f"power_rate: {options.window} netlist at {net_time / 1000.0:.1f} ns: {len(differ)} flip-flops and "
          f"{words_differ} macro words differ from the RTL, steps {counts['steps'][1]} against "
          f"{counts['steps'][0]}, writing steps {counts['rotations'][1]} against {counts['rotations'][0]}")
    for index in differ[:10]:
        print(f"power_rate: {options.window} {flops[index]} RTL {rtl_bits[index]} netlist {net_bits[index]}")
    if differ or words_differ:
        raise Failure(f"the netlist does not repeat the RTL over the {options.window} window")
    return 0


# ============================================================================
# Block power
# ============================================================================

TOTAL = re.compile(r"^power_breakdown: rate_(\S+) core total ([0-9.]+) mW")
ACTIVITY = re.compile(r"^power_breakdown: rate_(\S+) activity from ([0-9.]+) to ([0-9.]+) ns")
FAILED = re.compile(r"^power_breakdown: (.*): FAIL$")
BENCH = re.compile(r"^power_breakdown: sustained core total ([0-9.]+) mW")


def read_windows(path):
    windows = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            try:
                kind = words[0]
                start, end, share = float(words[1]), float(words[2]), float(words[3])
            except (IndexError, ValueError):
                raise Failure(f"unparsed line '{line.strip()}' in {path}")
            if kind not in KINDS:
                raise Failure(f"unknown kind {kind} in {path}")
            if kind in windows:
                raise Failure(f"kind {kind} twice in {path}")
            if not 0.0 <= share <= 1.0:
                raise Failure(f"share {share} of {kind} outside 0 to 1")
            windows[kind] = (start, end, share)
    return windows


def read_breakdown(path, kind):
    total = None
    activity = None
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read the breakdown of {kind}: {error.strerror}")
    with stream:
        for line in stream:
            match = FAILED.match(line)
            if match:
                raise Failure(f"breakdown of {kind}: {match.group(1)}")
            match = TOTAL.match(line)
            if match and match.group(1) == kind:
                total = float(match.group(2))
            match = ACTIVITY.match(line)
            if match and match.group(1) == kind:
                activity = (float(match.group(2)), float(match.group(3)))
    if total is None or activity is None:
        raise Failure(f"the breakdown of {kind} gives no activity window or no core total")
    return total, activity


def command_total(options):
    windows = read_windows(options.windows)
    powers = {}
    for item in options.power:
        kind, _, path = item.partition("=")
        if kind in powers:
            raise Failure(f"two breakdowns of {kind}")
        powers[kind] = read_breakdown(path, kind)

    missing = [kind for kind in KINDS if kind not in windows]
    if missing:
        raise Failure(f"no share of {', '.join(missing)}")
    stray = [kind for kind in powers if kind not in windows]
    if stray:
        raise Failure(f"a window power of {', '.join(stray)} but no share")
    share_sum = sum(share for _, _, share in windows.values())
    if abs(share_sum - 1.0) > SHARE_TOLERANCE:
        raise Failure(f"the shares sum to {share_sum:.6f}, not 1")

    total = 0.0
    rows = []
    for kind in KINDS:
        start, end, share = windows[kind]
        if share == 0.0:
            rows.append((kind, None, share, 0.0))
            continue
        if kind not in powers:
            raise Failure(f"no window power of {kind}, whose share is {share:.6f}")
        power, activity = powers[kind]
        if abs(activity[0] - start) > 1.0 or abs(activity[1] - end) > 1.0:
            raise Failure(f"the breakdown of {kind} read {activity[0]:.1f} to {activity[1]:.1f} ns, "
                          f"not its window {start:.1f} to {end:.1f} ns")
        rows.append((kind, power, share, power * share))
        total += power * share

    print(f"power_rate: {'window':<10} {'power (mW)':>11} {'share':>10} {'part (mW)':>10}  kind")
    for kind, power, share, part in rows:
        shown = f"{power:11.3f}" if power is not None else f"{'none':>11}"
        print(f"power_rate: {kind:<10} {shown} {share:10.6f} {part:10.3f}  {DESCRIPTION[kind]}")
    print(f"power_rate: shares sum to {share_sum:.6f}")
    print(f"power_rate: sustained at the chip's rate {total:.3f} mW")

    if options.bench_log:
        bench = None
        try:
            with open(options.bench_log) as stream:
                for line in stream:
                    match = BENCH.match(line)
                    if match:
                        bench = float(match.group(1))
        except OSError:
            pass
        shown = f"{bench:.3f} mW" if bench is not None else "not measured"
        print(f"power_rate: sustained at the bench's frame rate {shown}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Power of a block at the chip's rate.")
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="shares and windows from the RTL run's log")
    windows.add_argument("--log", required=True)
    windows.add_argument("--tile-cycles", type=int, default=4096)
    windows.add_argument("--output", required=True, help="kind, window, share and cycles of each kind")
    windows.add_argument("--period-ns", type=float, required=True, help="core clock period")
    windows.add_argument("--states", help="file that receives the saved states that the windows use")

    compare = commands.add_parser("compare", help="state of the netlist at a window's end against the RTL's")
    compare.add_argument("--names", required=True)
    compare.add_argument("--rtl", required=True)
    compare.add_argument("--netlist", required=True)
    compare.add_argument("--window", required=True)

    total = commands.add_parser("total", help="block power from the windows' shares and powers")
    total.add_argument("--windows", required=True)
    total.add_argument("--power", action="append", default=[], help="KIND=breakdown log")
    total.add_argument("--bench-log", help="breakdown log of the bench's sustained run")

    options = parser.parse_args()
    try:
        return {"windows": command_windows, "compare": command_compare, "total": command_total}[options.command](options)
    except Failure as failure:
        print(f"power_rate: {failure}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
