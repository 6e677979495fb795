#!/usr/bin/env python3
# ============================================================================
# break_chain.py   stitched netlist with one broken scan chain
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a stitched netlist with one scan fault.")
    parser.add_argument("fault", choices=["swap", "enable"],
                        help="swap: two links of one chain trade places; enable: one flop loses its scan enable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        statements = handle.read().split(";")

    # Scan flops by name, with their statement, scan input and output nets
    flops = {}
    by_scan_input = {}
    for index, statement in enumerate(statements):
        if ".SCD(" not in statement:
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"cannot read the instance around: {statement.strip()[:80]}")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        name = match.group(2)
        flops[name] = {"index": index, "SCD": pins.get("SCD"), "Q": pins.get("Q")}
        by_scan_input[pins.get("SCD")] = name

    # Four flops in a row, first, second, third and fourth: A, B, C, D
    for first, data in flops.items():
        row = [first]
        while len(row) < 4:
            following = by_scan_input.get(flops[row[-1]]["Q"])
            if following is None or following in row:
                break
            row.append(following)
        if len(row) == 4:
            break
    else:
        sys.exit("no four scan flops follow each other")

    # An escaped name ends at white space
    def reconnect(name, pin, net):
        index = flops[name]["index"]
        if net.startswith("\\"):
            net += " "
        statements[index], count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)",
                                           lambda match: f".{pin}({net})", statements[index])
        if count != 1:
            sys.exit(f"pin {pin} of {name} found {count} times")

    # Swapping the scan inputs of B and D leaves A driving D, and B and C in
    # a loop of their own
    if options.fault == "swap":
        second, fourth = row[1], row[3]
        reconnect(second, "SCD", flops[fourth]["SCD"])
        reconnect(fourth, "SCD", flops[second]["SCD"])
        print(f"swapped the scan inputs of {second} and {fourth}")
    else:
        reconnect(row[1], "SCE", "1'b0")
        print(f"tied the scan enable of {row[1]} low")

    with open(options.output, "w") as handle:
        handle.write(";".join(statements))


if __name__ == "__main__":
    main()
