#!/usr/bin/env python3
# ============================================================================
# rest_breakdown.py   where a window's power goes, by part and branch
# ============================================================================

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


PARTS = (
    ("clock_ahead", "clock tree from the pad to the first gate"),
    ("clock_gates", "clock gates, their own clock pins"),
    ("clock_behind", "clock tree behind the gates"),
    ("register_clock_free", "clock pins of free-running registers"),
    ("register_clock_gated", "clock pins of gated registers"),
    ("register_data", "register data"),
    ("logic", "other logic"),
    ("macro_clock", "macros, clock pins"),
    ("macro_other", "macros, other pins"),
    ("macro_leakage", "macros, leakage"),
    ("leakage", "leakage of the rest"),
)

# The parts must meet the router's core total to this many watts
TOTAL_TOLERANCE_W = 1e-6

# Registers that must take the clock through a rest, by group, as RTL names
# below the chip's top, with [*] for an index in the path. A register is kept
# when a signal of another clock or a pad reaches it with no earlier edge of
# its own clock to announce it (synchronizer stages), or when it must act in
# the cycle after such a register or a block end changes (the FIFO read
# pointers and the Goertzel sequencer that pops them, the job start, the
# toggles of the handshakes). The TAP and the reset synchronizers run on
# clocks and resets of their own. A register of a group that stands behind a
# root gate is not kept: the enable of that gate must cover it, as it does
# from release 1.5 for the Goertzel sequencer and the start of a job.
KEPT_GROUPS = (
    ("fifo_read", "sample FIFO, read side", (
        "u_core.u_smp_rx.u_fifo.g_sync[*].u_write_sync.u_stage*",
        "u_core.u_smp_rx.u_fifo.u_drop_sync.u_stage*",
        "u_core.u_smp_rx.u_fifo.read_bin",
        "u_core.u_smp_rx.u_fifo.read_gray",
        "u_core.u_smp_rx.u_fifo.drop_seen",
        "u_core.u_smp_rx.u_fifo.fifo_overflow",
        "u_core.u_gtz.busy",
        "u_core.u_gtz.op_x",
        "u_core.u_gtz.step",
    )),
    ("ring_crossings", "register ring crossings", (
        "u_core.u_ring.u_core.u_request_sync.u_stage*",
        "u_core.u_ring.u_core.u_acknowledge_sync.u_stage*",
        "u_core.u_ring.u_core.config_acknowledge",
        "u_core.u_ring.u_core.status_request",
        "u_core.u_ring.u_core.started",
        "u_core.u_ring.u_regs.u_acknowledge_sync.u_stage*",
        "u_core.u_ring.u_regs.u_taken_sync.u_stage*",
        "u_core.u_ring.u_regs.u_request_sync.u_stage*",
        "u_core.u_ring.u_regs.request_seen",
        "u_core.u_ring.u_regs.config_request",
        "u_core.u_ring.u_regs.update_pending",
        "u_core.u_ring.u_regs.status_acknowledge",
    )),
    ("decision_crossing", "decision port handshake", (
        "u_core.u_dec_tx.request",
        "u_core.u_dec_tx.u_acknowledge_sync.u_stage*",
        "u_core.u_dec_tx.u_request_sync.u_stage*",
        "u_core.u_dec_tx.acknowledge",
        "u_core.u_dec_tx.unit_ready",
    )),
    ("job_start", "start of a job", (
        "u_core.u_gtz.block_done",
        "u_core.u_gtz.overrun",
        "u_core.u_cov.state",
        "u_core.u_cov.band",
        "u_core.u_cov.job_busy",
        "u_core.u_cov.pause_req",
        "u_core.u_cov.x_start",
        "u_core.u_cov.cmd_valid",
        "u_core.u_cov.cmd_kind",
        "u_core.u_cov.decide",
        "u_core.u_cov.x_seen",
        "u_core.u_cov.y_seen",
        "u_core.u_cov.feat_seen",
    )),
    ("tap", "TAP and stress request", (
        "u_core.u_tap.*",
        "u_core.u_stress_sync.u_stage*",
    )),
    ("reset_synchronizers", "reset synchronizers", (
        "u_crg.*.u_stage*",
    )),
)


def plain(name):
    return name.replace("\\", "")


def rtl_name(instance):
    """Register name of the RTL: no cell suffix, no bit index, [*] for path indices."""
    name = instance.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def kept_group(name):
    for group, _, patterns in KEPT_GROUPS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")):
                return group
    return ""


# ============================================================================
# Tables of the window
# ============================================================================

def read_tsv(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_units(path):
    """Unit prefixes of the power breakdown, first match wins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(r"set unit_prefixes \{([^}]*)\}", text)
    if not match:
        raise Failure(f"no unit_prefixes in {path}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise Failure(f"unit_prefixes in {path} are not pairs")
    return list(zip(words[0::2], words[1::2]))


class Window:
    def __init__(self, directory, name):
        self.name = name
        design = {}
        self.clocks = []
        for row in read_tsv(os.path.join(directory, f"{name}_design.tsv")):
            if row["key"] == "clock":
                clock, period, ports = row["value"].split()
                self.clocks.append((clock, float(period), ports.split(",")))
            else:
                design[row["key"]] = row["value"]
        for key in ("from_ns", "to_ns", "design_total_w", "pad_total_w", "core_um"):
            if key not in design:
                raise Failure(f"no {key} in {name}_design.tsv")
        self.from_ns = float(design["from_ns"])
        self.to_ns = float(design["to_ns"])
        self.vcd = os.path.join(directory, design.get("vcd", ""))
        self.parasitics = design.get("parasitics", "")
        self.annotated_pct = float(design.get("annotated_pct", "0"))
        self.core_total = float(design["design_total_w"]) - float(design["pad_total_w"])
        self.core_box = [float(value) for value in design["core_um"].split()]

        self.cells = {}
        for row in read_tsv(os.path.join(directory, f"{name}_cells.tsv")):
            self.cells[plain(row["instance"])] = {
                "master": row["master"],
                "type": row["type"],
                "sequential": row["sequential"] == "1",
                "x": float(row["x_um"]),
                "y": float(row["y_um"]),
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "clock_pin": float(row["clock_pin_w"]) if row["clock_pin_w"] else 0.0,
            }

        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for row in read_tsv(os.path.join(directory, f"{name}_pins.tsv")):
            instance = plain(row["instance"])
            net = plain(row["net"])
            pin = {"net": net, "direction": row["direction"], "clock": row["clock"] == "1",
                   "density": float(row["density"]), "duty": float(row["duty"])}
            self.pins[instance][row["pin"]] = pin
            if row["direction"] == "in":
                self.loads[net].append((instance, row["pin"]))
            else:
                self.drivers[net].append((instance, row["pin"]))

        self.macros = []
        for row in read_tsv(os.path.join(directory, f"{name}_macros.tsv")):
            self.macros.append({"name": plain(row["instance"]), "orient": row["orient"],
                                "box": [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]})
        if not self.cells or not self.pins or not self.macros:
            raise Failure(f"the tables of {name} are empty")

    def is_pad(self, name):
        return self.cells[name]["type"].startswith("PAD") or self.cells[name]["type"] == "COVER"

    def outputs(self, name):
        return [pin["net"] for pin in self.pins[name].values() if pin["direction"] == "out"]

    def dynamic(self, name):
        return self.cells[name]["internal"] + self.cells[name]["switching"]


# ============================================================================
# Clock trees
# ============================================================================

def is_gate(cell):
    return "lgcp" in cell["master"]


# A unit's gate at the root of its branch keeps this name, with or without
# gates below it
ROOT_GATE_NAME = "u_gate_unit"


def root_gates(tree):
    """Gates with another gate below them, the heads of gates in cascade, and the units' root gates."""
    roots = {cell["above"] for cell in tree.values() if cell["kind"] == "gate" and cell["above"] is not None}
    roots.update(name for name, cell in tree.items()
                 if cell["kind"] == "gate" and f".{ROOT_GATE_NAME}." in f".{name}.")
    return roots


def behind_root(tree, roots, gate):
    """Whether a sink clocked through the gate hangs below a root gate."""
    return bool(gate) and (gate in roots or tree[gate]["above"] is not None)


def trace_clocks(window):
    """Tree cells and sinks of every clock, from its pad."""
    tree = {}
    sinks = {}
    for clock, _, ports in window.clocks:
        pads = [instance for port in ports for instance, _ in window.drivers.get(port, [])
                if window.is_pad(instance)]
        if len(pads) != 1:
            raise Failure(f"clock {clock} has {len(pads)} pads")
        queue = [(net, None, None) for net in window.outputs(pads[0]) if net not in ports]
        while queue:
            net, gate, driver = queue.pop(0)
            for instance, pin_name in window.loads.get(net, []):
                if instance in tree or instance in sinks or window.is_pad(instance):
                    continue
                cell = window.cells[instance]
                pin = window.pins[instance][pin_name]
                if not window.outputs(instance):
                    continue
                if cell["type"] == "BLOCK":
                    if pin["clock"]:
                        sinks[instance] = {"clock": clock, "gate": gate, "parent": driver, "macro": True}
                    continue
                if is_gate(cell):
                    if pin_name != "CLK":
                        continue
                    tree[instance] = {"clock": clock, "kind": "gate", "gate": instance, "parent": driver,
                                      "above": gate}
                    queue.extend((out, instance, instance) for out in window.outputs(instance))
                    continue
                if cell["sequential"]:
                    if pin["clock"]:
                        sinks[instance] = {"clock": clock, "gate": gate, "parent": driver, "macro": False}
                    continue
                # A clock multiplexer passes the input that its select holds
                # in the dump, so a clock reaches the other tree only in shift
                if cell["master"].startswith("sg13g2_mux2"):
                    select = window.pins[instance].get("S", {"duty": 0.0})["duty"]
                    if pin_name != ("A1" if select >= 0.5 else "A0"):
                        continue
                tree[instance] = {"clock": clock, "kind": "ahead" if gate is None else "behind",
                                  "gate": gate, "parent": driver}
                queue.extend((out, gate, instance) for out in window.outputs(instance))
    return tree, sinks


def core_clock(window, sinks):
    clocks = {sink["clock"] for sink in sinks.values() if sink["macro"]}
    if len(clocks) != 1:
        raise Failure(f"the macros take {len(clocks)} clocks")
    return clocks.pop()


# ============================================================================
# Zones of the floorplan
# ============================================================================

# A point this near the spine edge of a macro column, level with a channel,
# stands at that channel's mouth
MOUTH_UM = 50.0


class Floorplan:
    """Zones from the macro columns: west zone, spine, and the channels."""

    def __init__(self, window):
        large = [macro for macro in window.macros if macro["orient"] in ("R0", "MX")]
        xs = sorted({macro["box"][0] for macro in large})
        if len(xs) != 2:
            raise Failure(f"the large macros stand in {len(xs)} columns, not 2")
        self.columns = []
        top = window.core_box[3]
        for side, x in zip(("west", "east"), xs):
            column = sorted((macro for macro in large if macro["box"][0] == x), key=lambda macro: macro["box"][1])
            gaps = []
            for lower, upper in zip(column, column[1:]):
                if upper["box"][1] - lower["box"][3] > 50.0:
                    gaps.append((lower["box"][3], upper["box"][1]))
            gaps.append((column[-1]["box"][3], top))
            channels = [(f"channel {chr(ord('A') + index)} {side}", low, high) for index, (low, high) in enumerate(gaps)]
            self.columns.append((side, column[0]["box"][0], column[0]["box"][2], channels))

    def zone(self, x, y):
        west, east = self.columns
        if x < west[1]:
            return "west zone"
        for side, x0, x1, channels in (west, east):
            if x0 <= x <= x1:
                for name, low, high in channels:
                    if low <= y <= high:
                        return name
                return f"{side} column"
        return "spine"

    def mouth(self, x, y):
        """The channel whose mouth on the spine a point stands at, or none."""
        west, east = self.columns
        for (_, _, _, channels), edge in ((west, west[2]), (east, east[1])):
            if abs(x - edge) <= MOUTH_UM:
                for name, low, high in channels:
                    if low <= y <= high:
                        return name
        return ""

    def zones(self):
        names = ["west zone", "spine"]
        for _, _, _, channels in self.columns:
            names.extend(name for name, _, _ in channels)
        return names


def sink_zone(window, floorplan, name):
    """A macro belongs to the channel that its pin edge faces."""
    cell = window.cells[name]
    if cell["type"] != "BLOCK":
        return floorplan.zone(cell["x"], cell["y"])
    macro = next(macro for macro in window.macros if macro["name"] == name)
    x0, y0, x1, y1 = macro["box"]
    if macro["orient"] == "MX":
        return floorplan.zone((x0 + x1) / 2, y1 + 1.0)
    if macro["orient"] == "R0":
        return floorplan.zone((x0 + x1) / 2, y0 - 1.0)
    return floorplan.zone((x0 + x1) / 2, (y0 + y1) / 2)


# ============================================================================
# Units
# ============================================================================

def unit_of(name, prefixes):
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return ""


def assign_units(window, tree, sinks, prefixes, below):
    """Units as the power breakdown gives them."""
    unit = {}
    for name in window.cells:
        if name not in tree:
            found = unit_of(name, prefixes)
            if found:
                unit[name] = found

    # A gate belongs to the unit of its name, else to the unit of most of
    # the registers it clocks, else of most of the sinks below its cascade
    gate_sinks = defaultdict(lambda: defaultdict(int))
    for name, sink in sinks.items():
        if sink["gate"] and name in unit:
            gate_sinks[sink["gate"]][unit[name]] += 1
    for name, cell in tree.items():
        if cell["kind"] != "gate":
            continue
        counts = gate_sinks[name]
        if not counts:
            counts = defaultdict(int)
            for sink in below.get(name, []):
                if sink in unit:
                    counts[unit[sink]] += 1
        found = unit_of(name, prefixes)
        if not found and not counts:
            raise Failure(f"clock gate {name} clocks no register of a known unit")
        unit[name] = found or max(counts.items(), key=lambda item: item[1])[0]
    for name, cell in tree.items():
        if cell["kind"] == "behind":
            unit[name] = unit[cell["gate"]]

    # Logic without a named path takes the unit of the nearest named cell
    # that it drives, level by level
    front = [name for name in unit if tree.get(name, {"kind": "gate"})["kind"] == "gate"]
    while front:
        next_front = []
        for name in front:
            for pin in window.pins[name].values():
                if pin["direction"] != "in":
                    continue
                for driver, _ in window.drivers.get(pin["net"], []):
                    if driver not in unit and driver not in tree:
                        unit[driver] = unit[name]
                        next_front.append(driver)
        front = next_front
    return unit


# ============================================================================
# Parts of every instance
# ============================================================================

def cell_parts(window, tree, sinks):
    """Share of each part in every non-pad instance, in watts."""
    shares = {}
    for name, cell in window.cells.items():
        if window.is_pad(name):
            continue
        part = defaultdict(float)
        if cell["type"] == "BLOCK":
            part["macro_clock"] = cell["clock_pin"]
            part["macro_other"] = cell["internal"] - cell["clock_pin"] + cell["switching"]
            part["macro_leakage"] = cell["leakage"]
        else:
            part["leakage"] = cell["leakage"]
            if name in tree and tree[name]["kind"] == "gate":
                part["clock_gates"] = cell["internal"]
                part["clock_behind"] = cell["switching"]
            elif name in tree:
                part[f"clock_{tree[name]['kind']}"] = window.dynamic(name)
            elif name in sinks:
                key = "register_clock_gated" if sinks[name]["gate"] else "register_clock_free"
                part[key] = cell["clock_pin"]
                part["register_data"] = cell["internal"] - cell["clock_pin"] + cell["switching"]
            else:
                part["logic"] = window.dynamic(name)
        shares[name] = part
    return shares


def clocked_share(window, name, period_ns):
    """Share of the clock's rising edges that reach a sink's clock pin."""
    pin = next(pin for pin in window.pins[name].values() if pin["clock"])
    return pin["density"] / 2.0 * period_ns * 1e-9


def changed_share(window, name, period_ns):
    outputs = [pin for pin in window.pins[name].values() if pin["direction"] == "out"]
    if not outputs:
        return 0.0
    return max(pin["density"] for pin in outputs) * period_ns * 1e-9


# ============================================================================
# Macro pins in the dump
# ============================================================================

MACRO_PINS = ("A_CLK", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")


def count_toggles(vcd_path, nets, from_ns, to_ns):
    """Transitions of the named nets between the window's ends."""
    try:
        stream = open(vcd_path)
    except OSError as error:
        raise Failure(f"cannot read {vcd_path}: {error.strerror}")
    step_ns = None
    codes = defaultdict(list)
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                if not match:
                    raise Failure(f"unparsed timescale in {vcd_path}")
                step_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                                 "fs": 1e-6}[match.group(2)]
            elif words[0] == "$var" and len(words) >= 6:
                net = plain(words[4])
                if net in nets and words[2] == "1":
                    codes[words[3]].append(net)
            elif words[0] == "$enddefinitions":
                break
        if step_ns is None:
            raise Failure(f"no timescale in {vcd_path}")
        missing = set(nets) - {net for names in codes.values() for net in names}
        if missing:
            raise Failure(f"{len(missing)} macro nets are not in {vcd_path}, {sorted(missing)[0]} first")
        begin = round(from_ns / step_ns)
        end = round(to_ns / step_ns)
        first = last = None
        time = 0
        value = {}
        toggles = defaultdict(int)
        for line in stream:
            if line[0] == "#":
                time = int(line[1:])
                first = time if first is None else first
                last = time
                if time > end:
                    break
                continue
            if line[0] in "01xz" and len(line) > 2:
                code = line[1:].rstrip("\n")
                if code in codes:
                    previous = value.get(code)
                    value[code] = line[0]
                    if previous is not None and previous != line[0] and begin < time <= end:
                        for net in codes[code]:
                            toggles[net] += 1
        if first is None or first > begin or last < end:
            raise Failure(f"the dump {vcd_path} covers steps {first} to {last}, not the window {begin} to {end}")
    return toggles


# ============================================================================
# One window
# ============================================================================

def analyse(directory, name, units_path):
    window = Window(directory, name)
    prefixes = read_units(units_path)
    tree, sinks = trace_clocks(window)
    main_clock = core_clock(window, sinks)
    periods = {clock: period for clock, period, _ in window.clocks}
    floorplan = Floorplan(window)
    roots = root_gates(tree)

    # Sinks below every tree cell
    below = defaultdict(list)
    for sink_name, sink in sinks.items():
        parent = sink["parent"]
        while parent is not None:
            below[parent].append(sink_name)
            parent = tree[parent]["parent"]

    unit = assign_units(window, tree, sinks, prefixes, below)
    shares = cell_parts(window, tree, sinks)
    seconds = (window.to_ns - window.from_ns) * 1e-9
    result = {"window": window, "tree": tree, "sinks": sinks, "core_clock": main_clock, "unit": unit,
              "shares": shares, "floorplan": floorplan, "roots": roots, "below": below}

    # Parts against the core total
    parts = defaultdict(float)
    for part in shares.values():
        for key, value in part.items():
            parts[key] += value
    parts_sum = sum(parts.values())
    result["parts"] = parts
    result["parts_sum"] = parts_sum
    difference = parts_sum - window.core_total
    if abs(difference) > TOTAL_TOLERANCE_W:
        raise Failure(f"{name} parts sum to {parts_sum * 1e3:.4f} mW, not the core total "
                      f"{window.core_total * 1e3:.4f} mW")

    # Clock pins that each tree cell reaches before the next gate:
    # registers, gates and macros
    reach = defaultdict(list)
    members = [(name, sink["parent"]) for name, sink in sinks.items()]
    members += [(name, cell["parent"]) for name, cell in tree.items() if cell["kind"] == "gate"]
    for member, parent in members:
        while parent is not None:
            reach[parent].append(member)
            if tree[parent]["kind"] == "gate":
                break
            parent = tree[parent]["parent"]
    result["reach"] = reach

    # Loads of every tree cell, where the subtree of a root gate below it
    # counts as that one gate
    loads = defaultdict(set)
    for sink_name, sink in sinks.items():
        load = sink_name
        parent = sink["parent"]
        while parent is not None:
            loads[parent].add(load)
            if parent in roots:
                load = parent
            parent = tree[parent]["parent"]
    result["loads"] = loads

    # Transitions in the dump of every clock port and macro pin
    nets = {}
    for macro in window.macros:
        for pin_name, pin in window.pins[macro["name"]].items():
            base = pin_name.split("[")[0]
            if base in MACRO_PINS:
                nets.setdefault(pin["net"], []).append((macro["name"], base))
    ports = [ports[0] for _, _, ports in window.clocks]
    toggles = count_toggles(window.vcd, set(nets) | set(ports), window.from_ns, window.to_ns)
    still_clocks = {clock for clock, _, clock_ports in window.clocks if toggles.get(clock_ports[0], 0) == 0}

    # Registers and their rates
    registers = {}
    for sink_name, sink in sinks.items():
        if sink["macro"]:
            continue
        period = periods[sink["clock"]]
        rtl = rtl_name(sink_name)
        group = kept_group(rtl)
        moved = behind_root(tree, roots, sink["gate"])
        registers[sink_name] = {
            "clock": sink["clock"], "gate": sink["gate"] or "", "unit": unit.get(sink_name, "unattributed"),
            "rtl": rtl, "kept": "" if moved else group, "moved": group if moved else "",
            "zone": sink_zone(window, floorplan, sink_name),
            "clocked": 0.0 if sink["clock"] in still_clocks else clocked_share(window, sink_name, period),
            "changed": changed_share(window, sink_name, period),
            "clock_pin": window.cells[sink_name]["clock_pin"],
            "data": shares[sink_name]["register_data"], "leakage": shares[sink_name]["leakage"],
        }
    result["registers"] = registers

    # The router runs a clock that the dump holds still at its period. Its
    # figures are kept, and that part is named beside them.
    still = []
    for clock in sorted(still_clocks):
        cells = [cell for cell in tree if tree[cell]["clock"] == clock]
        clocked = [sink for sink in sinks if sinks[sink]["clock"] == clock]
        power = sum(window.dynamic(cell) for cell in cells) + sum(window.cells[sink]["clock_pin"] for sink in clocked)
        still.append((clock, power, len(clocked)))
    result["still_clocks"] = still

    macro_rows = []
    for macro in window.macros:
        counts = defaultdict(int)
        for net, users in nets.items():
            for macro_name, base in users:
                if macro_name == macro["name"]:
                    counts[base] += toggles.get(net, 0)
        # The leaf of a macro is the chain of tree cells that clock it alone,
        # and it may hold a gate of the macro's own
        leaf = 0.0
        leaf_gate = None
        parent = sinks[macro["name"]]["parent"] if macro["name"] in sinks else None
        leaf_cells = 0
        while parent is not None and below[parent] == [macro["name"]]:
            leaf += window.dynamic(parent)
            leaf_cells += 1
            if tree[parent]["kind"] == "gate":
                leaf_gate = window.dynamic(parent)
            parent = tree[parent]["parent"]
        cell = window.cells[macro["name"]]
        enable = window.pins[macro["name"]]["A_MEN"]["duty"]
        macro_rows.append({"name": macro["name"], "toggles": counts, "enable_high": enable,
                           "clock_pin": cell["clock_pin"], "other": cell["internal"] - cell["clock_pin"]
                           + cell["switching"], "leakage": cell["leakage"], "leaf": leaf, "leaf_cells": leaf_cells,
                           "leaf_gate": leaf_gate,
                           "zone": sink_zone(window, floorplan, macro["name"])})
    result["macros"] = macro_rows
    result["seconds"] = seconds
    return result


# ============================================================================
# Tables
# ============================================================================

def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows, note=None):
    """A simple reStructuredText table with a sentence above it."""
    widths = [len(cell) for cell in header]
    for row in rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if note:
        lines.extend(["", note])
    lines.append("")
    return "\n".join(lines)


def part_table(results):
    names = [result["window"].name for result in results]
    rows = []
    for key, label in PARTS:
        row = [label]
        for result in results:
            total = result["window"].core_total
            row.append(f"{mw(result['parts'][key])} ({100 * result['parts'][key] / total:.1f}%)")
        rows.append(row)
    rows.append(["sum of the parts"] + [mw(result["parts_sum"]) for result in results])
    rows.append(["core total of the router"] + [mw(result["window"].core_total) for result in results])
    rows.append(["difference (uW)"] + [f"{(result['parts_sum'] - result['window'].core_total) * 1e6:+.3f}"
                                       for result in results])
    return table("Power by part, in mW and as a share of the window's core total.",
                 ["Part"] + names, rows)


def unit_rows(result, prefixes):
    unit = result["unit"]
    tree = result["tree"]
    order = [name for _, name in prefixes] + ["unattributed"]
    sums = defaultdict(lambda: defaultdict(float))

    # The tree ahead of the gates, and the tree between a root gate and the
    # gates below it, are shared out among the units by the clock pins that
    # each of their cells reaches, registers, gates and macros alike
    for name, part in result["shares"].items():
        if name in tree and (tree[name]["kind"] == "ahead" or
                             tree[name]["kind"] == "behind" and tree[name]["gate"] in result["roots"]):
            counts = defaultdict(int)
            for member in result["reach"].get(name, []):
                counts[unit.get(member, "unattributed")] += 1
            total = sum(counts.values())
            for key, value in part.items():
                if total == 0:
                    sums["unattributed"][key] += value
                    continue
                for sink_unit, count in counts.items():
                    sums[sink_unit][key] += value * count / total
            continue
        name_unit = unit.get(name, "unattributed")
        if name_unit not in order:
            name_unit = "unattributed"
        for key, value in part.items():
            sums[name_unit][key] += value
    return order, sums


def unit_table(results, prefixes):
    names = [result["window"].name for result in results]
    per_window = [unit_rows(result, prefixes) for result in results]
    order = per_window[0][0]
    rows = []
    for unit_name in order:
        row = [unit_name]
        for result, (_, sums) in zip(results, per_window):
            row.append(mw(sum(sums[unit_name].values())))
        registers = [register for register in results[0]["registers"].values() if register["unit"] == unit_name]
        clocked = [register for register in registers if register["clocked"] > 0.0]
        tree_ahead = sums_of(per_window[0][1][unit_name], ("clock_ahead",))
        clock_pins = sums_of(per_window[0][1][unit_name], ("register_clock_free", "register_clock_gated"))
        row.extend([mw(tree_ahead), mw(clock_pins), str(len(registers)), str(len(clocked))])
        if any(value != "0.000" for value in row[1:1 + len(results)]) or registers:
            rows.append(row)
    first = names[0]
    return table(f"Power by unit in each window (mW). The tree ahead of the gates, and between a root gate and "
                 f"the gates below it, is shared out by the clock pins that each of its cells reaches before the "
                 f"next gate. The last four columns are those of {first}: its share of the tree ahead of the gates, "
                 f"its register clock pins, its registers and those whose clock pin toggles in {first}.",
                 ["Unit"] + names + [f"{first} tree", f"{first} clock pins", "Registers", f"Clocked in {first}"],
                 rows)


def sums_of(part, keys):
    return sum(part.get(key, 0.0) for key in keys)


def branch_of(result):
    """Branch of every tree cell: the one zone of its loads, else the trunk or its root gate's branch."""
    if "branch" in result:
        return result["branch"], result["zone"]
    window = result["window"]
    tree = result["tree"]
    floorplan = result["floorplan"]
    core = result["core_clock"]
    zone = {}
    for sink in result["sinks"]:
        zone[sink] = sink_zone(window, floorplan, sink)
    branch = {}

    def place(name):
        return floorplan.zone(window.cells[name]["x"], window.cells[name]["y"])

    def nearest_root(name):
        parent = tree[name]["parent"]
        while parent is not None and parent not in result["roots"]:
            parent = tree[parent]["parent"]
        return parent

    def depth(name):
        count = 0
        while tree[name]["parent"] is not None:
            name = tree[name]["parent"]
            count += 1
        return count

    # A root gate whose sinks lie in more than one zone belongs to the zone
    # where it stands, and a gate at a channel's mouth to that channel. The
    # gates lowest in a cascade come first, since a root gate above counts
    # each of them as one load in its branch.
    for name in sorted(result["roots"], key=depth, reverse=True):
        if tree[name]["clock"] != core:
            branch[name] = f"{tree[name]['clock']} tree"
        else:
            zones = {zone[load] for load in result["loads"].get(name, ())}
            mouth = floorplan.mouth(window.cells[name]["x"], window.cells[name]["y"])
            if len(zones) == 1:
                branch[name] = zones.pop()
            elif place(name) == "spine" and mouth in zones:
                branch[name] = mouth
            else:
                branch[name] = place(name)
        zone[name] = branch[name]

    for name, cell in tree.items():
        if name in branch:
            continue
        if cell["clock"] != core:
            branch[name] = f"{cell['clock']} tree"
            continue
        # A cell that feeds more than one zone belongs to the branch of the
        # root gate above it. Without one it is part of the trunk when it
        # stands in the spine, and of the branch where it stands otherwise.
        zones = {zone[load] for load in result["loads"].get(name, ())}
        if len(zones) == 1:
            branch[name] = zones.pop()
        elif not zones:
            branch[name] = "no sink"
        elif nearest_root(name) is not None:
            branch[name] = branch[nearest_root(name)]
        else:
            branch[name] = "trunk" if place(name) == "spine" else place(name)
    result["branch"] = branch
    result["zone"] = zone
    return branch, zone


def branch_sums(result):
    """Clock power, cells and sinks of every branch."""
    result_branch, result_zone = branch_of(result)
    sums = defaultdict(lambda: defaultdict(float))
    for name, cell in result["tree"].items():
        part = result["shares"][name]
        key = result_branch[name]
        sums[key]["tree"] += part.get("clock_ahead", 0.0)
        sums[key]["gates"] += part.get("clock_gates", 0.0)
        sums[key]["behind"] += part.get("clock_behind", 0.0)
        sums[key]["cells"] += 1
        sums[key]["gate_count"] += cell["kind"] == "gate"
    for name, register in result["registers"].items():
        key = result_zone[name] if register["clock"] == result["core_clock"] else f"{register['clock']} tree"
        sums[key]["pins"] += register["clock_pin"]
        sums[key]["registers"] += 1
        sums[key]["free"] += register["gate"] == ""
        sums[key]["clocked"] += register["clocked"] > 0.0
    for macro in result["macros"]:
        sums[macro["zone"]]["macros"] += 1
        sums[macro["zone"]]["pins"] += macro["clock_pin"]
    for values in sums.values():
        values["clock"] = values["tree"] + values["gates"] + values["behind"] + values["pins"]
    return sums


def branch_order(result, extra=()):
    branch, _ = branch_of(result)
    order = ["trunk"] + result["floorplan"].zones()
    order += sorted({value for value in list(branch.values()) + list(extra) if value not in order})
    return order


def branch_table(results):
    names = [result["window"].name for result in results]
    first = results[0]
    order = branch_order(first)
    rows = []
    per_window = [branch_sums(result) for result in results]
    for key in order:
        sums = per_window[0]
        row = [key, str(int(sums[key]["cells"])), str(int(sums[key]["gate_count"])),
               f"{int(sums[key]['registers'])}/{int(sums[key]['free'])}/{int(sums[key]['clocked'])}",
               str(int(sums[key]["macros"])), mw(sums[key]["tree"]), mw(sums[key]["gates"] + sums[key]["behind"]),
               mw(sums[key]["pins"])]
        for other in per_window:
            row.append(mw(other[key]["tree"] + other[key]["gates"] + other[key]["behind"] + other[key]["pins"]))
        if any(value not in ("0", "0/0/0", "0.000") for value in row[1:]):
            rows.append(row)
    totals = ["all"]
    sums = per_window[0]
    totals.append(str(int(sum(sums[key]["cells"] for key in sums))))
    totals.append(str(int(sum(sums[key]["gate_count"] for key in sums))))
    totals.append("/".join(str(int(sum(sums[key][field] for key in sums))) for field in ("registers", "free", "clocked")))
    totals.append(str(int(sum(sums[key]["macros"] for key in sums))))
    totals.append(mw(sum(sums[key]["tree"] for key in sums)))
    totals.append(mw(sum(sums[key]["gates"] + sums[key]["behind"] for key in sums)))
    totals.append(mw(sum(sums[key]["pins"] for key in sums)))
    for other in per_window:
        totals.append(mw(sum(other[key]["tree"] + other[key]["gates"] + other[key]["behind"] + other[key]["pins"]
                             for key in other)))
    rows.append(totals)
    first_name = names[0]
    return table(f"Clock power by branch (mW). A tree cell belongs to the zone that holds every sink it reaches, "
                 f"where the subtree of a root gate counts as that gate in the gate's branch. A root gate whose "
                 f"sinks lie in more than one zone belongs to the zone where it stands, and at the mouth of a "
                 f"channel that holds some of them, within {MOUTH_UM:.0f} um of the column's spine edge, to that "
                 f"channel. Another cell whose sinks lie in more than one "
                 f"zone belongs to the branch of the root gate above it, and without one to the trunk when it "
                 f"stands in the spine and to the branch where it stands otherwise. A sink belongs to the zone of "
                 f"its place, and a macro to the channel that its pins face. Registers are given as all, "
                 f"free-running and clocked in {first_name}. The columns up to the clock pins are those of "
                 f"{first_name}, and the last ones give the clock power of the branch in each window "
                 f"(tree, gates, tree behind and clock pins).",
                 ["Branch", "Tree cells", "Gates", "Registers", "Macros", "Tree ahead", "Gates, behind",
                  "Clock pins"] + [f"{name} clock" for name in names], rows)


def root_gate_table(result):
    window = result["window"]
    tree = result["tree"]
    sinks = result["sinks"]
    branch, _ = branch_of(result)
    children = defaultdict(list)
    for name, cell in tree.items():
        if cell["parent"] is not None:
            children[cell["parent"]].append(name)
    rows = []
    for root in sorted(result["roots"]):
        cells = []
        stack = list(children[root])
        while stack:
            name = stack.pop()
            cells.append(name)
            stack.extend(children[name])
        gates = sum(1 for name in cells if tree[name]["kind"] == "gate")
        below = result["below"].get(root, [])
        direct = sum(1 for sink in below if sinks[sink]["gate"] == root)
        macros = sum(1 for sink in below if sinks[sink]["macro"])
        pins = sum(window.cells[sink]["clock_pin"] for sink in below)
        clock = window.pins[root].get("CLK", {"density": 0.0})["density"]
        passed = max((pin["density"] for pin in window.pins[root].values() if pin["direction"] == "out"),
                     default=0.0)
        place = result["floorplan"].zone(window.cells[root]["x"], window.cells[root]["y"])
        rows.append([re.sub(r"\.u_gate$", "", root), result["unit"].get(root, ""), branch[root], place, str(gates),
                     f"{len(below) - macros}/{direct}", str(macros),
                     f"{100 * passed / clock:.2f}" if clock else "-", f"{window.dynamic(root) * 1e6:.2f}",
                     mw(sum(window.dynamic(name) for name in cells)), mw(pins)])
    return table(f"Root gates in {window.name}, the gates named {ROOT_GATE_NAME} or with other gates below them: "
                 f"their unit and branch, "
                 f"the zone where each stands, the gates below it, its registers (all below it, and those that "
                 f"it clocks directly), its macros, the share of its clock edges that it passes, and power (the "
                 f"gate in uW, and in mW the tree and gates below it and the clock pins of its sinks).",
                 ["Gate", "Unit", "Branch", "Stands in", "Gates below", "Registers", "Macros", "Open %", "Gate",
                  "Tree below", "Clock pins"], rows)


def clocked_register_table(result, limit):
    groups = defaultdict(lambda: {"bits": 0, "clock_pin": 0.0, "data": 0.0, "changed": 0.0, "gates": set()})
    for name, register in result["registers"].items():
        if register["clocked"] <= 0.0:
            continue
        key = (register["unit"], register["rtl"], register["clock"], register["kept"])
        group = groups[key]
        group["bits"] += 1
        group["clock_pin"] += register["clock_pin"]
        group["data"] += register["data"]
        group["changed"] = max(group["changed"], register["changed"])
        group["gates"].add(register["gate"] or "free")
    per_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for (unit_name, _, _, _), group in groups.items():
        per_unit[unit_name][0] += group["bits"]
        per_unit[unit_name][1] += group["clock_pin"]
        per_unit[unit_name][2] += group["data"]
    unit_rows_list = [[unit_name, str(count), mw(pins), mw(data)] for unit_name, (count, pins, data)
                      in sorted(per_unit.items(), key=lambda item: -item[1][1])]
    name = result["window"].name
    text = table(f"Registers whose clock pin toggles in {name}, by unit, with their clock pin and data power (mW).",
                 ["Unit", "Registers", "Clock pins", "Data"], unit_rows_list)
    rows = []
    for (unit_name, rtl, clock, kept), group in sorted(groups.items(), key=lambda item: -item[1]["clock_pin"])[:limit]:
        gate = "free" if group["gates"] == {"free"} else "gated"
        rows.append([unit_name, rtl, clock, str(group["bits"]), gate, mw(group["clock_pin"]),
                     f"{100 * group['changed']:.2f}", kept or "-"])
    text += "\n" + table(f"The {len(rows)} register groups of the most clock pin power in {name}, by RTL name "
                         f"(the largest change rate of a bit, per clock cycle, and the kept group).",
                         ["Unit", "Register", "Clock", "Bits", "Clock from", "Clock pins", "Changed %", "Kept"],
                         rows)
    return text


def macro_table(result):
    rows = []
    cycles = result["seconds"] * 1e9 / next(period for clock, period, _ in result["window"].clocks
                                            if clock == result["core_clock"])
    for macro in sorted(result["macros"], key=lambda macro: macro["name"]):
        counts = macro["toggles"]
        short = re.sub(r"^u_core\.u_(rot|gtz)\.", "", macro["name"]).replace(".u_mem.u_sram.u_macro", "") \
            .replace(".u_macro", "")
        rows.append([short, macro["zone"], str(counts["A_CLK"]), str(counts["A_MEN"]), f"{100 * macro['enable_high']:.1f}",
                     str(counts["A_WEN"]), str(counts["A_REN"]), str(counts["A_ADDR"]), str(counts["A_DIN"]),
                     f"{macro['clock_pin'] * 1e6:.2f}", f"{macro['leakage'] * 1e6:.2f}",
                     f"{macro['leaf'] * 1e6:.2f} ({macro['leaf_cells']})"])
    name = result["window"].name
    return table(f"Macro pins in {name}: transitions in the dump over {cycles:.0f} core cycles, the share of time "
                 f"with the enable high, and power in uW (clock pin, leakage, and the leaf of the tree that "
                 f"clocks the macro alone, with its cell count).",
                 ["Macro", "Faces", "CLK", "MEN", "MEN high %", "WEN", "REN", "ADDR", "DIN", "Clock pin",
                  "Leakage", "Leaf"], rows)


def kept_table(result):
    window = result["window"]
    registers = result["registers"]
    tree = result["tree"]
    rows = []
    total = defaultdict(float)
    for group, label, _ in KEPT_GROUPS:
        members = [name for name, register in registers.items() if register["kept"] == group]
        # Logic of the group is the cone in front of its registers' data
        # pins, back to the nearest register, pad or clock tree cell
        cone = set()
        stack = [window.pins[name]["D"]["net"] for name in members if "D" in window.pins[name]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in window.drivers.get(net, []):
                cell = window.cells[driver]
                if cell["sequential"] or driver in tree or window.is_pad(driver) or cell["type"] == "BLOCK":
                    continue
                cone.add(driver)
                stack.extend(pin["net"] for pin in window.pins[driver].values() if pin["direction"] == "in")
        clocks = sorted({registers[name]["clock"] for name in members})
        pins = sum(registers[name]["clock_pin"] for name in members)
        data = sum(registers[name]["data"] for name in members)
        logic = sum(window.dynamic(name) for name in cone)
        leakage = sum(registers[name]["leakage"] for name in members) + sum(window.cells[name]["leakage"]
                                                                             for name in cone)
        clocked = sum(1 for name in members if registers[name]["clocked"] > 0.0)
        free = sum(1 for name in members if registers[name]["gate"] == "")
        moved = sum(1 for register in registers.values() if register["moved"] == group)
        for key, value in (("registers", len(members)), ("cells", len(members) + len(cone)), ("pins", pins),
                           ("data", data), ("logic", logic), ("leakage", leakage), ("moved", moved)):
            total[key] += value
        rows.append([label, ",".join(clocks), str(len(members)), str(free), str(clocked), str(len(members) + len(cone)),
                     mw(pins), mw(data + logic), f"{leakage * 1e6:.2f}", mw(pins + data + logic + leakage),
                     str(moved)])
    rows.append(["all kept groups", "", str(int(total["registers"])), "", "", str(int(total["cells"])),
                 mw(total["pins"]), mw(total["data"] + total["logic"]), f"{total['leakage'] * 1e6:.2f}",
                 mw(total["pins"] + total["data"] + total["logic"] + total["leakage"]), str(int(total["moved"]))])
    return table(f"Logic that keeps the clock through a rest, in {window.name}: registers (all, free-running, "
                 f"clocked in the window), cells with the logic in front of their data pins, power in mW "
                 f"(leakage in uW), and the registers of the group that stand behind a root gate, whose enable "
                 f"covers them, so that they are not kept.",
                 ["Group", "Clocks", "Registers", "Free", "Clocked", "Cells", "Clock pins", "Data and logic",
                  "Leakage", "Total", "Behind root gates"], rows)


def crossing_check(result):
    """Free-running registers of the core clock fed from another clock or a pad must be kept."""
    window = result["window"]
    registers = result["registers"]
    tree = result["tree"]
    sources = {}

    def net_sources(net):
        if net in sources:
            return sources[net]
        sources[net] = set()
        found = set()
        for driver, _ in window.drivers.get(net, []):
            cell = window.cells[driver]
            if driver in registers:
                found.add(registers[driver]["clock"])
            elif window.is_pad(driver):
                found.add("pad")
            elif driver in tree:
                found.add("clock")
            elif cell["sequential"] or cell["type"] == "BLOCK":
                found.add("other")
            else:
                for pin in window.pins[driver].values():
                    if pin["direction"] == "in":
                        found |= net_sources(pin["net"])
        sources[net] = found
        return found

    sys.setrecursionlimit(100000)
    unkept = []
    crossing = 0
    for name, register in registers.items():
        if register["clock"] != result["core_clock"] or register["gate"] or "D" not in window.pins[name]:
            continue
        foreign = net_sources(window.pins[name]["D"]["net"]) - {result["core_clock"], "other"}
        if foreign:
            crossing += 1
            if not register["kept"]:
                unkept.append((name, sorted(foreign)))
    return crossing, unkept


# ============================================================================
# Commands
# ============================================================================

def command_report(arguments):
    prefixes = read_units(arguments.units)
    before = read_summary(arguments.before, arguments.windows) if arguments.before else None
    results = [analyse(arguments.dir, name, arguments.units) for name in arguments.windows]
    first = results[0]
    sections = []
    for result in results:
        window = result["window"]
        print(f"rest_breakdown: {window.name} parts sum to {mw(result['parts_sum'])} mW, core total "
              f"{mw(window.core_total)} mW, difference {(result['parts_sum'] - window.core_total) * 1e6:+.3f} uW")
        for clock, power, count in result["still_clocks"]:
            print(f"rest_breakdown: {window.name} clock {clock} is still in the dump, but the router clocks its "
                  f"{count} registers at its period: {mw(power)} mW of tree and clock pins")
    sections.append(part_table(results))
    sections.append(unit_table(results, prefixes))
    sections.append(branch_table(results))
    if first["roots"]:
        sections.append(root_gate_table(first))
    sections.append(clocked_register_table(first, arguments.groups))
    sections.append(macro_table(first))
    sections.append(kept_table(first))

    crossing, unkept = crossing_check(first)
    sections.append(f"Free-running registers of the core clock fed from another clock or a pad: {crossing}, "
                    f"{len(unkept)} of them outside the kept groups.\n")
    status = 0
    for name, foreign in unkept:
        print(f"rest_breakdown: {name} takes {','.join(foreign)} and is in no kept group: FAIL")
        status = 1

    idle_records, idle_sink = idle_subtrees(first)
    sections.append(idle_table(first, idle_records))
    rest_share, block_power = block_figures(arguments.shares, arguments.total, first["window"].name)
    places, gate_pin, closed, held = waste_places(first, idle_records, idle_sink)
    sections.append(waste_table(first, places, gate_pin, closed, held, rest_share, block_power))
    for entry in largest_places(places):
        print(f"rest_breakdown: {first['window'].name} place left: {entry['label']}, {mw(entry['figure'])} mW, "
              f"{mw(entry['removable'])} mW removable")

    layout = layout_digest(arguments.layout) if arguments.layout else None
    summary = make_summary(results, prefixes, places, layout, arguments.label, rest_share, block_power)
    if arguments.summary:
        with open(arguments.summary, "w") as stream:
            json.dump(summary, stream, indent=1)
            stream.write("\n")
        print(f"rest_breakdown: summary in {arguments.summary}")
    if before:
        same_layout(before, summary, arguments.before)
        sections.insert(0, comparison(before, summary, arguments.before))

    text = "\n".join(sections)
    if arguments.layout:
        text = document_header(layout, arguments.windows) + text
    with open(arguments.output, "w") as stream:
        stream.write(text)
    write_csv(first, arguments.dir)
    print(f"rest_breakdown: tables in {arguments.output}")
    return status


def layout_digest(layout):
    with open(layout, "rb") as stream:
        return {"file": os.path.basename(layout), "sha256": hashlib.sha256(stream.read()).hexdigest()}


def document_header(layout, windows):
    """Banner and title for the tables as a committed document."""
    rule = ".. " + "=" * 75
    lines = [
        rule,
        ".. rest_power.rst   power of a rest by part and branch",
        rule,
        ".. Generated by scripts/rest_breakdown.py (make power-rest) from the",
        ".. windows of the power at the chip's rate. Edit the script, not this file.",
        "",
        "===================",
        "Power of a rest",
        "===================",
        "",
        f"The windows {', '.join(windows)} of the power at the chip's rate are powered on the layout",
        f"{layout['file']} (SHA-256 {layout['sha256'][:12]}) at the typical corner.",
        "",
        "",
    ]
    return "\n".join(lines)


# ============================================================================
# Summary and the comparison with an earlier layout
# ============================================================================

def make_summary(results, prefixes, places, layout, label, rest_share, block_power):
    """Figures of the tables in mW, as the tables round them from."""
    with open(os.path.abspath(__file__), "rb") as stream:
        generator = hashlib.sha256(stream.read()).hexdigest()
    summary = {
        "generator": "scripts/rest_breakdown.py (make power-rest)",
        "generator_sha256": generator,
        "label": label,
        "layout": layout,
        "parasitics": results[0]["window"].parasitics,
        "windows": {},
    }
    for result in results:
        window = result["window"]
        order, unit_sums = unit_rows(result, prefixes)
        units = {unit_name: sum(unit_sums[unit_name].values()) * 1e3 for unit_name in order}
        units.update((unit_name, sum(values.values()) * 1e3) for unit_name, values in unit_sums.items()
                     if unit_name not in units)
        sums = branch_sums(result)
        branches = {}
        for key in branch_order(result, sums):
            if key in sums:
                branches[key] = {"tree_cells": int(sums[key]["cells"]), "gates": int(sums[key]["gate_count"]),
                                 "registers": int(sums[key]["registers"]), "clock_mw": sums[key]["clock"] * 1e3}
        summary["windows"][window.name] = {
            "from_ns": window.from_ns,
            "to_ns": window.to_ns,
            "core_total_mw": window.core_total * 1e3,
            "parts_mw": {key: result["parts"][key] * 1e3 for key, _ in PARTS},
            "units_mw": units,
            "branches": branches,
            "gates": sum(1 for cell in result["tree"].values() if cell["kind"] == "gate"),
            "root_gates": len(result["roots"]),
            "registers": len(result["registers"]),
            "clocked_registers": sum(1 for register in result["registers"].values() if register["clocked"] > 0.0),
        }
    summary["places"] = {
        "window": results[0]["window"].name,
        "rows": [{"key": entry["key"], "label": entry["label"], "figure_mw": entry["figure"] * 1e3,
                  "removable_mw": entry["removable"] * 1e3, "gates": entry["gates"]} for entry in places],
        "largest": [entry["key"] for entry in largest_places(places)],
    }
    summary["rate"] = {"share": rest_share, "block_mw": block_power * 1e3} if block_power else None
    return json.loads(json.dumps(summary))


def read_summary(path, windows):
    """A summary of an earlier layout, with every figure that the comparison reads."""
    try:
        with open(path) as stream:
            summary = json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read the before summary {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"the before summary {path} is not JSON: {error}")
    if not isinstance(summary, dict) or not isinstance(summary.get("windows"), dict):
        raise Failure(f"the before summary {path} has no windows")
    for name in windows:
        window = summary["windows"].get(name)
        if not isinstance(window, dict):
            raise Failure(f"the before summary {path} has no window {name}")
        for key in ("core_total_mw", "parts_mw", "units_mw", "branches"):
            if key not in window:
                raise Failure(f"the before summary {path} has no {key} in {name}")
        for key, _ in PARTS:
            if not isinstance(window["parts_mw"].get(key), (int, float)):
                raise Failure(f"the before summary {path} has no part {key} in {name}")
        parts = sum(window["parts_mw"][key] for key, _ in PARTS)
        if abs(parts - window["core_total_mw"]) > TOTAL_TOLERANCE_W * 1e3:
            raise Failure(f"the before summary {path} gives {name} parts of {parts:.4f} mW, not its core total "
                          f"{window['core_total_mw']:.4f} mW")
    if not isinstance(summary.get("places"), dict) or not summary["places"].get("rows"):
        raise Failure(f"the before summary {path} has no places")
    return summary


def same_layout(before, after, path):
    """A summary of this very layout must give every figure of these tables."""
    if not before.get("layout") or not after.get("layout"):
        return
    if before["layout"]["sha256"] != after["layout"]["sha256"]:
        return
    for name, window in after["windows"].items():
        if before["windows"].get(name) != window:
            raise Failure(f"the before summary {path} comes from this layout, but its {name} figures differ")
    if before["places"] != after["places"]:
        raise Failure(f"the before summary {path} comes from this layout, but its places differ")


def describe(summary, fallback):
    label = summary.get("label") or fallback
    layout = summary.get("layout")
    return f"{label} ({layout['file']}, SHA-256 {layout['sha256'][:12]})" if layout else label


def change(before, after):
    return f"{after - before:+.3f}"


def comparison(before, after, path):
    """Tables of the earlier layout beside this one, by window, part, unit, branch and place."""
    names = list(after["windows"])
    first = names[0]
    text = (f"Before is {describe(before, 'the earlier layout')}, from {path}, and after is "
            f"{describe(after, 'this layout')}.")
    if before.get("generator_sha256") == after["generator_sha256"]:
        text += " Both are broken down by the same version of this script."
    else:
        text += (" The before summary was made by another version of this script, so a change of method shows "
                 "in the tables as a change of power.")
    sections = [text + "\n"]

    rows = []
    for name in names:
        old = before["windows"][name]["core_total_mw"]
        new = after["windows"][name]["core_total_mw"]
        rows.append([name, f"{old:.3f}", f"{new:.3f}", change(old, new), f"{100 * (new - old) / old:+.1f}%"])
    if before.get("rate") and after.get("rate"):
        old = before["rate"]["block_mw"]
        new = after["rate"]["block_mw"]
        rows.append(["block at the chip's rate", f"{old:.3f}", f"{new:.3f}", change(old, new),
                     f"{100 * (new - old) / old:+.1f}%"])
    sections.append(table("Core power of each window before and after (mW).",
                          ["Window", "Before", "After", "Change", "Change %"], rows))

    def side_by_side(title, header, keys, figure):
        rows = []
        for key, label in keys:
            row = [label]
            for name in names:
                old = figure(before["windows"][name], key)
                new = figure(after["windows"][name], key)
                row.extend([f"{old:.3f}", f"{new:.3f}"])
                if name == first:
                    row.append(change(old, new))
            if any(value not in ("0.000", "+0.000", "-0.000") for value in row[1:]):
                rows.append(row)
        columns = [header]
        for name in names:
            columns.extend([f"{name} before", f"{name} after"] + (["Change"] if name == first else []))
        return table(title, columns, rows)

    sections.append(side_by_side("Power by part before and after (mW).", "Part", PARTS,
                                 lambda window, key: window["parts_mw"].get(key, 0.0)))
    units = list(before["windows"][first]["units_mw"])
    units += [unit_name for unit_name in after["windows"][first]["units_mw"] if unit_name not in units]
    sections.append(side_by_side("Power by unit before and after (mW), with the tree shared out as in the unit "
                                 "table below.", "Unit", [(unit_name, unit_name) for unit_name in units],
                                 lambda window, key: window["units_mw"].get(key, 0.0)))

    branches = list(before["windows"][first]["branches"])
    branches += [key for key in after["windows"][first]["branches"] if key not in branches]
    rows = []
    for key in branches:
        old = before["windows"][first]["branches"].get(key, {})
        new = after["windows"][first]["branches"].get(key, {})
        row = [key, str(old.get("tree_cells", 0)), str(new.get("tree_cells", 0)), str(old.get("gates", 0)),
               str(new.get("gates", 0))]
        for name in names:
            old_clock = before["windows"][name]["branches"].get(key, {}).get("clock_mw", 0.0)
            new_clock = after["windows"][name]["branches"].get(key, {}).get("clock_mw", 0.0)
            row.extend([f"{old_clock:.3f}", f"{new_clock:.3f}"])
            if name == first:
                row.append(change(old_clock, new_clock))
        rows.append(row)
    columns = ["Branch", "Tree cells before", "after", "Gates before", "after"]
    for name in names:
        columns.extend([f"{name} before", f"{name} after"] + (["Change"] if name == first else []))
    sections.append(table(f"Clock power by branch before and after (mW: tree, gates, tree behind and clock pins), "
                          f"with the tree cells and gates of {first}, branches as in the branch table below.",
                          columns, rows))

    old_places = {entry["key"]: entry for entry in before["places"]["rows"]}
    rows = []
    for entry in after["places"]["rows"]:
        old = old_places.get(entry["key"])
        rows.append([entry["label"], f"{old['figure_mw']:.3f}" if old else "-", f"{entry['figure_mw']:.3f}",
                     f"{old['removable_mw']:.3f}" if old else "-", f"{entry['removable_mw']:.3f}"])
    sections.append(table(f"Places of power spent on nothing in {after['places']['window']} before and after, "
                          f"with their figures and the power that a change at their cause could remove (mW).",
                          ["Place", "Figure before", "Figure after", "Removable before", "Removable after"], rows))
    return "\n".join(sections)


def idle_subtrees(result):
    """The highest tree cells whose every sink stays idle in the window, with their power."""
    window = result["window"]
    tree = result["tree"]
    sinks = result["sinks"]
    registers = result["registers"]
    below = result["below"]
    idle_sink = {}
    for name, sink in sinks.items():
        if sink["macro"]:
            enable = window.pins[name]["A_MEN"]
            idle_sink[name] = enable["density"] == 0.0 and enable["duty"] == 0.0
        else:
            idle_sink[name] = not registers[name]["kept"] and registers[name]["changed"] == 0.0
    idle = {name: bool(below.get(name)) and all(idle_sink[sink] for sink in below[name]) for name in tree}
    for name, cell in tree.items():
        if cell["kind"] == "gate":
            idle_sink[name] = idle[name]
    children = defaultdict(list)
    for name, cell in tree.items():
        if cell["parent"] is not None:
            children[cell["parent"]].append(name)
    branch, _ = branch_of(result)
    roots = []
    for root in tree:
        parent = tree[root]["parent"]
        if not idle[root] or (parent is not None and idle[parent]):
            continue
        record = {"name": root, "clock": tree[root]["clock"], "branch": branch[root], "tree": 0.0, "gates": 0.0,
                  "pins": 0.0, "free": 0, "gated": 0, "macros": 0, "units": defaultdict(float),
                  "top_gate": window.dynamic(root) if tree[root]["kind"] == "gate" else None}
        stack = [root]
        while stack:
            name = stack.pop()
            record["gates" if tree[name]["kind"] == "gate" else "tree"] += window.dynamic(name)
            stack.extend(children[name])
        for sink in below[root]:
            if sinks[sink]["macro"]:
                record["macros"] += 1
            elif sinks[sink]["gate"]:
                record["gated"] += 1
            else:
                record["free"] += 1
                record["pins"] += window.cells[sink]["clock_pin"]
                record["units"][registers[sink]["unit"]] += window.cells[sink]["clock_pin"]
        roots.append(record)
    return roots, idle_sink


def idle_table(result, roots):
    sums = defaultdict(lambda: defaultdict(float))
    for record in roots:
        for key in ("all", record["branch"]):
            for field in ("tree", "gates", "pins", "free", "gated", "macros"):
                sums[key][field] += record[field]
            sums[key]["roots"] += 1
    rows = []
    for key, values in sorted(sums.items(), key=lambda item: (item[0] == "all", -item[1]["tree"])):
        rows.append([key, str(int(values["roots"])), f"{int(values['free'])}/{int(values['gated'])}/"
                     f"{int(values['macros'])}", mw(values["tree"]), mw(values["gates"]), mw(values["pins"]),
                     mw(values["tree"] + values["gates"] + values["pins"])])
    return table(f"Idle subtrees of every clock in {result['window'].name}: the highest tree cells whose every "
                 f"sink is idle (a register outside the kept groups whose output never changes, or a macro whose "
                 f"enable stays low), by branch, with their sinks (free-running registers, gated registers, "
                 f"macros) and the power in mW of their tree (ahead of the gates and behind them), of the gates "
                 f"themselves, and of the free-running registers' clock pins.",
                 ["Branch", "Subtrees", "Sinks", "Tree", "Gates", "Clock pins", "Total"], rows)


def waste_places(result, roots, idle_sink):
    """Places where the window spends power on nothing, and what a change at their cause removes."""
    window = result["window"]
    tree = result["tree"]
    core = result["core_clock"]

    # A gate costs the clock pin of a closed gate whose own clock runs. A
    # gate in cascade below a closed gate sees no clock and would cost nothing.
    closed = [name for name, cell in tree.items() if cell["kind"] == "gate" and
              all(pin["density"] == 0.0 for pin in window.pins[name].values() if pin["direction"] == "out")
              and window.pins[name].get("CLK", {"density": 0.0})["density"] > 0.0]
    if not closed:
        raise Failure(f"no clock gate stays closed through {window.name} on a running clock")
    gate_pin = sum(window.cells[name]["internal"] for name in closed) / len(closed)
    places = []

    def place(key, label, figure, change, gates, detail, kept=0.0):
        places.append({"key": key, "label": label, "figure": figure, "change": change, "gates": gates,
                       "detail": detail, "kept": kept})

    # Tree and gates above idle sinks alone. A subtree whose top is a gate
    # already needs no new gate, and that gate's own power stays.
    core_roots = [record for record in roots if record["clock"] == core]
    figure = sum(record["tree"] + record["gates"] for record in core_roots)
    topped = [record for record in core_roots if record["top_gate"] is not None]
    place("idle_subtrees", "core clock tree and gates above idle sinks alone", figure,
          "a gate at the top of each idle subtree", len(core_roots) - len(topped),
          f"{mw(sum(record['tree'] for record in core_roots))} tree + "
          f"{mw(sum(record['gates'] for record in core_roots))} gates in {len(core_roots)} subtrees, "
          f"{len(topped)} of them below a gate already",
          sum(record["top_gate"] for record in topped))

    # Held registers on the free core clock
    held = defaultdict(lambda: [0, 0.0])
    groups = set()
    for register in result["registers"].values():
        if register["clock"] == core and register["gate"] == "" and not register["kept"] \
                and register["changed"] == 0.0:
            held[register["unit"]][0] += 1
            held[register["unit"]][1] += register["clock_pin"]
            groups.add(register["rtl"])
    figure = sum(power for _, power in held.values())
    place("held_core_registers", "clock pins of free-running core registers that hold", figure,
          "each register group gated", len(groups),
          f"{sum(count for count, _ in held.values())} registers in {len(groups)} groups")

    # Tree that feeds idle and working clock pins together, shared by the
    # pins that each cell reaches before the next gate, where a gate is idle
    # when every sink below it is. Its share of the idle pins stays while a
    # kept register or a working one hangs below it.
    inside = set()
    children = defaultdict(list)
    for name, cell in tree.items():
        if cell["parent"] is not None:
            children[cell["parent"]].append(name)
    for record in roots:
        stack = [record["name"]]
        while stack:
            name = stack.pop()
            inside.add(name)
            stack.extend(children[name])
    shared = 0.0
    idle_share = 0.0
    working = set()
    for name, cell in tree.items():
        if cell["clock"] != core or name in inside or not result["reach"].get(name):
            continue
        members = result["reach"][name]
        idle_count = sum(1 for pin in members if idle_sink[pin])
        working.update(pin for pin in members if not idle_sink[pin])
        shared += window.dynamic(name)
        idle_share += window.dynamic(name) * idle_count / len(members)
    place("shared_tree", "core clock tree above idle and working sinks together", idle_share,
          f"the {len(working)} working and kept clock pins on a branch of their own", 0,
          f"{mw(idle_share)} of its {mw(shared)} mW by the share of idle clock pins that each cell reaches")

    # Other clocks
    other_roots = [record for record in roots if record["clock"] != core]
    other_groups = {register["rtl"] for register in result["registers"].values()
                    if register["clock"] != core and register["gate"] == "" and not register["kept"]
                    and register["changed"] == 0.0 and register["clocked"] > 0.0}
    figure = sum(record["tree"] + record["pins"] for record in other_roots)
    place("other_clocks", "sample and ring clock registers that hold, with their tree", figure,
          "each register group gated", len(other_groups),
          f"{mw(sum(record['tree'] for record in other_roots))} tree + "
          f"{mw(sum(record['pins'] for record in other_roots))} pins in idle subtrees")

    # Gated registers that a gate passes edges to while they hold
    gated = [register for register in result["registers"].values()
             if register["gate"] and register["clocked"] > 0.0 and register["changed"] == 0.0]
    figure = sum(register["clock_pin"] for register in gated)
    place("held_gated_registers", "clock pins of gated registers that take edges and hold", figure,
          "each gate opened only by a load", 0,
          f"{len(gated)} registers in {len({register['rtl'] for register in gated})} groups")

    # Macros, within the first place
    leaves = sum(macro["leaf"] for macro in result["macros"])
    cells = sum(macro["leaf_cells"] for macro in result["macros"])
    still = [macro for macro in result["macros"] if macro["leaf_gate"] is not None]
    place("macro_leaves", f"leaf buffers of the {len(result['macros'])} macro clocks (within the first place)",
          leaves, "each macro clock held still", len(result["macros"]) - len(still),
          f"{cells} leaf cells" + (f", {len(still)} macros behind a gate of their own" if still else ""),
          sum(macro["leaf_gate"] for macro in still))

    total = window.core_total
    for entry in places:
        entry["cost"] = entry["gates"] * gate_pin + entry["kept"]
        entry["removable"] = entry["figure"] - entry["cost"]
        entry["of_window"] = entry["removable"] / total
    return places, gate_pin, closed, held


def waste_table(result, places, gate_pin, closed, held, rest_share, block_power):
    window = result["window"]
    total = window.core_total
    rows = []
    notes = []
    for entry in places:
        removable = entry["removable"]
        block = removable * rest_share / block_power if block_power else 0.0
        rows.append([entry["label"], mw(entry["figure"]), entry["change"], str(entry["gates"]), mw(removable),
                     f"{100 * removable / total:.1f}%", f"{100 * block:.1f}%" if block_power else "-"])
        kept = f" and the {mw(entry['kept'])} mW of the gates that stay" if entry["kept"] else ""
        notes.append(f"{entry['label']}: {entry['detail']} = {mw(entry['figure'])} mW, less {entry['gates']} gates x "
                     f"{gate_pin * 1e6:.2f} uW = {mw(entry['gates'] * gate_pin)} mW{kept}, leaves {mw(removable)} mW, "
                     f"{mw(removable)} / {mw(total)} = {100 * removable / total:.1f}% of {window.name}"
                     + (f", and {mw(removable)} x {rest_share:.4f} / {block_power * 1e3:.3f} = {100 * block:.1f}% "
                        f"of the block" if block_power else ""))
    units = ", ".join(f"{unit_name} {mw(power)} ({count})" for unit_name, (count, power) in
                      sorted(held.items(), key=lambda item: -item[1][1]))
    notes.append(f"Held free-running core registers by unit, clock pins in mW (registers): {units or 'none'}.")
    notes.append(f"A gate costs the mean internal power of the {len(closed)} gates that stay closed through "
                 f"{window.name} on a running clock, {gate_pin * 1e6:.2f} uW.")
    largest = largest_places(places)
    notes.append(f"The three largest places left in {window.name}, by their figure, are the following.\n\n"
                 + "\n".join(f"{index}. {entry['label'][0].upper()}{entry['label'][1:]}: {mw(entry['figure'])} mW, "
                             f"of which a change could remove {mw(entry['removable'])} mW "
                             f"({100 * entry['of_window']:.1f}% of {window.name})."
                             for index, entry in enumerate(largest, 1)))
    return table(f"Places where {window.name} spends power on nothing, with the change at their cause, the gates "
                 f"it adds, and the power that it could remove as a share of {window.name} and of the block at "
                 f"the chip's rate (mW).",
                 ["Place", "Figure", "Change", "Gates", "Removable", f"Of {window.name}", "Of the block"], rows,
                 note="\n\n".join(notes))


def largest_places(places):
    """The three largest disjoint places by their figure, leaving out the places within others."""
    disjoint = [entry for entry in places if entry["key"] != "macro_leaves"]
    return sorted(disjoint, key=lambda entry: -entry["figure"])[:3]


def block_figures(shares_path, total_path, name):
    """Share of the window's kind in a block and the block's power, from the power at the chip's rate."""
    if not shares_path or not total_path:
        return 0.0, 0.0
    share = None
    for line in open(shares_path):
        words = line.split()
        if words and words[0] == name:
            share = float(words[3])
    power = None
    for line in open(total_path):
        match = re.match(r"power_rate: sustained at the chip's rate ([\d.]+) mW", line)
        if match:
            power = float(match.group(1)) * 1e-3
    if share is None or power is None:
        raise Failure(f"no share of {name} in {shares_path} or no block power in {total_path}")
    return share, power


def write_csv(result, directory):
    name = result["window"].name
    with open(os.path.join(directory, f"{name}_registers.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["register", "rtl", "unit", "clock", "gate", "zone", "kept", "clocked_pct", "changed_pct",
                         "clock_pin_w", "data_w"])
        for register_name, register in sorted(result["registers"].items()):
            writer.writerow([register_name, register["rtl"], register["unit"], register["clock"], register["gate"],
                             register["zone"], register["kept"], f"{100 * register['clocked']:.2f}",
                             f"{100 * register['changed']:.3f}", f"{register['clock_pin']:.4e}",
                             f"{register['data']:.4e}"])
    branch, _ = branch_of(result)
    with open(os.path.join(directory, f"{name}_tree.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cell", "master", "clock", "kind", "gate", "parent", "branch", "zone", "sinks", "dynamic_w"])
        for cell_name, cell in sorted(result["tree"].items()):
            place = result["window"].cells[cell_name]
            writer.writerow([cell_name, place["master"], cell["clock"], cell["kind"], cell["gate"] or "",
                             cell["parent"] or "", branch[cell_name], result["floorplan"].zone(place["x"], place["y"]),
                             len(result["below"].get(cell_name, [])), f"{result['window'].dynamic(cell_name):.4e}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the windows' tables")
    parser.add_argument("--units", required=True, help="power breakdown script that holds the unit prefixes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--groups", type=int, default=40, help="register groups to list")
    parser.add_argument("--shares", help="windows and shares of the power at the chip's rate")
    parser.add_argument("--total", help="sum of the power at the chip's rate")
    parser.add_argument("--layout", help="layout of the windows, named in a document header")
    parser.add_argument("--summary", help="figures of the tables as JSON, to compare a later layout with")
    parser.add_argument("--label", default="", help="name of the layout in its summary, such as a release")
    parser.add_argument("--before", help="summary of an earlier layout, set beside this one")
    parser.add_argument("windows", nargs="+")
    arguments = parser.parse_args()
    try:
        return command_report(arguments)
    except Failure as failure:
        print(f"rest_breakdown: {failure}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
