#!/usr/bin/env python3
# ============================================================================
# clock_current.py   average current of the core clock trunk
# ============================================================================

import argparse
import re
import sys

from current_density import Failure, wire_limit


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Input capacitance of every cell pin, in pF
def read_pin_caps(paths):
    caps = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            line = line.strip()
            match = re.match(r'(cell|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match:
                pin = match.group(2)
            elif pin and line.startswith("capacitance"):
                caps[cell, pin] = float(line.split(":")[1].strip(" ;"))
    if not caps:
        raise Failure("the Liberty files give no pin capacitance")
    return caps


def read_default_widths(path):
    widths, layer, routing = {}, None, False
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
            widths[layer] = float(words[1])
    return widths


def read_layout(path, default_widths):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or "\nNETS " not in text:
        raise Failure(f"{path} gives no units or no NETS section")
    units = float(units.group(1))

    rules = {}
    section = re.search(r"^NONDEFAULTRULES .*?^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in re.finditer(r"^    - (\S+)\n(.*?)\n    ;", section.group(0) if section else "", re.M | re.S):
        rules[rule.group(1)] = {layer: int(width) / units
                                for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}

    components = dict(re.findall(r"^    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED)", text, re.M))
    nets = {}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in body.split(";\n"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] != "-" or "USE CLOCK" not in statement:
            continue
        head = statement.split("+")[0]
        pins = [(components.get(inst), inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        rule = re.search(r"NONDEFAULTRULE (\S+)", statement)
        rule = rules.get(rule.group(1), {}) if rule else {}

        # Tapered wires at the pins keep the layer's default width
        wires = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            piece_words = piece.split()
            if "RECT" in piece_words or piece.count("(") < 2:
                continue
            layer = piece_words[0]
            if layer not in default_widths:
                raise Failure(f"{words[1]} has a wire on {layer}, which the technology LEF does not give")
            wires.append((layer, default_widths[layer] if "TAPER" in piece_words else rule.get(layer, default_widths[layer])))
        nets[words[1]] = {"pins": pins, "wires": wires}
    return nets


# The root net joins the pad's core pin to the first buffer, and each trunk
# level holds the nets that the buffers of the level above drive
def trunk(nets, pad, pin, levels):
    driven = {(inst, pin_name): name for name, net in nets.items() for _, inst, pin_name in net["pins"]}
    if (pad, pin) not in driven:
        raise Failure(f"no clock net leaves {pad} {pin}")
    chosen = [[driven[pad, pin]]]
    for _ in range(levels - 1):
        below = []
        for name in chosen[-1]:
            for cell, inst, pin_name in nets[name]["pins"]:
                if cell and "buf" in cell and (inst, "X") in driven and driven[inst, "X"] != name:
                    below.append(driven[inst, "X"])
        if not below:
            break
        chosen.append(below)
    return [(level, name) for level, names in enumerate(chosen) for name in names]


def read_wire_caps(path, names):
    text = read_text(path)
    if not re.search(r"^\*C_UNIT 1 PF$", text, re.M):
        raise Failure(f"{path} does not give capacitance in pF")
    numbers = {name: number for number, name in re.findall(r"^\*(\d+) (\S+)$", text, re.M) if name in names}
    caps = {}
    for number, cap in re.findall(r"^\*D_NET \*(\d+) (\S+)", text, re.M):
        for name, own in numbers.items():
            if own == number:
                caps[name] = float(cap)
    missing = [name for name in names if name not in caps]
    if missing:
        raise Failure(f"the parasitics hold no net {', '.join(missing)}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--pad", required=True)
    parser.add_argument("--pin", default="p2c")
    parser.add_argument("--levels", type=int, default=3)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    try:
        pin_caps = read_pin_caps(args.liberty)
        nets = read_layout(args.def_file, read_default_widths(args.tech_lef))
        chosen = trunk(nets, args.pad, args.pin, args.levels)
        wire_caps = read_wire_caps(args.spef, [name for _, name in chosen])
    except Failure as error:
        print(f"clock_current: {error}: FAIL")
        return 1

    frequency = 1e3 / args.period_ns
    print(f"clock_current: {'level':>5} {'net':<26} {'wire pF':>8} {'pins pF':>8} {'mA':>7} "
          f"{'narrowest':>18} {'limit mA':>9} {'ratio':>6}")
    failed = []
    for level, name in chosen:
        net = nets[name]
        loads = [pin_caps.get((cell, pin)) for cell, _, pin in net["pins"]]
        if loads.count(None) != 1 or not net["wires"]:
            failed.append(f"{name} has no single driver or no routed wire")
            continue
        pins = sum(cap for cap in loads if cap is not None)
        current = (wire_caps[name] + pins) * args.volts * frequency * 1e-3
        layer, width = min(net["wires"], key=lambda wire: wire_limit(*wire))
        limit = wire_limit(layer, width)
        print(f"clock_current: {level:5d} {name:<26} {wire_caps[name]:8.4f} {pins:8.4f} {current:7.3f} "
              f"{f'{layer} {width:g} um':>18} {limit:9.2f} {current / limit:6.3f}")
        if current > limit:
            failed.append(f"{name} carries {current:.3f} mA over its limit of {limit:.2f} mA")
    print(f"clock_current: C V f at {args.volts:g} V and {frequency:.1f} MHz against the average limit; "
          f"RMS and peak currents are not checked")
    for item in failed:
        print(f"clock_current: {item}: FAIL")
    print(f"clock_current: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
