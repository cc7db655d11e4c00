#!/usr/bin/env python3
"""Supply feed points of the top for the sign-off drop analysis.

The chip's M8 straps run east-west, 21.6 um apart, and feed the top wherever they cross one of its
M7 straps of the same net. This prints the [power] sources of signoff/txeq.toml from the M7 stripes
of a DEF of the top.
"""

import argparse
import re
from collections import defaultdict

M8_PITCH = 21.6
M8_OFFSET = 10.8


def m7_stripes(def_path):
    stripes = defaultdict(list)
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"\bM7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\d+) \)", line)
                if wire and net:
                    x, y1, x2, y2 = wire.groups()
                    if x2 in ("*", x):
                        stripes[net].append((int(x) / units, int(y1) / units, int(y2) / units))
    return stripes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    args = parser.parse_args()
    stripes = m7_stripes(args.def_path)
    print("# Supply feed points where the chip's M8 straps, 21.6 um apart, cross the M7 mesh")
    print("# (written by scripts/power_sources.py from the top's floorplan DEF)")
    print("[power]")
    print('mode = "func"')
    for net in ("VDD", "VSS"):
        points = []
        for x, low, high in sorted(stripes[net]):
            y = M8_OFFSET
            while y <= high:
                if y >= low:
                    points.append(f'["M7", {x:.3f}, {y:.1f}]')
                y = round(y + M8_PITCH, 6)
        if not points:
            raise SystemExit(f"no M7 stripes of {net} in {args.def_path}")
        print(f"sources.{net} = [")
        for first in range(0, len(points), 4):
            print("  " + ", ".join(points[first:first + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
