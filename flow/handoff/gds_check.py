#!/usr/bin/env python3
"""A level's GDS holds each hardened block exactly as the block's own GDS draws it."""

import argparse
import sys

import klayout.db as db


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(1 for _ in cell.begin_shapes_rec(index).each())
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("block_gds")
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--plant", help="write a copy of the block GDS without its own shapes of its fullest layer")
    arguments = parser.parse_args()

    block_layout = db.Layout()
    block_layout.read(arguments.block_gds)
    block = block_layout.cell(arguments.block)
    if arguments.plant:
        index = max(block_layout.layer_indexes(), key=lambda i: block.shapes(i).size())
        block.shapes(index).clear()
        block_layout.write(arguments.plant)
        print(f"planted: {arguments.plant} without the shapes of {arguments.block} on {block_layout.get_info(index)}")
        return 0

    layout = db.Layout()
    layout.read(arguments.gds)
    problems = []
    merged = layout.cell(arguments.block)
    if merged is None or block is None:
        problems.append(f"no cell {arguments.block} in {'the block GDS' if block is None else arguments.gds}")
    else:
        placed = sum(1 for top in layout.top_cells() for instance in top.each_inst()
                     if instance.cell.name == arguments.block)
        if placed != arguments.instances:
            problems.append(f"{placed} instances of {arguments.block}, not {arguments.instances}")
        if merged.bbox() != block.bbox():
            problems.append(f"outline {merged.bbox()} against {block.bbox()} in the block GDS")
        ours, theirs = layer_counts(layout, merged), layer_counts(block_layout, block)
        for layer in sorted(set(ours) | set(theirs)):
            if ours.get(layer, 0) != theirs.get(layer, 0):
                problems.append(f"layer {layer[0]}/{layer[1]}: {ours.get(layer, 0)} shapes, "
                                f"{theirs.get(layer, 0)} in the block GDS")
        print(f"{arguments.block}: {sum(ours.values())} shapes on {len(ours)} layers in {arguments.gds}")
    for problem in problems[:10]:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {arguments.gds} holds {arguments.block} as drawn in {arguments.block_gds}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
