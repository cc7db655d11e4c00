#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs covered, alone and together.

Sign-off's DRC on ASAP7 runs its deck on a draw of the die's 10 um windows, and each run leaves one
clipped GDS a window in its drc/ folder. This reads those clips of each run folder given, places
each on the grid of windows by the part of the die that all its layers share, and prints each
run's windows, the union, and the windows that no run drew. It judges no marker: the
verdict of each run is its own report.json, whose drc status and figures are printed beside it.

    drc_windows.py RUN_FOLDER [RUN_FOLDER ...]

Name each run's folder after its seed; the report does not hold it.

Exit 1 if a folder has no clip or no report, or if a clip cannot be placed on the grid.
"""

import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    """(die width, die height, column, row) of one clipped window."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    shared = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        shared = box if shared is None else shared & box
    if shared is None or shared.empty():
        raise ValueError(f"{path}: no shapes shared by all layers")
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    centre = shared.center()
    column = min(columns - 1, int((centre.x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((centre.y - die.bottom) / (die.height() / rows)))
    return die.width(), die.height(), columns, rows, column, row


def main():
    folders = sys.argv[1:]
    if not folders:
        print(__doc__)
        return 1
    union = set()
    grid = None
    status = 0
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        report_path = os.path.join(folder, "report.json")
        if not clips or not os.path.exists(report_path):
            print(f"{folder}: no window clips or no report.json")
            status = 1
            continue
        report = json.load(open(report_path))
        check = report["checks"].get("drc")
        if check is None:
            print(f"{folder}: report.json has no drc check")
            status = 1
            continue
        windows = set()
        for clip in clips:
            try:
                width, height, columns, rows, column, row = window_of(clip)
            except ValueError as error:
                print(error)
                status = 1
                continue
            grid = (columns, rows, width, height)
            windows.add((column, row))
        union |= windows
        figures = check.get("figures", {})
        print(f"{folder}: {len(clips)} clips on {len(windows)} windows, drc {check['status']}, "
              f"violations {figures.get('drc_violations', {}).get('value')}, "
              f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
    if grid is None:
        return 1
    columns, rows, width, height = grid
    total = columns * rows
    print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {total} windows of about "
          f"{width / columns:.2f} x {height / rows:.2f} um")
    print(f"covered together: {len(union)} of {total} ({100.0 * len(union) / total:.1f}%)")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union, key=lambda w: (w[1], w[0]))
    if missing:
        print("not drawn (column, row from the south-west): " + " ".join(f"({c},{r})" for c, r in missing))
    return status


if __name__ == "__main__":
    sys.exit(main())
