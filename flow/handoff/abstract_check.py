#!/usr/bin/env python3
"""LEF abstract against the layout's DEF: outline, pins, supply pins and obstructions."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die, routing obstructions and pins of a DEF, in microns."""
    die = None
    units = 1000
    obstructions = []
    pins = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                die = tuple(value / units for value in points[0] + points[1])
            elif words[0] in ("BLOCKAGES", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1] == section:
                if entry:
                    add_pin(pins, entry, units)
                entry = []
                section = None
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = "skip"
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"]:
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                obstructions.append((words[2], tuple(value / units for value in points[0] + points[1])))
            elif section == "PINS":
                if words[0] == "-" and entry:
                    add_pin(pins, entry, units)
                    entry = []
                entry.append(line)
    return die, obstructions, pins


def add_pin(pins, lines, units):
    text = " ".join(lines)
    name = text.split()[1]
    use = re.search(r"\+ USE (\w+)", text)
    shapes = []
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            if placed is None or placed.group(3) != "N":
                shapes.append((layer, None))
                continue
            x, y = int(placed.group(1)), int(placed.group(2))
            shapes.append((layer, ((x + int(x1)) / units, (y + int(y1)) / units,
                                   (x + int(x2)) / units, (y + int(y2)) / units)))
    pins[name] = (use.group(1) if use else "SIGNAL", shapes)


def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = {}
    section = None
    layer = None
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not body:
        return None, {}, {}
    for line in body.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "OBS":
                obstructions.setdefault(layer, []).append(rect)
            elif section in pins:
                pins[section]["shapes"].append((layer, rect))
    return size, pins, obstructions


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def close(a, b):
    return all(abs(x - y) < 0.0015 for x, y in zip(a, b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers the level may use")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--plant", metavar="LEF", help="write a copy with the clock pin 1 um inside the outline")
    arguments = parser.parse_args()
    if arguments.plant:
        return plant(arguments.lef, arguments.plant, arguments.macro)

    die, def_obstructions, def_pins = read_def(arguments.def_file)
    size, pins, obstructions = read_lef(arguments.lef, arguments.macro)
    results = []

    def judge(name, problems):
        results.append((name, problems))

    if die is None or size is None:
        judge("outline", [f"no {'DIEAREA' if die is None else 'MACRO ' + arguments.macro}"])
        return report(results)

    # Outline, the die less the areas obstructed on every layer the level may use
    judge("size", [] if close(size, (die[2] - die[0], die[3] - die[1]))
          else [f"SIZE {size[0]} x {size[1]} against the die {die}"])
    free = []
    for layer, rect in def_obstructions:
        layers = {other for other, same in def_obstructions if same == rect}
        if layers >= set(arguments.layers) and rect not in free:
            free.append(rect)
    outline_area = area(die) - sum(overlap(rect, die) for rect in free)

    # Obstructions over the outline on every layer in use, and none in the free areas
    problems = []
    for layer in arguments.layers:
        rects = obstructions.get(layer, [])
        covered = sum(area(rect) for rect in rects)
        if not rects:
            problems.append(f"{layer} has none")
        elif covered < 0.999 * outline_area:
            problems.append(f"{layer} covers {covered:.1f} of {outline_area:.1f} um2")
        for rect in rects:
            if any(overlap(rect, hole) > 0 for hole in free):
                problems.append(f"{layer} obstructs the free area at {rect}")
    for layer in obstructions:
        if layer.startswith("M") and layer not in arguments.layers:
            problems.append(f"{layer} is obstructed, above the level's layers")
    judge("obstructions", problems)

    # Signal pins as in the layout, each on the die edge or open to a free area
    problems = []
    signal = {name: pin for name, pin in def_pins.items() if pin[0] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) - set(pins)):
        problems.append(f"{name} missing")
    for name, (use, shapes) in sorted(signal.items()):
        if name not in pins:
            continue
        lef_shapes = pins[name]["shapes"]
        for layer, rect in shapes:
            if rect is None:
                problems.append(f"{name}: the DEF pin is not placed upright")
            elif not any(layer == other and close(rect, shape) for other, shape in lef_shapes):
                problems.append(f"{name}: {layer} {rect} of the layout is not in the abstract")
        if len(lef_shapes) != len(shapes):
            problems.append(f"{name}: {len(lef_shapes)} shapes in the abstract, {len(shapes)} in the layout")
        for layer, rect in lef_shapes:
            middle_x, middle_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            step = 0.002
            probes = [(rect[0] - step, middle_y), (rect[2] + step, middle_y),
                      (middle_x, rect[1] - step), (middle_x, rect[3] + step)]
            reachable = any(not inside(point, die) or not any(inside(point, cover) for cover in
                            obstructions.get(layer, [])) for point in probes)
            if not reachable:
                problems.append(f"{name}: {layer} {rect} is shut in by obstructions, off every edge")
    for name in sorted(set(pins) - set(def_pins)):
        problems.append(f"{name} is not a pin of the layout")
    judge(f"signal pins ({len(signal)})", problems)

    # Supply pins on the supply layers only
    problems = []
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if not layers:
            problems.append(f"{name} has no shape")
        stray = [layer for layer in layers if layer not in arguments.supply_layers]
        if stray:
            problems.append(f"{name} on {', '.join(stray)}")
    judge(f"supply pins ({', '.join(sorted(supplies))} on {', '.join(arguments.supply_layers)})", problems)
    return report(results)


def plant(path, output, macro):
    """Copy of the abstract with the clock pin moved 1 um into the obstructions."""
    with open(path) as handle:
        text = handle.read()
    _, _, obstructions = read_lef(path, macro)
    pin = re.search(r"^  PIN clk\n.*?^  END clk\n", text, re.S | re.M)
    layer = re.search(r"LAYER (\S+) ;", pin.group(0)).group(1)
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    for step_x, step_y in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        corners = [(x1 + step_x - 0.01, y1 + step_y - 0.01), (x2 + step_x + 0.01, y2 + step_y + 0.01)]
        if all(any(inside(point, cover) for cover in obstructions.get(layer, [])) for point in corners):
            break
    moved = f"RECT  {x1 + step_x:g} {y1 + step_y:g} {x2 + step_x:g} {y2 + step_y:g} ;"
    body = pin.group(0).replace(rect.group(0), moved, 1)
    with open(output, "w") as handle:
        handle.write(text[:pin.start()] + body + text[pin.end():])
    print(f"planted: clk moved from {rect.group(0)} to {moved}")
    return 0


def report(results):
    failed = 0
    for name, problems in results:
        if problems:
            failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}" + (f"; and {len(problems) - 5} more" if len(problems) > 5 else ""))
        else:
            print(f"PASS {name}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
