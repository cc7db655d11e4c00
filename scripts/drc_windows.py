#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs covered, alone and together.

Sign-off's DRC on ASAP7 runs its deck on a draw of the die's 10 um windows, and each run leaves one
clipped GDS a window in its drc/ folder. This reads those clips of each run folder given, places
each on the grid of windows as the one window that every shape of the clip touches, and prints
each run's windows, the union, and the windows that no run drew. It judges no marker: the
verdict of each run is its own report.json, whose drc status and figures are printed beside it.

    drc_windows.py [--jobs N] RUN_FOLDER [RUN_FOLDER ...]    (clips read N at a time, default 4)
    drc_windows.py --plant FOLDER    writes a run folder whose one clip holds two windows' shapes
                                     alike, which must fail to be placed

Name each run's folder after its seed; the report does not hold it.

Exit 1 if a folder has no clip or no report, or if a clip cannot be placed on the grid.
"""

import concurrent.futures
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# The die outline, which every clip holds whole
OUTLINE_LAYER = 235
# Margin round each window that a clip may reach into
HALO_UM = 1.0
# Share of a clip's shapes that its window must be touched by
MIN_SHARE = 0.99


def window_of(path):
    """(die width, die height, columns, rows, column, row) of one clipped window.

    A clip keeps every shape that touches its window, whole: rails and straps reach far past it.
    Each shape votes for every window of the grid that it touches, its box grown by HALO_UM; the
    clip's window is the one that nearly all of its shapes touch (a few stray cells of a clip lie
    well outside it). A clip whose best window has less than MIN_SHARE of the shapes, or less than
    twice the votes of the next, cannot be placed.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    votes = {}
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == OUTLINE_LAYER:
            continue
        shape_iter = top.begin_shapes_rec(index)
        while not shape_iter.at_end():
            box = shape_iter.shape().dbbox().transformed(shape_iter.dtrans())
            shape_iter.next()
            if box.empty():
                continue
            shapes += 1
            first_column = max(0, int(math.floor((box.left - HALO_UM - die.left) / pitch_x)))
            last_column = min(columns - 1, int(math.floor((box.right + HALO_UM - die.left) / pitch_x)))
            first_row = max(0, int(math.floor((box.bottom - HALO_UM - die.bottom) / pitch_y)))
            last_row = min(rows - 1, int(math.floor((box.top + HALO_UM - die.bottom) / pitch_y)))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    if not shapes:
        raise ValueError(f"{path}: no shapes")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    (column, row), count = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    if count < MIN_SHARE * shapes or count < 2 * runner_up:
        raise ValueError(f"{path}: cannot be placed: best window ({column},{row}) touched by {count} of {shapes} shapes, "
                         f"next by {runner_up}")
    return die.width(), die.height(), columns, rows, column, row


def plant(folder):
    """A run folder with one clip that no window can claim: the same shapes in two windows."""
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("planted")
    outline = layout.layer(OUTLINE_LAYER, 0)
    metal = layout.layer(19, 0)
    top.shapes(outline).insert(db.DBox(0, 0, 100, 100))
    for origin_x, origin_y in ((21.0, 31.0), (71.0, 71.0)):
        for step in range(20):
            top.shapes(metal).insert(db.DBox(origin_x + 0.4 * step, origin_y, origin_x + 0.4 * step + 0.1, origin_y + 8))
    layout.write(os.path.join(folder, "drc", "window0.gds"))
    with open(os.path.join(folder, "report.json"), "w") as report:
        json.dump({"checks": {"drc": {"status": "planted", "figures": {}}}}, report)
    return 0


def place(clip):
    """window_of for a worker: the window, or the error's text."""
    try:
        return window_of(clip)
    except ValueError as error:
        return str(error)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--plant":
        return plant(sys.argv[2])
    folders = sys.argv[1:]
    jobs = 4
    if folders[:1] == ["--jobs"] and len(folders) >= 2:
        jobs = int(folders[1])
        folders = folders[2:]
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
        unplaced = 0
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            placed = list(pool.map(place, clips))
        for result in placed:
            if isinstance(result, str):
                print(result)
                status = 1
                unplaced += 1
                continue
            width, height, columns, rows, column, row = result
            grid = (columns, rows, width, height)
            windows.add((column, row))
        union |= windows
        figures = check.get("figures", {})
        print(f"{folder}: {len(clips)} clips on {len(windows)} windows, {unplaced} not placed, drc {check['status']}, "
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
