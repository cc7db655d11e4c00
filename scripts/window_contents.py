#!/usr/bin/env python3
"""What each of some 10 um windows of sign-off's DRC grid holds, for a record of undrawn windows.

For each window given as COLUMN,ROW (counted from the die's south-west corner, as
scripts/drc_windows.py and flow/eco/touched_windows.py count them) it prints the macros that
overlap it with the share of the window that they cover, the standard cells whose origin lies in
it (logic, and fill, decap and taps apart), the nets whose wires pass through it, and with
--start, the cells and nets of those that differ from the start DEF (an ECO's own).

    window_contents.py --def ECO.def --lef MACRO.lef [--lef ...] [--start START.def] C,R [C,R ...]

Macro sizes come from the LEF files given; a macro whose size no LEF gives stops the script.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from touched_windows import WINDOW_UM, read_def, wire_points  # noqa: E402

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start")
    parser.add_argument("windows", nargs="+")
    arguments = parser.parse_args()

    units, die, cells, nets = read_def(arguments.def_path)
    start_cells, start_nets = {}, {}
    if arguments.start:
        start_units, start_die, start_cells, start_nets = read_def(arguments.start)
        if (start_units, start_die) != (units, die):
            print("window contents: the two DEF files have other dies")
            return 1
    sizes = macro_sizes(arguments.lef)
    unknown = [name for name, (master, *_rest) in cells.items()
               if master not in sizes and master.startswith(("fake", "txeq"))]
    if unknown:
        print(f"window contents: no LEF size for {cells[unknown[0]][0]} ({unknown[0]})")
        return 1
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x, pitch_y = width / columns, height / rows

    wanted = []
    for text in arguments.windows:
        match = re.fullmatch(r"\(?(\d+),(\d+)\)?", text)
        if not match or int(match.group(1)) >= columns or int(match.group(2)) >= rows:
            print(f"window contents: {text} is no window of {columns} x {rows}")
            return 1
        wanted.append((int(match.group(1)), int(match.group(2))))

    def window(x, y):
        column = min(columns - 1, max(0, int(((x - die[0]) / units) // pitch_x)))
        row = min(rows - 1, max(0, int(((y - die[1]) / units) // pitch_y)))
        return column, row

    wanted_set = set(wanted)
    logic = {w: 0 for w in wanted}
    physical = {w: 0 for w in wanted}
    changed_cells = {w: 0 for w in wanted}
    macros = {w: [] for w in wanted}
    for name, (master, x, y, orient) in cells.items():
        if master in sizes:
            size = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size = (size[1], size[0])
            x0, y0 = (x - die[0]) / units, (y - die[1]) / units
            for column, row in wanted:
                wx, wy = column * pitch_x, row * pitch_y
                dx = min(wx + pitch_x, x0 + size[0]) - max(wx, x0)
                dy = min(wy + pitch_y, y0 + size[1]) - max(wy, y0)
                if dx > 0 and dy > 0:
                    macros[(column, row)].append(f"{master} {100.0 * dx * dy / (pitch_x * pitch_y):.0f}%")
            continue
        where = window(x, y)
        if where not in wanted_set:
            continue
        if master.startswith(PHYSICAL):
            physical[where] += 1
        else:
            logic[where] += 1
        if arguments.start and start_cells.get(name) != (master, x, y, orient):
            changed_cells[where] += 1
    for name, (master, x, y, orient) in start_cells.items():
        where = window(x, y)
        if name not in cells and where in wanted_set and not master.startswith(PHYSICAL):
            changed_cells[where] += 1
    passing = {w: 0 for w in wanted}
    changed_nets = {w: 0 for w in wanted}
    for name, (pins, wire) in nets.items():
        if not wire:
            continue
        through = set(window(x, y) for x, y in wire_points(wire, units)) & wanted_set
        for where in through:
            passing[where] += 1
            if arguments.start and start_nets.get(name) != (pins, wire):
                changed_nets[where] += 1
    for column, row in wanted:
        where = (column, row)
        box = f"({column * pitch_x:.1f}, {row * pitch_y:.1f}) to ({(column + 1) * pitch_x:.1f}, {(row + 1) * pitch_y:.1f}) um"
        text = (f"({column},{row}) {box}: macros {', '.join(macros[where]) or 'none'}; "
                f"{logic[where]} logic cells, {physical[where]} fill/decap/tap; {passing[where]} nets pass")
        if arguments.start:
            text += f"; ECO: {changed_cells[where]} cells, {changed_nets[where]} nets"
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
