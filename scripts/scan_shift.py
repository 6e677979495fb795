#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   scan chain trace and shift simulation verdict
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SCAN_IN = "smp_data[{}]"
SCAN_OUT = "dec_score[{}]"
SCAN_OUTPUTS = {SCAN_OUT.format(chain) for chain in range(CHAINS)}


class Failure(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(
    r"//[^\n]*"
    r"|/\*.*?\*/"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.instances = []
        self.ports = {}
        self.assigns = []
        self.modules = 0
        self.parse()

        # Sinks of every net, as (instance index, pin)
        self.sinks = defaultdict(list)
        for index, (master, name, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                for net in nets:
                    self.sinks[net].append((index, pin))
        self.alias = defaultdict(list)
        for target, source in self.assigns:
            self.alias[source].append(target)

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise Failure("netlist ends early")
        if expected is not None and token != expected:
            raise Failure(f"netlist: expected '{expected}', read '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    # A net reference: a name, a bit of a bus, a constant or a concatenation
    def reference(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            nets = []
            while self.peek() != "}":
                nets += self.reference()
                if self.peek() == ",":
                    self.take()
            self.take("}")
            return nets
        if "'" in token or token.isdigit():
            self.take()
            return []
        base = self.name()
        if self.peek() == "[":
            self.take()
            first = self.take()
            if self.peek() == ":":
                self.take()
                last = self.take()
                self.take("]")
                return self.range_bits(base, int(first), int(last))
            self.take("]")
            return [f"{base}[{first}]"]
        return [base]

    @staticmethod
    def range_bits(base, first, last):
        step = 1 if last >= first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise Failure(f"netlist: '{token}' outside a module")
            self.modules += 1
            if self.modules > 1:
                raise Failure("netlist holds more than one module, a flat netlist is expected")
            self.name()
            self.skip_statement()
            while True:
                token = self.peek()
                if token is None:
                    raise Failure("netlist: module without endmodule")
                if token == "endmodule":
                    self.take()
                    break
                if token in DECLARATIONS:
                    self.declaration()
                elif token == "assign":
                    self.take()
                    targets = self.reference()
                    self.take("=")
                    sources = self.reference()
                    self.take(";")
                    for target, source in zip(targets, sources):
                        self.assigns.append((target, source))
                else:
                    self.instance()

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            self.take(":")
            last = int(self.take())
            self.take("]")
            width = (first, last)
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                bits = self.range_bits(name, width[0], width[1]) if width else [name]
                for bit in bits:
                    self.ports[bit] = kind
            token = self.take()
            if token == ";":
                break
            if token != ",":
                raise Failure(f"netlist: unexpected '{token}' in a declaration of {name}")

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            raise Failure(f"netlist: parameters on an instance of {master}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.reference()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))


# ============================================================================
# Chain trace
# ============================================================================

# Cells that pass a scan bit on within the same cycle: (input, output, inverts)
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), [("A", "X", False)]),
    (re.compile(r"sg13g2_dlygate\w+$"), [("A", "X", False)]),
    (re.compile(r"sg13g2_inv_\d+$"), [("A", "Y", True)]),
    (re.compile(r"sg13g2_dl[hl]\w*$"), [("D", "Q", False), ("D", "Q_N", True)]),
    (re.compile(r"sg13g2_mux2_\d+$"), [("A1", "X", False)]),
    (re.compile(r"sg13g2_IOPadIn$"), [("pad", "p2c", False)]),
    (re.compile(r"sg13g2_IOPadOut\w+$"), [("c2p", "pad", False)]),
]
LATCH = re.compile(r"sg13g2_dl[hl]\w*$")


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.passes = {}
        for master in {m for m, _, _ in netlist.instances}:
            for pattern, arcs in PASS_CELLS:
                if pattern.match(master):
                    self.passes[master] = arcs
        self.scan_flops = {i for i, (_, _, pins) in enumerate(netlist.instances) if "SCD" in pins}
        self.plain_flops = sum(1 for _, _, pins in netlist.instances if "CLK" in pins and "Q" in pins and "SCD" not in pins)

    def flop_outputs(self, index):
        pins = self.netlist.instances[index][2]
        outputs = []
        for pin, inverts in (("Q", False), ("Q_N", True)):
            for net in pins.get(pin, []):
                outputs.append((net, inverts))
        return outputs

    # Every scan input or scan output that a net reaches within one cycle,
    # as (kind, target, inverted, latches)
    def reach(self, starts):
        found = []
        seen = set()
        pending = list(starts)
        while pending:
            net, inverted, latches = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if net in SCAN_OUTPUTS and self.netlist.ports.get(net) == "output":
                found.append(("port", net, inverted, latches))
            for target in self.netlist.alias.get(net, []):
                pending.append((target, inverted, latches))
            for index, pin in self.netlist.sinks.get(net, []):
                master, _, pins = self.netlist.instances[index]
                if pin == "SCD" and index in self.scan_flops:
                    found.append(("flop", index, inverted, latches))
                    continue
                for source, output, inverts in self.passes.get(master, []):
                    if source != pin:
                        continue
                    extra = latches + (1 if LATCH.match(master) else 0)
                    for out_net in pins.get(output, []):
                        pending.append((out_net, inverted ^ inverts, extra))
        return found

    def describe(self, item):
        kind, target = item[0], item[1]
        return target if kind == "port" else self.netlist.instances[target][1]

    def trace(self):
        chains = {}
        used = {}
        for chain in range(CHAINS):
            scan_in = SCAN_IN.format(chain)
            if self.netlist.ports.get(scan_in) != "input":
                raise Failure(f"the netlist has no input {scan_in}")
            found = [item for item in self.reach([(scan_in, False, 0)]) if item[0] == "flop"]
            if not found:
                continue
            flops = []
            parities = []
            latches = 0
            step = found
            while True:
                if len(step) != 1:
                    last = self.netlist.instances[flops[-1]][1] if flops else scan_in
                    if not step:
                        raise Failure(f"chain {chain} stops after {last}, which reaches no scan input or output")
                    targets = ", ".join(sorted(self.describe(item) for item in step)[:4])
                    raise Failure(f"chain {chain} branches after {last} into {targets}")
                kind, target, inverted, latch_count = step[0]
                latches += latch_count
                if kind == "port":
                    break
                if target in used:
                    name = self.netlist.instances[target][1]
                    raise Failure(f"chain {chain} runs into {name}, already flop {used[target][1] + 1} of chain {used[target][0]}")
                used[target] = (chain, len(flops))
                flops.append(target)
                parities.append(inverted)
                step = self.reach([(net, inverted ^ inverts, 0) for net, inverts in self.flop_outputs(target)])
            scan_out = SCAN_OUT.format(chain)
            if target != scan_out:
                raise Failure(f"chain {chain} from {scan_in} leaves on {target}, not {scan_out}")
            chains[chain] = {"flops": flops, "parities": parities, "inverted": inverted, "latches": latches}
        if not chains:
            raise Failure("no scan input reaches a scan flop")
        loose = sorted(self.netlist.instances[i][1] for i in self.scan_flops if i not in used)
        if loose:
            raise Failure(f"{len(loose)} scan flops are on no chain, among them {', '.join(loose[:3])}")
        return chains


# ============================================================================
# Capture targets
# ============================================================================

# Flops whose value after one capture edge in shift mode is known, with
# rst_n high. The port end of the decision handshake takes the test-mode
# reset of the handshake as its D input, which is rst_n itself, and a shift
# alone never shows that path.
CAPTURE_FLOPS = [
    (re.compile(r"u_core[./]u_dec_tx[./]unit_ready(?![A-Za-z0-9])"), 1),
]


# Chain, position, scan input bit that loads the complement of the known
# value, and the scan output bit expected after the capture
def capture_targets(netlist, chains):
    targets = []
    for pattern, value in CAPTURE_FLOPS:
        found = [(chain, index) for chain, data in sorted(chains.items())
                 for index, flop in enumerate(data["flops"]) if pattern.search(netlist.instances[flop][1])]
        if len(found) != 1:
            raise Failure(f"{len(found)} scan flops match the capture target {pattern.pattern}, expected one")
        chain, index = found[0]
        parity = chains[chain]["parities"][index]
        targets.append({
            "name": netlist.instances[chains[chain]["flops"][index]][1],
            "chain": chain,
            "index": index,
            "load": int((1 - value) ^ parity),
            "expect": int(value ^ parity ^ chains[chain]["inverted"]),
        })
    return targets


# ============================================================================
# Simulation
# ============================================================================

RESULT = re.compile(r"SCAN chain (\d+) length (\d+): (\d+) bits compared, (\d+) wrong, (\d+) unknown$")
CAPTURE = re.compile(r"SCAN capture (\d+) chain (\d+) flop (\d+): read (\S+), expected (\d)$")


def simulate(command, log_path, chains, targets, timeout):
    arguments = list(command)
    for chain, data in sorted(chains.items()):
        arguments += [f"+length{chain}={len(data['flops'])}", f"+inverted{chain}={int(data['inverted'])}"]
    arguments.append(f"+captures={len(targets)}")
    for number, target in enumerate(targets):
        arguments += [f"+capture{number}_{key}={target[key]}" for key in ("chain", "index", "load", "expect")]

    # A session of its own lets a time-out or an interrupt end the whole run
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise Failure(f"cannot start {command[0]}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"the simulation ran past {timeout} s")
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGKILL)
            raise

    results = {}
    captured = {}
    verdict = None
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            match = RESULT.search(line)
            if match:
                chain, length, compared, wrong, unknown = map(int, match.groups())
                results[chain] = (length, compared, wrong, unknown)
                continue
            match = CAPTURE.search(line)
            if match:
                captured[int(match.group(1))] = match.groups()[1:]
            elif line.startswith("SCAN PASS"):
                verdict = "PASS"
            elif line.startswith("SCAN FAIL"):
                verdict = "FAIL"
    for chain, data in sorted(chains.items()):
        if chain not in results:
            raise Failure(f"the simulation log holds no result of chain {chain}")
        length, compared, wrong, unknown = results[chain]
        if length != len(data["flops"]):
            raise Failure(f"the simulation took chain {chain} as {length} flops, the trace found {len(data['flops'])}")
        if wrong or unknown:
            raise Failure(f"chain {chain} gave {wrong} wrong and {unknown} unknown bits of {compared}")
        if compared <= length:
            raise Failure(f"chain {chain} compared only {compared} bits")
    if set(results) - set(chains):
        raise Failure("the simulation reports chains that the trace did not find")
    for number, target in enumerate(targets):
        if number not in captured:
            raise Failure(f"the simulation log holds no capture result of {target['name']}")
        chain, index, read, expected = captured[number]
        if (int(chain), int(index), int(expected)) != (target["chain"], target["index"], target["expect"]):
            raise Failure(f"the simulation took the capture of {target['name']} as chain {chain} flop {index}")
        if read != expected:
            raise Failure(f"{target['name']} (chain {chain}, flop {int(index) + 1}) captured {read} in shift mode, "
                          f"expected {expected} at the scan output")
    if verdict != "PASS" or status != 0:
        raise Failure(f"the simulation ended with status {status} and {verdict or 'no'} verdict, see {log_path}")
    return min(r[1] for r in results.values())


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and judges a shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain list written here")
    parser.add_argument("--log", help="simulation log")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command, chain lengths and captures appended")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    try:
        if not command or not options.log:
            raise Failure("no simulation command or log given")
        try:
            netlist = Netlist(options.netlist)
        except OSError as error:
            raise Failure(f"cannot read {options.netlist}: {error.strerror}")
        tracer = Tracer(netlist)
        chains = tracer.trace()
        targets = capture_targets(netlist, chains)

        with open(options.report, "w") as report:
            report.write(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverted':>8}  first flop, last flop\n")
            for chain, data in sorted(chains.items()):
                first = netlist.instances[data["flops"][0]][1]
                last = netlist.instances[data["flops"][-1]][1]
                report.write(f"{chain:>5}  {len(data['flops']):>5}  {data['latches']:>7}  {int(data['inverted']):>8}  {first}, {last}\n")

        compared = simulate(command, options.log, chains, targets, options.timeout)
    except Failure as failure:
        print(f"scan_shift: {failure}: FAIL")
        return 1

    lengths = [len(data["flops"]) for _, data in sorted(chains.items())]
    latches = sum(data["latches"] for data in chains.values())
    print(f"scan_shift: {len(chains)} chains of {', '.join(map(str, lengths))} flops ({sum(lengths)} in all, "
          f"{latches} lockup latches, {tracer.plain_flops} flops without scan), "
          f"at least {compared} bits out of each in order, {len(targets)} known captures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
