#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py    Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--lef-list", required=True, help="file with one LEF path a line, technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech, arguments.lef_list] + arguments.cells:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # Layer map and reader options from the kit's technology file
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, which
    # loses every via without an error when the DEF lies elsewhere. The LEF
    # files are given here with absolute paths instead.
    lefs = [os.path.abspath(path) for path in read_list(arguments.lef_list)]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing LEF {path}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {arguments.top}")

    # Cell abstracts from the LEF are emptied, vias kept, and the kit's
    # layouts read in over them by name.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.upper().startswith("VIA"):
            continue
        masters.add(cell.name)
        cell.clear()
    for path in arguments.cells:
        layout.read(path)

    # Only the top and what it instantiates are kept
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    black_boxes = []
    for cell in merged.each_cell():
        if cell.name not in masters or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            black_boxes.append(cell.name)
        else:
            empty.append(cell.name)
    if empty:
        sys.exit("gds: no layout for " + ", ".join(sorted(empty)))

    used = sum(1 for cell in merged.each_cell() if cell.name in masters)
    vias = sum(1 for cell in merged.each_cell() if cell.name.upper().startswith("VIA"))
    merged.write(arguments.out)
    print(f"gds: {arguments.out} written, {used} cell masters, {vias} vias, "
          f"black boxes {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
