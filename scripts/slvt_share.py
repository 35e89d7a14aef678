#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py    SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import sys

from layout_cells import LayoutError, flow_lefs, is_spare, kind, read_def, read_lef

# SLVT cap (the specification's targets)
LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description="SLVT cells over all standard cells, fill, decap and taps left out")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef-list", default="build/tech/lef.list")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(flow_lefs(args.lef_list))
        design = read_def(args.def_file, masters)
    except (LayoutError, OSError, ValueError, IndexError) as fault:
        print(f"SLVT FAIL: cannot count: {fault}")
        return 1

    # Spare cells are left out, so that they do not dilute the share.
    cells = [master for name, master in design["components"].items()
             if kind(masters[master]) == "cell" and not is_spare(name)]
    spares = sum(1 for name in design["components"] if is_spare(name))
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    if not cells:
        print(f"SLVT FAIL: {args.def_file} has no standard cells")
        return 1
    share = 100.0 * slvt / len(cells)
    print(f"{args.def_file}: {slvt} SLVT of {len(cells)} standard cells, {share:.2f}%, "
          f"{spares} spare cells and ties left out")
    if share > LIMIT_PCT:
        print(f"SLVT FAIL: {share:.2f}% over the {LIMIT_PCT:.0f}% cap")
        return 1
    print(f"SLVT PASS: {share:.2f}%, cap {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
