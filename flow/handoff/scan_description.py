#!/usr/bin/env python3
"""Scan description of a routed netlist for test, and its check against the shift simulation's trace."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
import chains as simulation_trace  # noqa: E402
from chains import BUFFER, FLOP, INVERTER, Netlist, cell_base, port_directions  # noqa: E402

GATE = "ICG"


class Level:
    """A netlist with its loads and drivers by net, and the levels of its hardened blocks."""

    def __init__(self, path, outputs, blocks):
        self.path = path
        self.netlist = Netlist(path)
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        for name, (cell, pins) in self.netlist.instances.items():
            out_pins = blocks[cell].netlist.outputs if cell in blocks else \
                outputs.get(cell) or outputs.get(f"{cell_base(cell)}_ASAP7_75t_R", set())
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    bit = len(nets) - 1 - offset if len(nets) > 1 or cell in blocks else None
                    key = self.netlist.resolve(net)
                    if pin in out_pins:
                        self.drivers[key] = (name, pin, bit)
                        self.outputs.setdefault(name, key)
                    else:
                        self.loads.setdefault(key, []).append((name, pin, bit))
        self.ports = {self.netlist.resolve(bit): bit for bit in self.netlist.bits("scan_out")}
        self.inputs = {self.netlist.resolve(bit): bit for port in self.netlist.inputs
                       for bit in self.netlist.bits(port)}
        self.clocks = {}
        self.gates = {}
        self.chains = {}

    def pin_net(self, name, pin, bit=None):
        nets = self.netlist.instances[name][1].get(pin, [])
        if not nets:
            return None
        return self.netlist.resolve(nets[len(nets) - 1 - bit] if bit is not None else nets[0])

    def source(self, net):
        """The input port behind a net through buffers, with the inversions on the way."""
        inverted = 0
        while net not in self.inputs:
            if net not in self.drivers:
                return None, inverted
            name, pin, _ = self.drivers[net]
            base = cell_base(self.netlist.instances[name][0])
            if not (BUFFER.match(base) or INVERTER.match(base)):
                return f"{name}/{pin}", inverted
            inverted ^= 1 if INVERTER.match(base) else 0
            net = self.pin_net(name, "A")
        return self.inputs[net], inverted

    def clock(self, net):
        """Clock port, inversions and clock gates behind a clock net."""
        path = []
        while net not in self.clocks:
            path.append(net)
            if net in self.inputs:
                self.clocks[net] = (self.inputs[net], 0, ())
                break
            if net not in self.drivers:
                raise ValueError(f"{self.path}: clock net {net} has no driver")
            name, pin, _ = self.drivers[net]
            cell = self.netlist.instances[name][0]
            base = cell_base(cell)
            if base.startswith(GATE):
                enable, _ = self.source(self.pin_net(name, "SE"))
                self.gates[name] = (cell, enable)
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(base) or INVERTER.match(base):
                net = self.pin_net(name, "A")
            else:
                raise ValueError(f"{self.path}: clock of {path[0]} passes {name} ({cell})")
        for later in reversed(path):
            if later in self.clocks and later != net:
                continue
            root, inverted, gates = self.clocks[net]
            if later in self.drivers and later not in self.inputs:
                name, _, _ = self.drivers[later]
                base = cell_base(self.netlist.instances[name][0])
                inverted ^= 1 if INVERTER.match(base) else 0
                gates = ((name,) if base.startswith(GATE) else ()) + gates
            self.clocks[later] = (root, inverted, gates)
            net = later
        return self.clocks[path[0]] if path else self.clocks[net]

    def next_scan_load(self, net, inverted):
        """The one scan input that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                found.append(("port", self.ports[net], None, inverted))
            for name, pin, bit in self.loads.get(net, []):
                cell = self.netlist.instances[name][0]
                base = cell_base(cell)
                if cell in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", name, bit, inverted))
                elif FLOP.match(base):
                    if pin == "SI":
                        found.append(("flop", name, None, inverted))
                elif BUFFER.match(base) or INVERTER.match(base):
                    output = self.outputs.get(name)
                    if output:
                        pending.append((output, inverted ^ (1 if INVERTER.match(base) else 0)))
        return found

    def trace(self):
        """Every chain from scan_in[i]: its flops in shift order with their parity, and its end."""
        for index, port in enumerate(reversed(self.netlist.bits("scan_in"))):
            net = self.netlist.resolve(port)
            inverted = 0
            flops = []
            segments = []
            end = None
            error = None
            visited = set()
            while end is None and error is None:
                found = self.next_scan_load(net, inverted)
                if len(found) != 1:
                    error = f"{len(found)} scan loads after {flops[-1][0] if flops else port}"
                    break
                kind, name, bit, inverted = found[0]
                if kind == "port":
                    end = name
                elif name in visited and kind == "flop":
                    error = f"loops back to {name}"
                elif kind == "flop":
                    visited.add(name)
                    cell = self.netlist.instances[name][0]
                    root, clock_inverted, gates = self.clock(self.pin_net(name, "CLK"))
                    edge = "rise" if cell_base(cell).startswith("SDFH") ^ bool(clock_inverted) else "fall"
                    flops.append((name, cell, inverted, root, edge, gates))
                    if "QN" in self.netlist.instances[name][1]:
                        inverted ^= 1
                        net = self.pin_net(name, "QN")
                    else:
                        net = self.pin_net(name, "Q")
                else:
                    block = self.blocks[self.netlist.instances[name][0]]
                    sub = block.chains.get(bit)
                    if sub is None or sub["error"]:
                        error = f"reaches {name} scan_in[{bit}], where no chain runs"
                        break
                    root, clock_inverted, gates = self.clock(self.pin_net(name, "clk"))
                    start = len(flops) + 1
                    for flop, cell, parity, _, edge, inner in sub["flops"]:
                        flips = {"rise": "fall", "fall": "rise"}
                        flops.append((f"{name}/{flop}", cell, inverted ^ parity, root,
                                      flips[edge] if clock_inverted else edge,
                                      gates + tuple(f"{name}/{gate}" for gate in inner)))
                    segments.append((name, bit, start, len(flops)))
                    inverted ^= sub["inverted"]
                    net = self.pin_net(name, "scan_out", bit)
                if net is None:
                    error = "open scan output"
            self.chains[index] = {"scan_in": port, "scan_out": end, "flops": flops, "inverted": inverted,
                                  "segments": segments, "error": error}
        return self.chains


def load_level(path, outputs, block_paths):
    blocks = {}
    for block_path in block_paths:
        block = Level(block_path, outputs, {})
        block.trace()
        blocks[block.netlist.name] = block
    level = Level(path, outputs, blocks)
    level.trace()
    return level


def write(level, handle, source):
    netlist = level.netlist
    chains = level.chains
    flops = sum(len(chain["flops"]) for chain in chains.values())
    enable, _ = level.source(netlist.resolve("scan_en")) if "scan_en" in netlist.inputs else (None, 0)
    clocks = sorted({(flop[3], flop[4]) for chain in chains.values() for flop in chain["flops"]})
    gates = dict(level.gates)
    for name, block in level.blocks.items():
        for instance, (cell, _) in netlist.instances.items():
            if cell == name:
                gates.update({f"{instance}/{gate}": value for gate, value in block.gates.items()})

    handle.write(f"# Scan chains of {netlist.name}, traced from {source}\n")
    handle.write(f"design {netlist.name}\nflops {flops}\nchains {len(chains)}\n\n")
    handle.write("# Shift mode\n"
                 "# Hold scan_en at 1 and pulse the clock: every scan flop then loads its SI pin, and\n"
                 "# every clock gate passes the clock, since scan_en drives its SE pin. The flops are\n"
                 "# muxed-D flops without reset, so no other input needs a value while shifting.\n")
    handle.write("shift_enable scan_en 1\n")
    for root, edge in clocks:
        handle.write(f"clock {root} {edge}\n")
    for gate, (cell, source_port) in sorted(gates.items()):
        handle.write(f"clock_gate {gate} {cell} SE {source_port or 'none'}\n")
    for name, block in level.blocks.items():
        for instance, (cell, _) in sorted(netlist.instances.items()):
            if cell == name:
                source_port, _ = level.source(level.pin_net(instance, "scan_en"))
                handle.write(f"block_scan_enable {instance} scan_en from {source_port or 'none'}\n")
    handle.write("\n# Chains\n"
                 "# Position 1 is the flop next to scan_in. The parity counts the inversions from scan_in\n"
                 "# to the flop's SI pin, modulo 2: a flop of parity 1 holds the complement of the bit\n"
                 "# that was applied at scan_in. A chain marked inverted gives at scan_out the complement\n"
                 "# of what was shifted in, one shift per flop later.\n")
    for index in sorted(chains):
        chain = chains[index]
        chain_clocks = sorted({f"{flop[3]} {flop[4]}" for flop in chain["flops"]})
        handle.write(f"\nchain {index}\n")
        handle.write(f"scan_in {chain['scan_in']}\nscan_out {chain['scan_out'] or 'none'}\n")
        handle.write(f"length {len(chain['flops'])}\ninverted {chain['inverted']}\n")
        handle.write(f"clock {', '.join(chain_clocks) or 'none'}\n")
        for instance, bit, first, last in chain["segments"]:
            handle.write(f"through {instance} scan_in[{bit}] to scan_out[{bit}], positions {first} to {last}\n")
        if chain["error"]:
            handle.write(f"error {chain['error']}\n")
        for position, (name, cell, parity, _, _, _) in enumerate(chain["flops"], 1):
            handle.write(f"flop {position} {name} {cell} {parity}\n")
        handle.write(f"end chain {index}\n")


def read_description(path):
    chains = {}
    header = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chain = {"flops": [], "error": None}
                chains[int(words[1])] = chain
            elif words[0] == "end":
                chain = None
            elif chain is None:
                header[words[0]] = words[1:]
            elif words[0] == "flop":
                chain["flops"].append((int(words[1]), words[2]))
            elif words[0] in ("length", "inverted"):
                chain[words[0]] = int(words[1])
            elif words[0] == "error":
                chain["error"] = " ".join(words[1:])
            else:
                chain[words[0]] = " ".join(words[1:])
    return header, chains


def command_write(arguments):
    outputs = {}
    for model in arguments.models:
        with open(model) as handle:
            outputs.update(port_directions(handle.read()))
    level = load_level(arguments.netlist, outputs, arguments.block)
    with open(arguments.output, "w") as handle:
        write(level, handle, arguments.netlist)
    broken = [index for index, chain in level.chains.items() if chain["error"]]
    print(f"{level.netlist.name}: {len(level.chains)} chains, "
          f"{sum(len(chain['flops']) for chain in level.chains.values())} flops, written to {arguments.output}")
    for index in broken:
        print(f"chain {index}: {level.chains[index]['error']}")
    return 1 if broken else 0


def command_check(arguments):
    header, chains = read_description(arguments.description)
    expected = {}
    flops = None
    missing = None
    with open(arguments.trace) as handle:
        for line in handle:
            words = line.split(maxsplit=4)
            if words[0] == "flops":
                flops = int(words[1])
            elif words[0] == "missing":
                missing = int(words[1])
            elif words[0] == "chain":
                expected[int(words[1])] = (int(words[2]), int(words[3]), words[4].strip())

    failures = []
    if not expected or flops is None:
        failures.append(f"{arguments.trace} holds no chains")
    if header.get("shift_enable") != ["scan_en", "1"]:
        failures.append("no shift enable scan_en 1")
    if not header.get("clock"):
        failures.append("no shift clock")
    if set(chains) != set(expected):
        failures.append(f"chains {sorted(set(chains) ^ set(expected))} are in only one of the two")
    names = set()
    for index in sorted(set(chains) & set(expected)):
        chain = chains[index]
        length, inverted, status = expected[index]
        problems = []
        if chain["error"] or status != "ok":
            problems.append(f"broken ({chain['error'] or status})")
        if chain.get("scan_in") != f"scan_in[{index}]" or chain.get("scan_out") != f"scan_out[{index}]":
            problems.append(f"runs from {chain.get('scan_in')} to {chain.get('scan_out')}")
        if chain.get("length") != length or len(chain["flops"]) != length:
            problems.append(f"length {chain.get('length')} with {len(chain['flops'])} flops listed, "
                            f"the trace has {length}")
        if chain.get("inverted") != inverted:
            problems.append(f"inverted {chain.get('inverted')}, the trace has {inverted}")
        if [position for position, _ in chain["flops"]] != list(range(1, len(chain["flops"]) + 1)):
            problems.append("positions out of order")
        twice = names & {name for _, name in chain["flops"]}
        if twice:
            problems.append(f"{len(twice)} flops also on another chain")
        names |= {name for _, name in chain["flops"]}
        if problems:
            failures.append(f"chain {index}: {'; '.join(problems)}")
    # Shift order against the simulation's own tracer, which walks back from scan_out. It lists a
    # level's own flops and counts a block's chain without naming its flops.
    if arguments.netlist:
        netlist, outputs, blocks = simulation_trace.load(arguments.netlist, arguments.models, arguments.block)
        traced, _, _ = simulation_trace.trace(netlist, outputs, blocks)
        for index in sorted(set(chains) & set(traced)):
            own = [name for _, name in chains[index]["flops"] if "/" not in name]
            if own != traced[index][2]:
                first = next((number for number, (mine, theirs) in enumerate(zip(own, traced[index][2]))
                              if mine != theirs), min(len(own), len(traced[index][2])))
                failures.append(f"chain {index}: shift order differs from the simulation's trace at "
                                f"the level's own flop {first + 1}")
    described = sum(len(chain["flops"]) for chain in chains.values())
    if flops is not None and (described != flops or missing):
        failures.append(f"{described} flops described, the trace counts {flops} with {missing} on no chain")
    if header.get("flops") != [str(described)]:
        failures.append(f"header says {header.get('flops')} flops, {described} listed")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {arguments.description}: {len(chains)} chains, {described} flops against {arguments.trace}")
    return 1 if failures else 0


def command_plant(arguments):
    """Copy a description with two flops of one chain swapped, or its last flop left out."""
    with open(arguments.description) as handle:
        lines = handle.readlines()
    start = lines.index(f"chain {arguments.chain}\n")
    end = lines.index(f"end chain {arguments.chain}\n", start)
    flops = [number for number in range(start, end) if lines[number].startswith("flop ")]
    if arguments.kind == "swap":
        first, second = (lines[number].split() for number in flops[:2])
        lines[flops[0]] = " ".join(first[:2] + second[2:4] + first[4:]) + "\n"
        lines[flops[1]] = " ".join(second[:2] + first[2:4] + second[4:]) + "\n"
        print(f"planted: {first[2]} and {second[2]} swapped in chain {arguments.chain}")
    else:
        dropped = lines[flops[-1]].split()[2]
        del lines[flops[-1]]
        for number in range(start, end - 1):
            if lines[number].startswith("length "):
                lines[number] = f"length {int(lines[number].split()[1]) - 1}\n"
        print(f"planted: {dropped} left out of chain {arguments.chain}")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("netlist")
    writer.add_argument("--block", action="append", default=[])
    writer.add_argument("--models", nargs="+", required=True)
    writer.add_argument("-o", "--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("description")
    checker.add_argument("trace")
    checker.add_argument("--netlist", help="also compare the shift order with the simulation's tracer")
    checker.add_argument("--block", action="append", default=[])
    checker.add_argument("--models", nargs="+", default=[])
    planter = commands.add_parser("plant")
    planter.add_argument("description")
    planter.add_argument("--chain", type=int, default=2)
    planter.add_argument("--kind", choices=("swap", "drop"), default="swap")
    planter.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        sys.exit(command_write(arguments))
    elif arguments.command == "check":
        sys.exit(command_check(arguments))
    else:
        command_plant(arguments)


if __name__ == "__main__":
    main()
