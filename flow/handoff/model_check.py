#!/usr/bin/env python3
"""Timing model against flat timing: the model's wrapper, the comparison and a planted fault."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)


def module_ports(path, name):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"\bmodule\s+{re.escape(name)}\b", text)
    if not start:
        sys.exit(f"{path}: no module {name}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in PORT.finditer(text[start.end():end]):
        for port in match.group(3).split(","):
            ports.append((match.group(1), (match.group(2) or "").strip(), port.strip()))
    return ports


def command_wrapper(arguments):
    ports = module_ports(arguments.netlist, arguments.module)
    with open(arguments.output, "w") as handle:
        handle.write(f"module {arguments.module}_model ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
        handle.write(f"  {arguments.module} model (\n    {connections});\nendmodule\n")


def read_table(path):
    header = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                header = dict(zip(fields[1::2], fields[2::2]))
                continue
            name, direction, late, early = fields
            ports[name] = (direction, late, early)
    return header, ports


def figures(direction, late, early, period):
    """Setup and hold of an input, or late and early clock to output, from the slacks."""
    def value(slack, sign, offset):
        return None if slack == "INF" else offset + sign * float(slack)
    if direction == "input":
        return ("setup", value(late, -1, period)), ("hold", value(early, -1, 0.0))
    return ("clock_to_output_late", value(late, -1, period)), ("clock_to_output_early", value(early, 1, 0.0))


# A model is optimistic where it asks less setup or hold than the netlist does, or gives a later
# early or an earlier late clock to output.
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "clock_to_output_late": -1, "clock_to_output_early": 1}


def command_compare(arguments):
    flat_header, flat = read_table(arguments.flat)
    model_header, model = read_table(arguments.model)
    label = f"{arguments.level} {flat_header.get('corner', '?')}"
    if not flat or not model or "period" not in flat_header:
        print(f"FAIL {label}: no port timing to compare")
        return 1
    period = float(flat_header["period"])
    failures = []
    worst = {}
    lines = []
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            failures.append(f"{name}: only in the {'model' if name in model else 'netlist'}")
            continue
        direction = flat[name][0]
        pairs = zip(figures(*flat[name], period), figures(*model[name], period))
        for (kind, flat_value), (_, model_value) in pairs:
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                failures.append(f"{name} {kind}: {'unconstrained' if model_value is None else 'constrained'} "
                                f"in the model, not in the netlist" if flat_value is None else
                                f"{name} {kind}: unconstrained in the model, {flat_value:.1f} ps in the netlist")
                continue
            error = model_value - flat_value
            optimism = OPTIMISTIC_SIGN[kind] * error
            side = "optimistic" if optimism > 0 else "pessimistic"
            limit_ps, limit_pct = arguments.optimistic if optimism > 0 else arguments.pessimistic
            allowed = max(limit_ps, limit_pct / 100 * abs(flat_value))
            lines.append(f"{name} {direction} {kind} flat {flat_value:.1f} model {model_value:.1f} "
                         f"error {error:+.1f} {side}")
            if abs(error) > worst.get((kind, side), (0.0, ""))[0]:
                worst[(kind, side)] = (abs(error), f"{name} {error:+.1f} ps")
            if abs(error) > allowed:
                failures.append(f"{name} {kind}: netlist {flat_value:.1f} ps, model {model_value:.1f} ps, "
                                f"{side} by {abs(error):.1f} ps, over {allowed:.1f} ps")

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    checked = len(lines)
    for kind in OPTIMISTIC_SIGN:
        for side in ("optimistic", "pessimistic"):
            if (kind, side) in worst:
                print(f"{label} worst {side} {kind}: {worst[(kind, side)][1]}")
    for failure in failures[:arguments.show]:
        print(f"FAIL {label} {failure}")
    if len(failures) > arguments.show:
        print(f"FAIL {label} and {len(failures) - arguments.show} more")
    if checked == 0:
        print(f"FAIL {label}: no port timing to compare")
        return 1
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {label}: {checked - len(failures)} of {checked} port figures within "
          f"{arguments.optimistic[0]:g} ps or {arguments.optimistic[1]:g}% optimistic, "
          f"{arguments.pessimistic[0]:g} ps or {arguments.pessimistic[1]:g}% pessimistic")
    return 1 if failures else 0


def command_plant(arguments):
    """Copy a Liberty model with every value of the first arc of one timing type shifted."""
    with open(arguments.liberty) as handle:
        text = handle.read()
    group = re.search(rf"timing_type : {arguments.timing_type};", text)
    if not group:
        sys.exit(f"{arguments.liberty}: no {arguments.timing_type} arc")
    pin = [match for match in re.finditer(r'pin\("?([^")]+)"?\)', text[:group.start()])][-1].group(1)
    end = text.index("\n      }\n", group.end())

    def shift(values):
        numbers = re.sub(r"[-0-9.eE+]+", lambda number: f"{float(number.group(0)) + arguments.shift:g}",
                         values.group(1))
        return f"values({numbers})"

    body = re.sub(r"values\(([^)]*)\)", shift, text[group.end():end])
    with open(arguments.output, "w") as handle:
        handle.write(text[:group.end()] + body + text[end:])
    print(f"planted: {arguments.timing_type} arc of {pin} shifted by {arguments.shift:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("module")
    wrapper.add_argument("-o", "--output", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("flat")
    compare.add_argument("model")
    compare.add_argument("--level", required=True)
    compare.add_argument("--optimistic", nargs=2, type=float, default=[5.0, 3.0], metavar=("PS", "PERCENT"))
    compare.add_argument("--pessimistic", nargs=2, type=float, default=[10.0, 5.0], metavar=("PS", "PERCENT"))
    compare.add_argument("--show", type=int, default=20)
    compare.add_argument("-o", "--output")
    plant = commands.add_parser("plant")
    plant.add_argument("liberty")
    plant.add_argument("--timing-type", default="rising_edge")
    plant.add_argument("--shift", type=float, default=50.0)
    plant.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        command_wrapper(arguments)
    elif arguments.command == "plant":
        command_plant(arguments)
    else:
        sys.exit(command_compare(arguments))


if __name__ == "__main__":
    main()
