#!/usr/bin/env python3
"""Scan chains of a routed netlist: trace, judge a shift simulation, plant a broken chain."""

import argparse
import re
import sys

MAX_LENGTH = 400
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
PORT = re.compile(
    r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?"
    r"([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_directions(text):
    """Output pins of every module in a Verilog text, by module name."""
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;].*?\bendmodule\b", strip_comments(text), re.S):
        names = set()
        for port in PORT.finditer(match.group(0)):
            if port.group(1) == "output":
                names.update(name.strip() for name in port.group(4).split(","))
        outputs[match.group(1)] = names
    return outputs


class Netlist:
    """One flat gate-level module as written by the router."""

    def __init__(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.next() != "module":
            pass
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.next()
                source = self.expression()
                self.next()
                for left, right in zip(target, source):
                    self.assigns[left] = right
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.next()
            low = int(self.next())
            self.next()
            width = (high, low)
        while True:
            name = self.next()
            self.widths[name] = width
            if kind == "input":
                self.inputs.add(name)
            elif kind == "output":
                self.outputs.add(name)
            if self.next() == ";":
                return

    def bits(self, name, high=None, low=None):
        if high is None:
            width = self.widths.get(name)
            if width is None:
                return [name]
            high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.next() == ":":
                low = int(self.next())
                self.next()
                return self.bits(token, high, low)
            return [f"{token}[{high}]"]
        return self.bits(token)

    def instance(self, cell):
        name = self.next()
        self.next()
        pins = {}
        while self.peek() != ")":
            self.next()
            pin = self.next()
            self.next()
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.next()
            if self.peek() == ",":
                self.next()
        self.next()
        self.next()
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def trace(netlist, outputs, blocks):
    """Follow every scan_out bit back to its scan_in bit through buffers, inverters and flops.

    Returns the chains by index as (length, inverted, flops from scan_in on, error), the flops on no
    chain, and the number of flops, those inside blocks included.
    """
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in blocks:
            out_pins = blocks[cell]["outputs"]
        else:
            out_pins = outputs.get(cell) or outputs.get(f"{cell_base(cell)}_ASAP7_75t_R", set())
        for pin, nets in pins.items():
            if pin in out_pins:
                if cell in blocks:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        drivers[netlist.resolve(net)] = (name, pin, width - 1 - offset)
                elif nets:
                    drivers[netlist.resolve(nets[0])] = (name, pin, None)

    def pin_net(pins, pin, bit=None):
        nets = pins.get(pin, [])
        if not nets:
            return None
        return netlist.resolve(nets[len(nets) - 1 - bit] if bit is not None else nets[0])

    scan_outputs = netlist.bits("scan_out")
    chains = {}
    visited = {}
    for index, port in enumerate(reversed(scan_outputs)):
        net = netlist.resolve(port)
        length = 0
        inverted = 0
        flops = []
        error = None
        while True:
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in["):
                error = f"starts at {net}"
                break
            if net.split("[")[0] in netlist.inputs:
                error = f"starts at input {net}"
                break
            if net not in drivers:
                error = f"net {net} has no driver"
                break
            name, pin, bit = drivers[net]
            cell, pins = netlist.instances[name]
            base = cell_base(cell)
            if cell in blocks:
                sub = blocks[cell]["chains"].get(bit) if pin == "scan_out" else None
                if sub is None or sub[3]:
                    error = f"reaches {name}.{pin}[{bit}], no chain there"
                    break
                length += sub[0]
                inverted ^= sub[1]
                net = pin_net(pins, "scan_in", bit)
            elif FLOP.match(base):
                if name in visited:
                    error = f"{name} is also on chain {visited[name]}"
                    break
                visited[name] = index
                flops.append(name)
                length += 1
                inverted ^= 1 if pin == "QN" else 0
                net = pin_net(pins, "SI")
            elif BUFFER.match(base):
                net = pin_net(pins, "A")
            elif INVERTER.match(base):
                inverted ^= 1
                net = pin_net(pins, "A")
            else:
                error = f"breaks at {name} ({cell})"
                break
            if net is None:
                error = f"breaks at {name}, pin open"
                break
        chains[index] = (length, inverted, list(reversed(flops)), error)

    every_flop = [name for name, (cell, _) in netlist.instances.items() if FLOP.match(cell_base(cell))]
    missing = [name for name in every_flop if name not in visited]
    flop_count = len(every_flop)
    for name, (cell, _) in netlist.instances.items():
        if cell in blocks:
            flop_count += blocks[cell]["flops"]
            missing += [f"{name}/{flop}" for flop in blocks[cell]["missing"]]
    return chains, missing, flop_count


def load(path, models, blocks):
    outputs = {}
    for model in models:
        with open(model) as handle:
            outputs.update(port_directions(handle.read()))
    netlist = Netlist(path)
    traced = {}
    for block_path in blocks:
        block = Netlist(block_path)
        chains, missing, flops = trace(block, outputs, {})
        traced[block.name] = {"outputs": block.outputs, "chains": chains, "missing": missing, "flops": flops}
    return netlist, outputs, traced


def command_trace(arguments):
    netlist, outputs, blocks = load(arguments.netlist, arguments.models, arguments.block)
    chains, missing, flops = trace(netlist, outputs, blocks)
    with open(arguments.output, "w") as handle:
        handle.write(f"flops {flops}\n")
        handle.write(f"missing {len(missing)}\n")
        for name in missing[:1]:
            handle.write(f"missing_flop {name}\n")
        for index in sorted(chains):
            length, inverted, _, error = chains[index]
            handle.write(f"chain {index} {length} {inverted} {error or 'ok'}\n")
    with open(arguments.output + ".count", "w") as handle:
        handle.write(f"{len(chains)}\n")


def command_report(arguments):
    expected = {}
    flops = 0
    missing = 0
    first_missing = None
    with open(arguments.trace) as handle:
        for line in handle:
            fields = line.split(maxsplit=4)
            if fields[0] == "flops":
                flops = int(fields[1])
            elif fields[0] == "missing":
                missing = int(fields[1])
            elif fields[0] == "missing_flop" and first_missing is None:
                first_missing = fields[1]
            elif fields[0] == "chain":
                expected[int(fields[1])] = (int(fields[2]), int(fields[3]), fields[4].strip())

    measured = {}
    finished = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.search(r"scan chain (\d+): (?:length (\d+) inverted (\d+) mismatches (\d+)|no pattern)", line)
            if match:
                measured[int(match.group(1))] = match.groups()[1:]
            if "scan shift done" in line:
                finished = True

    passed = failed = 0
    on_chains = 0
    for index in sorted(expected):
        length, inverted, error = expected[index]
        result = measured.get(index)
        problems = []
        if error != "ok":
            problems.append(f"netlist: {error}, {length} flops back from scan_out")
        else:
            on_chains += length
        if result is None:
            problems.append("not simulated")
        elif result[0] is None:
            problems.append("pattern never arrived")
        else:
            sim_length, sim_inverted, mismatches = (int(value) for value in result)
            if sim_length != length:
                problems.append(f"pattern after {sim_length} shifts")
            if sim_inverted != inverted:
                problems.append("inversion differs from the netlist")
            if mismatches:
                problems.append(f"{mismatches} bits wrong")
        if length > MAX_LENGTH:
            problems.append(f"longer than {MAX_LENGTH}")
        if problems:
            print(f"FAIL chain {index:2d}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS chain {index:2d}: {length} flops, {'inverted' if inverted else 'true'}")
            passed += 1

    coverage_ok = finished and on_chains == flops and not missing
    detail = f"{on_chains} of {flops} flops on a chain"
    if missing:
        detail += f", {missing} on none (first {first_missing})"
    if not finished:
        detail += ", simulation did not finish"
    print(f"{'PASS' if coverage_ok else 'FAIL'} coverage: {detail}")
    passed += coverage_ok
    failed += not coverage_ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def command_break(arguments):
    """Copy the netlist with the SI pin of one flop moved onto its own D net."""
    netlist, outputs, blocks = load(arguments.netlist, arguments.models, arguments.block)
    chains, _, _ = trace(netlist, outputs, blocks)
    flops = chains[arguments.chain][2]
    victim = flops[len(flops) // 2]
    cell, pins = netlist.instances[victim]
    data_net = pins["D"][0]
    with open(arguments.netlist) as handle:
        text = handle.read()
    escaped = re.escape(victim if not victim.startswith("\\") else victim + " ")
    match = re.search(rf"{re.escape(cell)}\s+{escaped}\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.SI\((.*?)\)", lambda _: f".SI({data_net})", match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: SI of {victim} moved to {data_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("trace", "break"):
        command = commands.add_parser(name)
        command.add_argument("netlist")
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--block", action="append", default=[])
        command.add_argument("-o", "--output", required=True)
        if name == "break":
            command.add_argument("--chain", type=int, default=2)
    report = commands.add_parser("report")
    report.add_argument("trace")
    report.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    elif arguments.command == "break":
        command_break(arguments)
    else:
        sys.exit(command_report(arguments))


if __name__ == "__main__":
    main()
