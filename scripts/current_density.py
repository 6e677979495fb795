#!/usr/bin/env python3
# ============================================================================
# current_density.py   supply grid currents against the kit's limits
# ============================================================================

import argparse
import csv
import math
import sys
import tomllib
from collections import defaultdict


class Failure(Exception):
    pass


# SG13G2 Process Specification, section 2.15, Maximum Current Densities
# (11 years at 105 C). A wire gets its rate per um of width, or the flat
# figure across its narrow-width range, and a via array its per-cut figure
# times its cuts.
WIRE_LIMITS = {
    "Metal1":    (1.0, 0.16, 0.36, 0.36),
    "Metal2":    (2.0, 0.20, 0.30, 0.60),
    "Metal3":    (2.0, 0.20, 0.30, 0.60),
    "Metal4":    (2.0, 0.20, 0.30, 0.60),
    "Metal5":    (2.0, 0.20, 0.30, 0.60),
    "TopMetal1": (15.0, None, None, None),
    "TopMetal2": (16.0, None, None, None),
}
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# The currents of the feed segments must add up to the core current within
# this share
FEED_TOLERANCE = 0.01

# Shapes of several kinds can hold one segment, and it belongs to the first
RANK = {"wire": 0, "via": 1, "pin": 2, "pad": 3, "cell": 4}

# Spatial index cell, and how far from its array the solver may end a via,
# both in um. Via rows were seen up to 4 um off their array.
CELL = 10
VIA_REACH = 5

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def wire_limit(layer, width):
    if layer not in WIRE_LIMITS:
        raise Failure(f"layer {layer} has no current limit")
    rate, narrow_low, narrow_high, narrow_limit = WIRE_LIMITS[layer]
    if narrow_low is not None and width < narrow_low - 1e-6:
        raise Failure(f"a {layer} wire of {width:g} um lies below the narrowest rated width")
    if narrow_high is not None and width <= narrow_high + 1e-6:
        return narrow_limit
    return rate * width


# ============================================================================
# Layout
# ============================================================================

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        macro = pin = layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": defaultdict(list)}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                macro["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
    return macros


# Box of a macro's shape placed in the given DEF orientation
def place_box(box, size, origin, orient):
    width, height = size
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W":  lambda x, y: (height - y, x),
        "E":  lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in turns:
        raise Failure(f"unknown orientation {orient}")
    points = [turns[orient](x, y) for x, y in corners]
    xs = sorted(point[0] + origin[0] for point in points)
    ys = sorted(point[1] + origin[1] for point in points)
    return (xs[0], ys[0], xs[1], ys[1])


def statements(text, section):
    start = text.find(f"\n{section} ")
    end = text.find(f"\nEND {section}")
    if start < 0 or end < 0:
        raise Failure(f"the DEF has no {section} section")
    body = text[text.index("\n", start + 1):end]
    return [part.split() for part in body.split(";") if part.strip()]


def read_def(path, nets, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise Failure(f"{path} is empty")
    units = None
    for line in text.splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            break
    if not units:
        raise Failure(f"{path} gives no units")

    # Via arrays, their cut counts and the metal around the cuts
    vias = {}
    for words in statements(text, "VIAS"):
        name = words[1]
        if not all(key in words for key in ("LAYERS", "ROWCOL", "CUTSIZE", "CUTSPACING", "ENCLOSURE")):
            raise Failure(f"cannot read the cut array of via {name}")

        def values(key, count):
            index = words.index(key) + 1
            return [float(value) for value in words[index:index + count]]

        bottom, cut_layer, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        if cut_layer not in CUT_LIMITS:
            raise Failure(f"via {name} has cuts on {cut_layer}, which has no current limit")
        rows, columns = (int(value) for value in values("ROWCOL", 2))
        cut, space, enclosure = values("CUTSIZE", 2), values("CUTSPACING", 2), values("ENCLOSURE", 4)
        half_x = (columns * cut[0] + (columns - 1) * space[0]) / 2 / units
        half_y = (rows * cut[1] + (rows - 1) * space[1]) / 2 / units
        metal = {}
        for layer, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
            metal[layer] = (-half_x - extra_x / units, -half_y - extra_y / units,
                            half_x + extra_x / units, half_y + extra_y / units)
        vias[name] = {"bottom": bottom, "cut": cut_layer, "top": top, "cuts": rows * columns, "metal": metal}

    # Placed macros and pads, whose supply pins carry grid current too
    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] == "-" and words[2] in macros and "(" in words:
            index = words.index("(")
            origin = (float(words[index + 1]) / units, float(words[index + 2]) / units)
            components[words[1].replace("\\", "")] = (words[2], origin, words[index + 4])

    layout = {}
    for words in statements(text, "SPECIALNETS"):
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        shapes, placed_vias, pin_names, own_pins = [], [], set(), defaultdict(set)
        i = 2
        while i < len(words) and words[i] == "(":
            if words[i + 1] == "*":
                pin_names.add(words[i + 2])
            elif words[i + 1] != "PIN":
                own_pins[words[i + 1].replace("\\", "")].add(words[i + 2])
            i += 4
        layer = width = None
        points = []
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width, points = words[i + 1], float(words[i + 2]) / units, []
                i += 3
            elif word == "+" and words[i + 1] == "SHAPE":
                i += 3
            elif word == "+" and words[i + 1] == "RECT":
                box = [float(value) / units for value in words[i + 4:i + 6] + words[i + 8:i + 10]]
                shapes.append((words[i + 2], min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]), "wire"))
                i += 11
            elif word == "+" and words[i + 1] in ("ROUTED", "FIXED", "COVER"):
                i += 1
            elif word == "+":
                i += 2
            elif word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                if points and width:
                    (px, py), half = points[-1], width / 2
                    if px == x:
                        shapes.append((layer, x - half, min(py, y), x + half, max(py, y), "wire"))
                    elif py == y:
                        shapes.append((layer, min(px, x), y - half, max(px, x), y + half, "wire"))
                    else:
                        raise Failure(f"{net} has a diagonal wire at ({x:g}, {y:g})")
                points.append((x, y))
                i = end + 1
            elif word in vias:
                placed_vias.append((word, points[-1]))
                i += 1
            elif word in ("USE", "POWER", "GROUND", "SOURCE", "DIST", "NETLIST"):
                i += 1
            else:
                raise Failure(f"cannot read '{word}' in the wires of {net}")

        # Supply pins of macros and pads on this net. The solver also meshes
        # the pins inside each standard cell, which are the cell's own metal,
        # so their segments are counted apart.
        for name, (master, origin, orient) in components.items():
            macro = macros[master]
            kind = {"CORE": "cell", "BLOCK": "pin"}.get(macro["class"], "pad")
            if kind == "cell":
                box = place_box((0, 0, *macro["size"]), macro["size"], origin, orient)
                shapes.append(("Metal1", box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1, "cell"))
                continue
            for pin in pin_names | own_pins.get(name, set()):
                for pin_layer, box in macro["pins"].get(pin, []):
                    shapes.append((pin_layer, *place_box(box, macro["size"], origin, orient), kind))
        for name, (x, y) in placed_vias:
            for metal_layer, box in vias[name]["metal"].items():
                shapes.append((metal_layer, x + box[0], y + box[1], x + box[2], y + box[3], "via"))
        layout[net] = {"shapes": shapes, "vias": placed_vias}
    missing = [net for net in nets if net not in layout]
    if missing:
        raise Failure(f"the DEF has no special wires for {', '.join(missing)}")
    return layout, vias, components


# ============================================================================
# Currents
# ============================================================================

def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    segments, vias = [], []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Failure(f"{path} is empty")
        if [word.strip() for word in header] != HEADER:
            raise Failure(f"{path} has an unknown header")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                item = (layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(current) * 1e3)
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: {','.join(row)}")
            if not math.isfinite(item[6]) or item[6] < 0:
                raise Failure(f"{path} line {number} has current {current}")
            (segments if layer0 == layer1 else vias).append(item)
    if not segments or not vias:
        raise Failure(f"{path} holds no segments or no vias")
    return segments, vias


def contains(shape, x, y, margin=1e-3):
    return shape[1] - margin <= x <= shape[3] + margin and shape[2] - margin <= y <= shape[4] + margin


def run_width(shape):
    vertical = shape[4] - shape[2] > shape[3] - shape[1]
    return vertical, shape[3] - shape[1] if vertical else shape[4] - shape[2]


# A segment belongs to the grid's own wire before a macro pin, and to the
# narrowest shape that holds both its ends and runs its way. Wide shapes are
# meshed in two directions, so the load of a shape is the sum of the
# currents that cross one section of it. The solver gives magnitudes only,
# so this sum can exceed the true current but never falls short. A segment
# from one shape into another is judged alone at the width of the first.
def judge_wires(net, shapes, segments, scale):
    by_layer = defaultdict(list)
    for shape in shapes:
        by_layer[shape[0]].append(shape)
    grid = {}
    for layer, layer_shapes in by_layer.items():
        index = defaultdict(list)
        for number, shape in enumerate(layer_shapes):
            for cell_x in range(int(shape[1] // CELL), int(shape[3] // CELL) + 1):
                for cell_y in range(int(shape[2] // CELL), int(shape[4] // CELL) + 1):
                    index[cell_x, cell_y].append(number)
        grid[layer] = (layer_shapes, index)

    members = defaultdict(list)
    bridges = []
    for layer, x0, y0, _, x1, y1, current in segments:
        if layer not in grid:
            raise Failure(f"{net} has current on {layer}, where it has no shape")
        layer_shapes, index = grid[layer]
        both, either = [], []
        for number in set(index.get((int(x0 // CELL), int(y0 // CELL)), []) + index.get((int(x1 // CELL), int(y1 // CELL)), [])):
            shape = layer_shapes[number]
            ends = contains(shape, x0, y0) + contains(shape, x1, y1)
            vertical, width = run_width(shape)
            along = abs(y1 - y0) >= abs(x1 - x0) if vertical else abs(x1 - x0) >= abs(y1 - y0)
            if ends == 2:
                both.append((RANK[shape[5]], not along, width, number))
            elif ends == 1:
                either.append((RANK[shape[5]], width, number))
        if both:
            members[layer, min(both)[3]].append((x0, y0, x1, y1, current))
        elif either:
            bridges.append((layer, layer_shapes[min(either)[2]], (x0 + x1) / 2, (y0 + y1) / 2, current))
        else:
            raise Failure(f"{net} segment on {layer} from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) lies on no shape")

    worst = {}
    unrated = {"pad": [0, 0.0], "cell": [0, 0.0]}

    def keep(layer, shape, place, load, width):
        if shape[5] in unrated:
            unrated[shape[5]][0] += 1
            unrated[shape[5]][1] = max(unrated[shape[5]][1], load)
            return
        limit = wire_limit(layer, width)
        ratio = load * scale / limit
        if layer not in worst or ratio > worst[layer]["ratio"]:
            worst[layer] = {"place": place, "current": load, "width": width, "limit": limit, "ratio": ratio}

    for (layer, number), items in members.items():
        shape = grid[layer][0][number]
        vertical, width = run_width(shape)
        axis = (1, 3) if vertical else (0, 2)
        steps = defaultdict(float)
        for item in items:
            low, high = sorted((item[axis[0]], item[axis[1]]))
            if high > low:
                steps[low] += item[4]
                steps[high] -= item[4]
        load = 0.0
        edges = sorted(steps)
        for low, high in zip(edges, edges[1:]):
            load += steps[low]
            middle = (low + high) / 2
            place = ((shape[1] + shape[3]) / 2, middle) if vertical else (middle, (shape[2] + shape[4]) / 2)
            keep(layer, shape, place, load, width)
    for layer, shape, x, y, current in bridges:
        keep(layer, shape, (x, y), current, run_width(shape)[1])
    return worst, unrated


def judge_vias(net, placed_vias, via_types, rows, scale, pad_shapes):
    index = defaultdict(list)
    for number, (name, (x, y)) in enumerate(placed_vias):
        boxes = via_types[name]["metal"].values()
        for cell_x in range(int((x + min(box[0] for box in boxes) - VIA_REACH) // CELL),
                            int((x + max(box[2] for box in boxes) + VIA_REACH) // CELL) + 1):
            for cell_y in range(int((y + min(box[1] for box in boxes) - VIA_REACH) // CELL),
                                int((y + max(box[3] for box in boxes) + VIA_REACH) // CELL) + 1):
                index[cell_x, cell_y].append(number)

    # Each via row is counted to the nearest array of its layers whose metal
    # comes within VIA_REACH of one of its ends. The solver splits an array
    # into several rows and joins them to the nearest nodes of the wires.
    def holds(number, x, y):
        name, (via_x, via_y) = placed_vias[number]
        return any(box[0] - VIA_REACH <= x - via_x <= box[2] + VIA_REACH and box[1] - VIA_REACH <= y - via_y <= box[3] + VIA_REACH
                   for box in via_types[name]["metal"].values())

    loads = defaultdict(float)
    pad_vias = [0, 0.0]
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        candidates = set()
        for x, y in ((x0, y0), (x1, y1)):
            candidates.update(index.get((int(x // CELL), int(y // CELL)), []))
        found = [(min(math.dist(placed_vias[number][1], (x0, y0)), math.dist(placed_vias[number][1], (x1, y1))), number) for number in candidates
                 if {via_types[placed_vias[number][0]]["bottom"], via_types[placed_vias[number][0]]["top"]} == {layer0, layer1}
                 and (holds(number, x0, y0) or holds(number, x1, y1))]
        if not found and any(contains(shape, x0, y0) and contains(shape, x1, y1) for shape in pad_shapes):
            pad_vias[0] += 1
            pad_vias[1] = max(pad_vias[1], current)
            continue
        if not found:
            raise Failure(f"{net} via from {layer0} ({x0:g}, {y0:g}) to {layer1} ({x1:g}, {y1:g}) matches no via of the layout")
        loads[min(found)[1]] += current

    worst, by_type = {}, {}
    for number, load in loads.items():
        name, place = placed_vias[number]
        via = via_types[name]
        limit = via["cuts"] * CUT_LIMITS[via["cut"]]
        item = {"place": place, "current": load, "cuts": via["cuts"], "limit": limit,
                "ratio": load * scale / limit, "type": name}
        if via["cut"] not in worst or item["ratio"] > worst[via["cut"]]["ratio"]:
            worst[via["cut"]] = item
        if name not in by_type or item["ratio"] > by_type[name]["ratio"]:
            by_type[name] = item
    return worst, by_type, len(loads), pad_vias


# ============================================================================
# Feed points
# ============================================================================

# Each source is the square of its wire's width around its point, as the
# sign-off command lays it, and the feed current is what leaves its nodes
def feed_currents(net, points, shapes, segments, vias, pads):
    nodes = {item[0:3] for item in segments + vias} | {item[3:6] for item in segments + vias}
    feeds = []
    for layer, x, y in points:
        under = [shape for shape in shapes if shape[0] == layer and shape[5] != "cell" and contains(shape, x, y, 0)]
        if not under:
            raise Failure(f"{net} source ({layer}, {x:g}, {y:g}) lies on no wire")
        shape = under[0]
        side = min(shape[3] - shape[1], shape[4] - shape[2])
        left = min(max(x - side / 2, shape[1]), shape[3] - side)
        low = min(max(y - side / 2, shape[2]), shape[4] - side)
        box = (layer, left, low, left + side, low + side)
        inside = {node for node in nodes if node[0] == layer and contains(box, node[1], node[2])}
        if not inside:
            near = [(math.dist(node[1:], (x, y)), node) for node in nodes if node[0] == layer and contains(shape, node[1], node[2])]
            if not near:
                raise Failure(f"{net} source ({layer}, {x:g}, {y:g}) reaches no node")
            inside = {min(near)[1]}
        current = 0.0
        for layer0, x0, y0, layer1, x1, y1, amount in segments + vias:
            ends = ((layer0, x0, y0) in inside) + ((layer1, x1, y1) in inside)
            if ends == 1:
                current += amount
        pad = min(pads, key=lambda item: math.dist(item[1], (x, y)))[0] if pads else "point"
        feeds.append({"pad": pad, "layer": layer, "place": (x, y), "current": current, "strap": shape})
    return feeds


# ============================================================================
# Check
# ============================================================================

def check_net(net, current_path, layout, via_types, pads, sources, core_ma, scale):
    segments, via_rows = read_currents(current_path)
    print(f"current_density: {net} read {len(segments)} segments and {len(via_rows)} vias from {current_path}")
    shapes = layout[net]["shapes"]
    wires, unrated = judge_wires(net, shapes, segments, scale)
    pad_shapes = [shape for shape in shapes if shape[5] == "pad"]
    cuts, by_type, arrays, pad_vias = judge_vias(net, layout[net]["vias"], via_types, via_rows, scale, pad_shapes)
    failed = []

    print(f"current_density: {net} {'layer':<10} {'x um':>8} {'y um':>8} {'width um':>9} "
          f"{'1 x mA':>9} {f'{scale:g} x mA':>9} {'limit mA':>9} {'ratio':>6}")
    for layer in WIRE_LIMITS:
        if layer not in wires:
            continue
        item = wires[layer]
        print(f"current_density: {net} {layer:<10} {item['place'][0]:8.1f} {item['place'][1]:8.1f} {item['width']:9.2f} "
              f"{item['current']:9.3f} {item['current'] * scale:9.3f} {item['limit']:9.2f} {item['ratio']:6.3f}")
        if item["ratio"] > 1:
            failed.append(f"{layer} at ({item['place'][0]:.1f}, {item['place'][1]:.1f}) carries "
                          f"{item['current'] * scale:.3f} mA over its limit of {item['limit']:.2f} mA")

    for kind, words in (("cell", "standard cells"), ("pad", "pad cells and bond pads")):
        print(f"current_density: {net} {unrated[kind][0]} sections lie in the pins of {words}, "
              f"at most {unrated[kind][1]:.4f} mA, and are not judged")
    print(f"current_density: {net} {'cut':<10} {'x um':>8} {'y um':>8} {'cuts':>9} "
          f"{'1 x mA':>9} {f'{scale:g} x mA':>9} {'limit mA':>9} {'ratio':>6}  array")
    for cut in CUT_LIMITS:
        if cut not in cuts:
            continue
        item = cuts[cut]
        print(f"current_density: {net} {cut:<10} {item['place'][0]:8.1f} {item['place'][1]:8.1f} {item['cuts']:9d} "
              f"{item['current']:9.3f} {item['current'] * scale:9.3f} {item['limit']:9.2f} {item['ratio']:6.3f}  {item['type']}")
        if item["ratio"] > 1:
            failed.append(f"{cut} array of {item['cuts']} cuts at ({item['place'][0]:.1f}, {item['place'][1]:.1f}) carries "
                          f"{item['current'] * scale:.3f} mA over its limit of {item['limit']:.2f} mA")
    for name in sorted(by_type):
        item = by_type[name]
        print(f"current_density: {net} worst {name} at ({item['place'][0]:.1f}, {item['place'][1]:.1f}) "
              f"{item['current'] * scale:.3f} mA of {item['limit']:.2f} mA, ratio {item['ratio']:.3f}")
    print(f"current_density: {net} {arrays} via arrays carry current")
    print(f"current_density: {net} {pad_vias[0]} vias lie in pad cells and bond pads, "
          f"at most {pad_vias[1]:.4f} mA, and are not judged")

    feeds = feed_currents(net, sources, shapes, segments, via_rows, pads)
    for feed in feeds:
        strap = feed["strap"]
        width = min(strap[3] - strap[1], strap[4] - strap[2])
        print(f"current_density: {net} feed {feed['pad']} on {feed['layer']} at ({feed['place'][0]:g}, {feed['place'][1]:g}) "
              f"{feed['current']:.2f} mA, {feed['current'] * scale:.2f} mA at {scale:g} x, strap {width:g} um")
    total = sum(feed["current"] for feed in feeds)
    error = abs(total - core_ma) / core_ma
    print(f"current_density: {net} feeds {total:.2f} mA against a core current of {core_ma:.2f} mA "
          f"({100 * error:.2f} %, tolerance {100 * FEED_TOLERANCE:g} %)")
    if error > FEED_TOLERANCE:
        failed.append(f"feeds give {total:.2f} mA, not the core current of {core_ma:.2f} mA")
    return failed


# Core current of the rails: every instance but the pads, whose own current
# the drop solution leaves out
def core_current(power_path, volts):
    try:
        stream = open(power_path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {power_path}: {error.strerror}")
    total = 0.0
    count = 0
    with stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{power_path} has an unreadable row {row}")
            if not row["cell"].startswith("sg13g2_IOPad"):
                total += max(0.0, watts)
            count += 1
    if count == 0:
        raise Failure(f"{power_path} holds no instance")
    return total / volts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv")
    parser.add_argument("--power", required=True, help="power of each instance at the workload")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25)
    args = parser.parse_args()

    failed = []
    try:
        nets = args.nets.split()
        try:
            config = tomllib.load(open(args.config, "rb"))
            sources = config["power"]["sources"]
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            raise Failure(f"cannot read the feed points from {args.config}: {error}")
        macros = read_lef_macros(args.lef)
        layout, via_types, components = read_def(args.def_file, nets, macros)
        pads = [(name, (origin[0] + macros[master]["size"][0] / 2, origin[1] + macros[master]["size"][1] / 2))
                for name, (master, origin, _) in components.items() if master.startswith("sg13g2_IOPadV")]
        core_ma = core_current(args.power, args.volts)
        for net in nets:
            if net not in sources:
                raise Failure(f"{args.config} gives no feed points for {net}")
            failed += [f"{net} {item}" for item in
                       check_net(net, f"{args.ir}/{net}.current.csv", layout, via_types, pads,
                                 sources[net], core_ma, args.scale)]
    except Failure as error:
        print(f"current_density: {error}: FAIL")
        return 1
    for item in failed:
        print(f"current_density: {item}: FAIL")
    print(f"current_density: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
