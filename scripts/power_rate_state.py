#!/usr/bin/env python3
# ============================================================================
# power_rate_state.py   state save and load modules from a netlist
# ============================================================================

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?dfrbpq?_[12])\s+(\\\S+|\S+)\s*\(")
MACRO = re.compile(r"^\s*(RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist)\s+(\\\S+|\S+)\s*\(")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")

TOP = "rate_workload.dut"
BITS_A_LINE = 64


def read_netlist(path):
    flops = []
    macros = []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"power_rate_state: cannot read {path}: {error.strerror}: FAIL")
    with stream:
        for line in stream:
            match = FLOP.match(line)
            if match:
                flops.append((match.group(1), match.group(2).lstrip("\\")))
                continue
            match = MACRO.match(line)
            if match:
                macros.append((match.group(4).lstrip("\\"), int(match.group(2)), int(match.group(3))))
    if not flops or not macros:
        sys.exit(f"power_rate_state: {path} holds {len(flops)} flip-flops and {len(macros)} macros: FAIL")
    return flops, macros


def rtl_reference(name):
    """The RTL expression of one flip-flop's value.

    Synthesis keeps the register's path and appends the cell kind after '$_'.
    Its last index is a bit of the register's packed value, the indices
    before it select generate blocks or unpacked elements. A flip-flop
    without the suffix is a kit cell that the RTL places itself."""
    if "$_" not in name:
        return f"{TOP}.{name}.Q"
    base = name[:name.index("$_")]
    match = INDEX.match(base)
    if match:
        return f"1'({TOP}.{match.group(1)} >> {match.group(2)})"
    return f"1'({TOP}.{base})"


def escaped(name):
    return f"{TOP}.\\{name} "


def inverted(name):
    """Whether the cell holds the complement of the register.

    The kit has no scan flip-flop with a set, so synthesis builds a register
    that resets to one from a flip-flop that resets to zero, with inverters
    at its data input and output."""
    return "$_" in name and "PN1" in name[name.index("$_"):]


def netlist_value(name):
    return f"~{escaped(name)}.Q" if inverted(name) else f"{escaped(name)}.Q"


def macro_path(name, top_reference):
    return f"{top_reference(name)}.i_SRAM_1P_behavioral_bm_bist"


def save_task(flops, macros, flop_value, top_reference):
    lines = ["  task automatic save(input string file, input longint t);",
             "    int stream;",
             "    stream = $fopen(file, \"w\");",
             "    if (stream == 0)",
             "      $fatal(1, \"rate_state: cannot write %s\", file);",
             "    $fwrite(stream, \"time %0d\\n\", t);"]
    for first in range(0, len(flops), BITS_A_LINE):
        chunk = flops[first:first + BITS_A_LINE]
        values = ", ".join(flop_value(name) for _, name in chunk)
        lines.append(f"    $fwrite(stream, \"{'%b' * len(chunk)}\\n\", {values});")
    for name, depth, _ in macros:
        path = macro_path(name, top_reference)
        lines.append(f"    for (int a = 0; a < {depth}; a++)")
        lines.append(f"      $fwrite(stream, \"%h\\n\", {path}.memory[a]);")
        lines.append(f"    $fwrite(stream, \"%h\\n\", {path}.dr_r);")
    lines += ["    $fclose(stream);", "  endtask"]
    return lines


def rtl_module(flops, macros):
    lines = ["module rate_state;", ""]
    lines += save_task(flops, macros, lambda name: rtl_reference(name), lambda name: f"{TOP}.{name}")
    lines += ["",
              "  task automatic load(input string file, output longint t);",
              "    $fatal(1, \"rate_state: the RTL is never loaded from a saved state\");",
              "  endtask",
              "",
              "endmodule"]
    return lines


def netlist_module(flops, macros):
    lines = ["module rate_state;", "",
             f"  bit value [{len(flops)}];", ""]
    lines += save_task(flops, macros, netlist_value, escaped)
    lines += ["",
              "  // Each flip-flop takes its value through its own model's internal",
              "  // data, clock and reset nets, so that no clock or reset net of the",
              "  // netlist moves. A register that the RTL never set is loaded as 0,",
              "  // because the netlist would spread its unknown value where the RTL",
              "  // does not. The macros' arrays are written directly.",
              "  task automatic load(input string file, output longint t);",
              "    int    stream;",
              "    int    index;",
              "    string line;",
              "    stream = $fopen(file, \"r\");",
              "    if (stream == 0 || $fscanf(stream, \"time %d\\n\", t) != 1)",
              "      $fatal(1, \"rate_state: cannot read %s\", file);",
              "    index = 0;",
              f"    while (index < {len(flops)}) begin",
              "      if ($fgets(line, stream) == 0)",
              "        $fatal(1, \"rate_state: %s ends after %0d flip-flops\", file, index);",
              "      for (int i = 0; i < line.len(); i++) begin",
              "        if (line[i] == \"0\" || line[i] == \"1\" || line[i] == \"x\" || line[i] == \"z\") begin",
              "          value[index] = line[i] == \"1\";",
              "          index++;",
              "        end",
              "      end",
              "    end",
              "    if (t < 3000)",
              "      $fatal(1, \"rate_state: %s was saved at %0d ps, too early to load\", file, t);",
              "    #((t - 3000) / 1000.0 - $realtime);"]
    for index, (cell, name) in enumerate(flops):
        data = "int_fwire_d" if cell.startswith("sg13g2_sdf") else "delayed_D"
        cell_path = escaped(name)
        value = f"~value[{index}]" if inverted(name) else f"value[{index}]"
        lines.append(f"    force {cell_path}.{data} = {value};")
        lines.append(f"    force {cell_path}.delayed_RESET_B = 1'b1;")
        lines.append(f"    force {cell_path}.delayed_CLK = 1'b0;")
    lines.append("    #0.5;")
    for _, name in flops:
        lines.append(f"    force {escaped(name)}.delayed_CLK = 1'b1;")
    lines.append("    #0.5;")
    for cell, name in flops:
        data = "int_fwire_d" if cell.startswith("sg13g2_sdf") else "delayed_D"
        cell_path = escaped(name)
        lines.append(f"    release {cell_path}.delayed_CLK;")
        lines.append(f"    release {cell_path}.delayed_RESET_B;")
        lines.append(f"    release {cell_path}.{data};")
    for name, depth, width in macros:
        path = macro_path(name, escaped)
        lines += [f"    for (int a = 0; a < {depth}; a++) begin",
                  f"      logic [{width - 1}:0] word;",
                  "      void'($fscanf(stream, \"%h\\n\", word));",
                  f"      {path}.memory[a] = word;",
                  "    end",
                  "    begin",
                  f"      logic [{width - 1}:0] word;",
                  "      if ($fscanf(stream, \"%h\\n\", word) != 1)",
                  f"        $fatal(1, \"rate_state: %s ends before the read register of {name}\", file);",
                  f"      {path}.dr_r = word;",
                  "    end"]
    lines += ["    $fclose(stream);", "  endtask", "", "endmodule"]
    return lines


def banner(name, description):
    rule = "// " + "=" * 76
    return [rule, f"// {name}   {description}", rule, "", "`timescale 1ns/1ps", ""]


def main():
    parser = argparse.ArgumentParser(description="Writes the state modules of the rate workload from a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-output", required=True)
    parser.add_argument("--netlist-output", required=True)
    parser.add_argument("--names", required=True, help="file that receives the flip-flops in state order")
    options = parser.parse_args()

    flops, macros = read_netlist(options.netlist)
    with open(options.rtl_output, "w") as stream:
        stream.write("\n".join(banner("rate_state.sv", "state of the RTL, saved") + rtl_module(flops, macros)) + "\n")
    with open(options.netlist_output, "w") as stream:
        stream.write("\n".join(banner("rate_state.sv", "state of the netlist, saved and loaded")
                               + netlist_module(flops, macros)) + "\n")
    with open(options.names, "w") as stream:
        for _, name in flops:
            stream.write(name + "\n")
        for name, depth, _ in macros:
            stream.write(f"{name} {depth}\n")
    print(f"power_rate_state: {len(flops)} flip-flops and {len(macros)} macros from {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
