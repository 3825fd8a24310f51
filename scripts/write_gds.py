#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit (LEF and DEF layers to GDS numbers)")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args(argv)


def main(argv):
    arguments = parse_arguments(argv)
    for path in [arguments.def_file, arguments.map] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            print(f"write_gds: missing file {path}", file=sys.stderr)
            return 2

    # READ
    # Pins go to the pin datatype and their names to the text datatype, both of which the kit's decks read.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.macro_layout_files = arguments.gds
    config.read_lef_with_def = False
    config.produce_pins = True
    config.produce_lef_pins = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        print(f"write_gds: {len(top_cells)} top cells after reading the DEF", file=sys.stderr)
        return 1
    top = top_cells[0]

    # CHECKS
    # Every placed master must have taken its layout from the GDS, not only its LEF outline.
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() or cell.child_cells() == 0 and cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print(f"write_gds: {len(empty)} masters without a layout, first {sorted(empty)[:5]}", file=sys.stderr)
        return 1
    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        print("write_gds: the top cell holds no instance", file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"write_gds: {arguments.out}, top cell {top.name}, {instances} instances of {len(used)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
