#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_shape_moved.py    Copy of a GDS with one top-cell shape moved
# ----------------------------------------------------------------------------
"""Usage: gds_shape_moved.py SOURCE TARGET TOP LAYER/DATATYPE DX_NM"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    source, target, top, layer_text, step = sys.argv[1:]
    layer, datatype = (int(word) for word in layer_text.split("/"))
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds_shape_moved: {source} has no cell {top}")
    index = layout.find_layer(layer, datatype)
    shapes = [shape for shape in cell.shapes(index).each() if not shape.is_text()] if index is not None else []
    if not shapes:
        sys.exit(f"gds_shape_moved: {top} has no shape of its own on {layer_text}")
    shapes[0].transform(db.Trans(round(float(step) / 1000 / layout.dbu), 0))
    layout.write(target)
    print(f"Moved one shape of {top} on {layer_text} by {step} nm: {shapes[0]}")


if __name__ == "__main__":
    main()
