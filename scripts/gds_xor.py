#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_xor.py    Two GDS files compared flat, layer by layer
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


class XorError(Exception):
    pass


def flat_top(path, top):
    if not os.path.isfile(path):
        raise XorError(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise XorError(f"{path} has the top cells {tops}, not {top} alone")
    cell = layout.cell(top)
    cell.flatten(True)
    return layout, cell


def texts_of(layout, cell, index):
    found = set()
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        found.add((text.string, text.x, text.y))
    return found


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files flat on every layer; any difference fails.")
    parser.add_argument("first", help="GDS as signed off")
    parser.add_argument("first_top", help="its top cell")
    parser.add_argument("second", help="GDS handed off")
    parser.add_argument("second_top", help="its top cell")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        first, first_cell = flat_top(args.first, args.first_top)
        second, second_cell = flat_top(args.second, args.second_top)
    except (XorError, RuntimeError) as fault:
        print(f"GDS XOR FAIL: cannot compare: {fault}")
        return 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"GDS XOR FAIL: database units {first.dbu} against {second.dbu}")
        return 1

    # Layers by number and datatype, those of either file
    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    if not layers:
        print("GDS XOR FAIL: neither file has a layer")
        return 1

    differing = []
    total = 0
    for (layer, datatype), (first_index, second_index) in sorted(layers.items()):
        regions = []
        texts = []
        for layout, cell, index in ((first, first_cell, first_index), (second, second_cell, second_index)):
            region = db.Region()
            if index is not None:
                region = db.Region(cell.shapes(index))
            region.merged_semantics = True
            region.threads = args.threads
            regions.append(region)
            texts.append(texts_of(layout, cell, index) if index is not None else set())
        difference = (regions[0] ^ regions[1]).count()
        text_difference = len(texts[0] ^ texts[1])
        shapes = [cell.shapes(index).size() if index is not None else 0
                  for cell, index in ((first_cell, first_index), (second_cell, second_index))]
        total += shapes[0]
        line = (f"layer {layer}/{datatype}: {shapes[0]} and {shapes[1]} shapes, "
                f"{difference} XOR polygons, {text_difference} texts differ")
        print(line)
        if difference or text_difference or shapes[0] != shapes[1]:
            differing.append(f"{layer}/{datatype}")

    if differing:
        print(f"GDS XOR FAIL: {args.second} ({args.second_top}) differs from {args.first} ({args.first_top}) "
              f"on {len(differing)} of {len(layers)} layers: {', '.join(differing[:8])}")
        return 1
    print(f"GDS XOR PASS: {args.second} ({args.second_top}) equals {args.first} ({args.first_top}) flat, "
          f"{len(layers)} layers, {total} shapes, no difference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
