#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC runs covered, alone and together.

Sign-off's DRC on ASAP7 runs its deck on a draw of the die's 10 um windows, and each run leaves one
clipped GDS a window in its drc/ folder. This reads those clips of each run folder given, places
each on the grid of windows, and prints each run's windows, the union, and the windows of the
die that no run drew. It judges no marker: the verdict of each run is its own report.json, whose
drc status and figures are printed beside it.

A clip keeps every shape that touches its window, whole, so rails and straps reach far past it.
Each shape votes for each window that it touches, its box grown by HALO_UM, and a clip's window
is the one window that all of its shapes touch but those of one cell at most (a clip also holds
a stray cell at times), or among several such, the one that holds the most shapes whole; a box wider and taller than a
window (the die's outline, a blockage) has no vote. A clip whose shapes lie within one cell's
box (ONE_CELL_UM) is a window with nothing of its own drawn, such as one in the top's notch
or over a macro without layout, which then holds a neighbouring cell at most: it cannot be
placed, and counts for no window.

With --def, the die's windows that lie wholly in a placement blockage at its north-east corner
(the top's notch, outside its L) are not counted, and no run may have more clips with one cell
at most than there are such windows.

    drc_windows.py [--jobs N] [--cache DIR] [--def FINAL.def] [--touched WINDOWS] RUN_FOLDER [RUN_FOLDER ...]
    drc_windows.py --plant FOLDER

N clips are read side by side (default 4). With --cache, each clip's placement is kept in DIR under
the SHA-256 of this script and the clip, and read from there when both are unchanged, so that a
tally of many draws reads each clip once. Each run is also given with the windows that it adds
to the runs before it, in the order given. --touched names a file of windows ("column row", one a
line) that must all be drawn, such as those that an ECO touched (flow/eco/touched_windows.py). --plant writes a run folder whose clips hold two
windows' shapes alike, which must fail to be placed. Name each run's folder after its seed; the
report does not hold it.

Exit 1 if a folder has no clip or no report, if a clip cannot be placed, or if a window of
--touched is not drawn.
"""

import concurrent.futures
import glob
import hashlib
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# The die outline, which every clip holds whole
OUTLINE_LAYER = 235
# Margin round each window that a clip may reach into
HALO_UM = 0.7
# Windows, by their votes, that may be a clip's
CANDIDATES = 8
# A clip whose shapes all lie in a box this small holds one cell at most
ONE_CELL_UM = 1.0


def shapes_of(path):
    """The die, the grid and every shape of a clip as (layer, datatype, box in um)."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == OUTLINE_LAYER:
            continue
        shape_iter = top.begin_shapes_rec(index)
        while not shape_iter.at_end():
            box = shape_iter.shape().dbbox().transformed(shape_iter.dtrans())
            shape_iter.next()
            if not box.empty():
                shapes.append((info.layer, info.datatype, round(box.left, 4), round(box.bottom, 4),
                               round(box.right, 4), round(box.top, 4)))
    return die, columns, rows, shapes


def span(low, high, origin, pitch, count):
    first = max(0, int(math.floor((low - HALO_UM - origin) / pitch)))
    last = min(count - 1, int(math.floor((high + HALO_UM - origin) / pitch)))
    return range(first, last + 1)


def window_of(path):
    """Place one clip: a dict with the grid, and the window or the reason why it has none."""
    die, columns, rows, shapes = shapes_of(path)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    result = {"path": path, "grid": (columns, rows, die.width(), die.height())}
    # A box wider and taller than a window (the outline, a blockage) tells no window apart
    own = [shape for shape in shapes if not (shape[4] - shape[2] > pitch_x and shape[5] - shape[3] > pitch_y)]
    if own:
        extent = (min(shape[2] for shape in own), min(shape[3] for shape in own),
                  max(shape[4] for shape in own), max(shape[5] for shape in own))
        if extent[2] - extent[0] < ONE_CELL_UM and extent[3] - extent[1] < ONE_CELL_UM:
            own = []
    if not own:
        result["empty"] = True
        return result
    votes = {}
    for layer, datatype, left, bottom, right, top in own:
        for column in span(left, right, die.left, pitch_x, columns):
            for row in span(bottom, top, die.bottom, pitch_y, rows):
                votes[(column, row)] = votes.get((column, row), 0) + 1
    def touches(shape, window):
        return (window[0] in span(shape[2], shape[4], die.left, pitch_x, columns)
                and window[1] in span(shape[3], shape[5], die.bottom, pitch_y, rows))

    def within_one_cell(group):
        return not group or (max(shape[4] for shape in group) - min(shape[2] for shape in group) < ONE_CELL_UM
                             and max(shape[5] for shape in group) - min(shape[3] for shape in group) < ONE_CELL_UM)

    # The windows that every shape touches but those of one cell at most
    ranked = sorted(votes, key=lambda window: (-votes[window], window))[:CANDIDATES]
    candidates = [window for window in ranked
                  if within_one_cell([shape for shape in own if not touches(shape, window)])]
    if len(candidates) > 1:
        # Windows alike by touch (a clip of a thin strip of cells): the one that holds most shapes whole
        def holds(window):
            left = die.left + window[0] * pitch_x - HALO_UM
            bottom = die.bottom + window[1] * pitch_y - HALO_UM
            return sum(1 for shape in own if shape[2] >= left and shape[3] >= bottom
                       and shape[4] <= left + pitch_x + 2 * HALO_UM and shape[5] <= bottom + pitch_y + 2 * HALO_UM)
        held = sorted(((holds(window), window) for window in candidates), reverse=True)
        if held[0][0] > held[1][0]:
            candidates = [held[0][1]]
    if len(candidates) != 1:
        result["error"] = (f"{path}: cannot be placed: {len(candidates)} windows touched by all of its "
                           f"{len(own)} shapes but one cell's (the best by {votes[ranked[0]]})")
        return result
    result["window"] = candidates[0]
    return result


def cached_window_of(task):
    """window_of, kept in the cache folder under the SHA-256 of this script and of the clip."""
    path, cache = task
    if cache is None:
        return window_of(path)
    digest = hashlib.sha256()
    with open(__file__, "rb") as script:
        digest.update(script.read())
    with open(path, "rb") as clip:
        digest.update(clip.read())
    entry = os.path.join(cache, digest.hexdigest() + ".json")
    if os.path.exists(entry):
        with open(entry) as handle:
            result = json.load(handle)
        result["grid"] = tuple(result["grid"])
        if "window" in result:
            result["window"] = tuple(result["window"])
        result["path"] = path
        return result
    result = window_of(path)
    if "error" not in result:
        temporary = f"{entry}.{os.getpid()}"
        with open(temporary, "w") as handle:
            json.dump(result, handle)
        os.replace(temporary, entry)
    return result


def notch_windows(def_path, grid):
    """Windows wholly inside a placement blockage at the die's north-east corner."""
    columns, rows, width, height = grid
    units = 1000.0
    die = None
    notch = None
    in_blockages = False
    with open(def_path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                if die and abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3:
                    notch = box
    if die is None:
        raise ValueError(f"{def_path}: no DIEAREA")
    if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
        raise ValueError(f"{def_path}: the die is not the clips' die")
    if notch is None:
        return set()
    pitch_x = width / columns
    pitch_y = height / rows
    inside = set()
    for column in range(columns):
        for row in range(rows):
            if (notch[0] <= die[0] + column * pitch_x + 1e-6 and die[0] + (column + 1) * pitch_x <= notch[2] + 1e-6
                    and notch[1] <= die[1] + row * pitch_y + 1e-6 and die[1] + (row + 1) * pitch_y <= notch[3] + 1e-6):
                inside.add((column, row))
    return inside


def plant(folder):
    """A run folder whose clips no window can claim: the same shapes in two windows."""
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    for clip in range(2):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("planted")
        outline = layout.layer(OUTLINE_LAYER, 0)
        metal = layout.layer(19, 0)
        top.shapes(outline).insert(db.DBox(0, 0, 100, 100))
        for origin_x, origin_y in ((21.0 + 10 * clip, 31.0), (71.0, 71.0 - 10 * clip)):
            for step in range(20):
                top.shapes(metal).insert(db.DBox(origin_x + 0.4 * step, origin_y,
                                                 origin_x + 0.4 * step + 0.1, origin_y + 8))
        layout.write(os.path.join(folder, "drc", f"window{clip}.gds"))
    with open(os.path.join(folder, "report.json"), "w") as report:
        json.dump({"checks": {"drc": {"status": "planted", "figures": {}}}}, report)
    return 0


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 2 and arguments[0] == "--plant":
        return plant(arguments[1])
    jobs = 4
    def_path = None
    touched_path = None
    cache = None
    while arguments[:1] in (["--jobs"], ["--def"], ["--touched"], ["--cache"]) and len(arguments) >= 2:
        if arguments[0] == "--jobs":
            jobs = int(arguments[1])
        elif arguments[0] == "--cache":
            cache = arguments[1]
            os.makedirs(cache, exist_ok=True)
        elif arguments[0] == "--touched":
            touched_path = arguments[1]
        else:
            def_path = arguments[1]
        arguments = arguments[2:]
    folders = arguments
    if not folders:
        print(__doc__)
        return 1
    union = set()
    grid = None
    status = 0
    empties = {}
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        report_path = os.path.join(folder, "report.json")
        if not clips or not os.path.exists(report_path):
            print(f"{folder}: no window clips or no report.json")
            status = 1
            continue
        with open(report_path) as report_file:
            report = json.load(report_file)
        check = report["checks"].get("drc")
        if check is None:
            print(f"{folder}: report.json has no drc check")
            status = 1
            continue
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(cached_window_of, [(clip, cache) for clip in clips]))
        windows = set()
        unplaced = 0
        empty = 0
        for result in results:
            if grid is not None and result["grid"] != grid:
                print(f"{result['path']}: another die than the first clip's")
                status = 1
            grid = result["grid"]
            if "error" in result:
                print(result["error"])
                status = 1
                unplaced += 1
            elif result.get("empty"):
                empty += 1
            else:
                windows.add(result["window"])
        empties[folder] = empty
        added = len(windows - union)
        union |= windows
        figures = check.get("figures", {})
        print(f"{folder}: {len(clips)} clips on {len(windows)} windows, {empty} with one cell at most, "
              f"{unplaced} not placed, {added} new; drc {check['status']}, "
              f"violations {figures.get('drc_violations', {}).get('value')}, "
              f"stock markers {figures.get('drc_stock_markers', {}).get('value')}")
    if grid is None:
        return 1
    columns, rows, width, height = grid
    every = set((c, r) for c in range(columns) for r in range(rows))
    outside = set()
    if def_path:
        try:
            outside = notch_windows(def_path, grid)
        except ValueError as error:
            print(error)
            return 1
        for folder, empty in empties.items():
            if empty > len(outside):
                print(f"{folder}: {empty} clips with one cell at most, but only {len(outside)} windows "
                      f"lie outside the die")
                status = 1
        stray = union & outside
        if stray:
            print(f"clips placed on windows outside the die: {sorted(stray)}")
            status = 1
    elif any(empties.values()):
        print("clips with one cell at most, and no --def to say which windows lie outside the die")
        status = 1
    counted = every - outside
    print(f"die {width:.3f} x {height:.3f} um: {columns} x {rows} = {len(every)} windows of about "
          f"{width / columns:.2f} x {height / rows:.2f} um, {len(outside)} of them wholly in the notch, "
          f"outside the die: {len(counted)} counted")
    covered = union & counted
    print(f"covered together: {len(covered)} of {len(counted)} ({100.0 * len(covered) / len(counted):.1f}%)")
    missing = sorted(counted - union, key=lambda w: (w[1], w[0]))
    if missing:
        print("not drawn (column, row from the south-west): " + " ".join(f"({c},{r})" for c, r in missing))
    if touched_path:
        with open(touched_path) as handle:
            touched = set(tuple(int(word) for word in line.split()) for line in handle if line.strip())
        if not touched:
            print(f"{touched_path}: no window")
            return 1
        undrawn = sorted(touched - union, key=lambda w: (w[1], w[0]))
        print(f"touched windows ({touched_path}): {len(touched) - len(undrawn)} of {len(touched)} drawn")
        if undrawn:
            print("touched and not drawn: " + " ".join(f"({c},{r})" for c, r in undrawn))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
