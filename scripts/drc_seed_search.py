#!/usr/bin/env python3
"""Seeds of sign-off's DRC draw that would draw given windows, found from the draw's clips alone.

Sign-off's DRC on ASAP7 runs its deck on a draw of the die's 10 um windows, chosen by --seed, and
cannot be asked for a given window. Its draw favours windows with many shapes, so a sparse window
may stay undrawn over many whole runs. This starts the DRC of a configuration once a seed, each in
its own folder, waits until the run has written its window clips and started the deck on them, and
then stops it: the deck's verdict on such a stopped run is not read and counts for nothing. The
clips are placed on the grid by drc_windows.py (through its cache), and the seeds whose clips hold
a wanted window are printed. Each seed's folder is then removed, and its windows kept in
DIR/seed_N.windows ("column row", one a line) beside the run's log. A seed found here is then drawn by a whole run of its own, whose
report and clips are tallied with drc_windows.py as any other draw's.

    drc_seed_search.py --config signoff/NAME.toml --out DIR --cache DIR --want "C R" [--want ...]
                       [--jobs N] [--timeout S] SEED [SEED ...]

N seeds go side by side (default 4), each run with one thread and its clips placed in the same process. A run that ends, fails or writes no
clip within S seconds (default 900) is an error for its seed. Exit 0 if a seed draws a wanted
window, 1 if none does, 2 on an error.
"""

import concurrent.futures
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def screen(task):
    """One seed: its windows, or an error."""
    config, out, cache, seed, timeout = task
    folder = os.path.join(out, f"seed_{seed}")
    log = open(folder + ".log", "w")
    started = time.time()
    run = subprocess.Popen(["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", "1",
                            "--out", folder], stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    deck_started = False
    while time.time() - started < timeout:
        if glob.glob(os.path.join(folder, "drc", "window*.log.cmd")):
            deck_started = True
            break
        if run.poll() is not None:
            break
        time.sleep(2)
    if run.poll() is None:
        os.killpg(run.pid, signal.SIGTERM)
        try:
            run.wait(30)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
    log.close()
    if not deck_started:
        return seed, None, f"seed {seed}: the deck did not start within {timeout} s (see {folder}.log)"
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    windows = set()
    for clip in clips:
        result = drc_windows.cached_window_of((clip, cache))
        if "error" in result:
            return seed, None, result["error"]
        if "window" in result:
            windows.add(result["window"])
    # The clips take a few GB a seed: keep the windows that they hold, and the run's log
    with open(folder + ".windows", "w") as listing:
        listing.write("".join(f"{column} {row}\n" for column, row in sorted(windows)))
    shutil.rmtree(folder)
    return seed, windows, f"seed {seed}: {len(clips)} clips on {len(windows)} windows, {time.time() - started:.0f} s"


def main():
    arguments = sys.argv[1:]
    options = {"--jobs": "4", "--timeout": "900"}
    wanted = set()
    while arguments[:1] and arguments[0].startswith("--") and len(arguments) >= 2:
        if arguments[0] == "--want":
            column, row = arguments[1].split()
            wanted.add((int(column), int(row)))
        else:
            options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if not arguments or not wanted or any(key not in options for key in ("--config", "--out", "--cache")):
        print(__doc__)
        return 2
    seeds = [int(seed) for seed in arguments]
    os.makedirs(options["--out"], exist_ok=True)
    os.makedirs(options["--cache"], exist_ok=True)
    tasks = [(options["--config"], options["--out"], options["--cache"], seed, float(options["--timeout"]))
             for seed in seeds]
    found = []
    errors = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=int(options["--jobs"])) as pool:
        for seed, windows, message in pool.map(screen, tasks):
            if windows is None:
                errors += 1
                print(message, flush=True)
                continue
            hits = sorted(windows & wanted)
            print(message + (f"; draws {' '.join(f'({c},{r})' for c, r in hits)}" if hits else ""), flush=True)
            if hits:
                found.append(seed)
    print(f"{len(seeds)} seeds, {errors} errors; seeds that draw a wanted window: "
          f"{' '.join(str(seed) for seed in found) or 'none'}")
    if errors:
        return 2
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
