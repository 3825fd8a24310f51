#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

CHECKED_LAYERS = ("TopMetal2", "TopVia2")
GRID_LAYER = "TopMetal1"      # must hold shapes, or the layer numbers are wrong


class InputError(Exception):
    pass


# LAYER MAP
def layer_numbers(map_path):
    if not os.path.isfile(map_path):
        raise InputError(f"layer map missing: {map_path}")
    numbers = {name: set() for name in CHECKED_LAYERS + (GRID_LAYER,)}
    for line in open(map_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            if words[0] in numbers:
                raise InputError(f"layer map {map_path}: unreadable line {line.strip()!r}")
            continue
        if words[0] in numbers:
            numbers[words[0]].add(int(words[2]))
    for name, found in numbers.items():
        if not found:
            raise InputError(f"layer map {map_path}: no GDS layer for {name}")
    return numbers


# SHAPES
def count_shapes(layout, top, gds_layer):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != gds_layer:
            continue
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[info.datatype] = shapes
    return counts


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Fails on any shape on TopMetal2 or TopVia2 in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's DEF-to-GDS layer map, for the layer numbers")
    parser.add_argument("--top", help="top cell; default the only top cell")
    return parser.parse_args(argv)


def main(argv):
    arguments = parse_arguments(argv)
    try:
        numbers = layer_numbers(arguments.map)
        if not os.path.isfile(arguments.gds):
            raise InputError(f"GDS missing: {arguments.gds}")
        layout = db.Layout()
        layout.read(arguments.gds)
        if arguments.top:
            top = layout.cell(arguments.top)
            if top is None:
                raise InputError(f"{arguments.gds}: no cell {arguments.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise InputError(f"{arguments.gds}: {len(tops)} top cells, name one with --top")
            top = tops[0]
        grid_shapes = sum(sum(count_shapes(layout, top, gds_layer).values()) for gds_layer in numbers[GRID_LAYER])
        if grid_shapes == 0:
            raise InputError(f"{arguments.gds}: no shape on {GRID_LAYER}, so the layer numbers do not fit this GDS")
    except (InputError, RuntimeError, OSError) as error:
        print(f"check_no_topmetal2: cannot check: {error}", file=sys.stderr)
        return 2

    total = 0
    print(f"{arguments.gds}: top cell {top.name}, {layout.cells()} cells, {grid_shapes} shapes on {GRID_LAYER}")
    for name in CHECKED_LAYERS:
        for gds_layer in sorted(numbers[name]):
            counts = count_shapes(layout, top, gds_layer)
            found = sum(counts.values())
            total += found
            detail = ", ".join(f"datatype {datatype}: {count}" for datatype, count in sorted(counts.items()) if count)
            print(f"{name} (GDS layer {gds_layer}): {found} shapes{' (' + detail + ')' if detail else ''}")
    if total:
        print(f"FAIL {total} shapes on TopMetal2 or TopVia2, which are left to the chip")
        return 1
    print("TM2.bR has nothing to judge: no TopMetal2 shape, so no wide TopMetal2 lines run side by side")
    print("PASS no shape on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
