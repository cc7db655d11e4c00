#!/usr/bin/env python3
"""The 10 um windows of sign-off's DRC grid that an ECO's cells or rerouted nets touch.

Cells are those added, removed or moved between the start DEF and the ECO's DEF (fill aside), nets
those whose connections or wires differ, and removed nets by their old wires. Each window is
written as "column row", counted from the die's south-west corner as scripts/drc_windows.py
counts them.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0
FILL = ("FILLER", "DECAP")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    xs, ys = die[0::2], die[1::2]
    cells = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        routed = block.find("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", block[:routed if routed >= 0 else len(block)])))
        wire = block[routed:] if routed >= 0 else ""
        nets[name] = (pins, wire)
    return units, (min(xs), min(ys), max(xs), max(ys)), cells, nets


def wire_points(wire, step):
    """Points along a DEF wire, no further apart than step, with '*' taken from the point before."""
    points = []
    for segment in re.split(r"\bNEW\b|\+ ROUTED", wire):
        last = None
        for x_text, y_text in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            x = last[0] if x_text == "*" and last else int(x_text)
            y = last[1] if y_text == "*" and last else int(y_text)
            if last:
                length = max(abs(x - last[0]), abs(y - last[1]))
                for index in range(1, length // step + 1):
                    points.append((last[0] + (x - last[0]) * index * step // length,
                                   last[1] + (y - last[1]) * index * step // length))
            last = (x, y)
            points.append(last)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    units, die, start_cells, start_nets = read_def(arguments.start)
    eco_units, eco_die, eco_cells, eco_nets = read_def(arguments.eco)
    if (units, die) != (eco_units, eco_die):
        print("touched windows: the two DEF files have other dies")
        return 1
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows

    def window(x, y):
        column = min(columns - 1, max(0, int(((x - die[0]) / units) // pitch_x)))
        row = min(rows - 1, max(0, int(((y - die[1]) / units) // pitch_y)))
        return column, row

    touched = set()
    cells = 0
    for name in set(start_cells) | set(eco_cells):
        before, after = start_cells.get(name), eco_cells.get(name)
        if before == after or (before or after)[0].startswith(FILL):
            continue
        cells += 1
        for placed in (before, after):
            if placed:
                touched.add(window(placed[1], placed[2]))
    nets = 0
    for name in set(start_nets) | set(eco_nets):
        before, after = start_nets.get(name), eco_nets.get(name)
        if before == after:
            continue
        nets += 1
        for routed in (before, after):
            if routed:
                touched.update(window(x, y) for x, y in wire_points(routed[1], units))
    with open(arguments.output, "w") as handle:
        for column, row in sorted(touched, key=lambda w: (w[1], w[0])):
            handle.write(f"{column} {row}\n")
    print(f"touched windows: {len(touched)} windows of {columns} x {rows}, from {cells} cells and {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
