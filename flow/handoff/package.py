#!/usr/bin/env python3
"""Hand-off package of every level: layouts, abstracts, timing models, netlists, parasitics, constraints
and scan descriptions."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

# Comment lines of the tools go, so that a copy can be committed and compared with a rebuilt one.
# The note on the parasitics of a model is ours and stays.
TOOL_COMMENT = {".lib": re.compile(r"^\s*/\*.*\*/\s*$"), ".lef": re.compile(r"^\s*#")}
KEPT = re.compile(r"/\* parasitics: ")


MODES = ("func", "shift")


def files_of(build, level, corners, design, stage, constraints):
    """(source, name in the package, text view) of one level.

    The parasitics are the flow's one extraction of the routed layout, which the views and flat
    timing read at every corner. The constraints are those of each mode that sign-off ran. An ECO's
    or a speed grade's level holds a design of another name, an ECO's built to a stage of its own,
    and a grade's constrained by files of the grade's name.
    """
    views = os.path.join(build, level, "views")
    files = [(os.path.join(build, level, f"{stage}.gds"), f"{design}.gds", False),
             (os.path.join(build, level, f"{stage}.v"), f"{design}.v", False),
             (os.path.join(build, level, f"{stage}.spef"), f"{design}.spef", False),
             (os.path.join(views, f"{design}.lef"), f"{design}.lef", True),
             (os.path.join(views, f"{design}.scan.txt"), f"{design}.scan.txt", True)]
    files += [(os.path.join(views, f"{design}_{corner}.lib"), f"{design}_{corner}.lib", True) for corner in corners]
    files += [(os.path.join("constraints", f"{constraints}.{mode}.sdc"), f"{design}.{mode}.sdc", False) for mode in MODES]
    return files


def copy_text(source, target):
    dropped = TOOL_COMMENT.get(os.path.splitext(target)[1])
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if dropped and dropped.search(line) and not KEPT.search(line):
                continue
            out.write(line)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--target", required=True, help="the make target named in the manifest")
    parser.add_argument("--design", nargs="*", default=[], help="LEVEL=DESIGN where they differ")
    parser.add_argument("--stage", nargs="*", default=[], help="LEVEL=STAGE where it is not final")
    parser.add_argument("--constraints", nargs="*", default=[],
                        help="LEVEL=NAME where the constraints are not named after the design")
    arguments = parser.parse_args()
    design = dict(pair.split("=", 1) for pair in arguments.design)
    stage = dict(pair.split("=", 1) for pair in arguments.stage)
    constraints = dict(pair.split("=", 1) for pair in arguments.constraints)
    level_files = {level: files_of(arguments.build, level, arguments.corners, design.get(level, level),
                                   stage.get(level, "final"),
                                   constraints.get(level, design.get(level, level)))
                   for level in arguments.levels}

    # Every file must be there and no older than the level's routed netlist
    problems = []
    for level in arguments.levels:
        netlist = os.path.join(arguments.build, level, f"{stage.get(level, 'final')}.v")
        for source, _, _ in level_files[level]:
            if not os.path.exists(source):
                problems.append(f"{source} is missing")
            elif (not source.startswith("constraints") and os.path.exists(netlist)
                  and os.path.getmtime(source) < os.path.getmtime(netlist)):
                problems.append(f"{source} is older than {netlist}")
    if problems:
        for problem in problems:
            print(f"handoff: {problem}")
        print("handoff: run the views (make LEVEL=txeq_tile views, make LEVEL=txeq handoff-views) "
              "and make LEVEL=... scan-description for each level first")
        return 1

    if os.path.isdir(arguments.output):
        shutil.rmtree(arguments.output)
    listed = []
    for level in arguments.levels:
        folder = os.path.join(arguments.output, level)
        os.makedirs(folder)
        for source, name, text in level_files[level]:
            target = os.path.join(folder, name)
            if text:
                copy_text(source, target)
            else:
                shutil.copyfile(source, target)
            listed.append((os.path.join(level, name), digest(target), os.path.getsize(target)))

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    # The manifests are this target's own output: one written before this one does not make the
    # packaged files differ from the commit
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                              ":(exclude)doc/handoff_manifest*.txt"], capture_output=True,
                             text=True, check=True).stdout.strip()
    with open(arguments.manifest, "w") as handle:
        handle.write(f"# Hand-off manifest, written by 'make {arguments.target}' (flow/handoff.mk); do not edit\n")
        handle.write(f"commit {commit}{' with uncommitted changes' if changed else ''}\n")
        handle.write(f"package {arguments.output}\n\n")
        handle.write("# SHA-256, bytes, file\n")
        for name, sha, size in listed:
            handle.write(f"{sha}  {size:>10}  {name}\n")
    print(f"handoff: {len(listed)} files in {arguments.output}, manifest {arguments.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
