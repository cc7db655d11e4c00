#!/usr/bin/env python3
"""The worst paths of a sign-off run's timing reports: start, end and slack, worst first."""

import argparse
import re
import sys


def paths(report):
    """(slack in ps, start, end) of every path in one report."""
    found = []
    start = end = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].split("(")[0].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].split("(")[0].strip()
            else:
                match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if start is None or end is None:
                        raise ValueError(f"{report}: a slack line without its start and end")
                    found.append((1000 * float(match.group(1)), start, end))
                    start = end = None
    if not found:
        raise ValueError(f"{report}: no path")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt files of one corner and side")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    try:
        found = sorted(path for report in arguments.reports for path in paths(report))
    except ValueError as problem:
        print(f"worst paths: {problem}")
        return 1
    for slack, start, end in found[:arguments.count]:
        print(f"{slack:+8.1f}  {start}  ->  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
