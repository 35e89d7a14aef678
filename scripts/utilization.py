#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py    Starting and final utilization of the block
# ----------------------------------------------------------------------------

import argparse
import sys

from layout_cells import LayoutError, areas_by_kind, core_area_um2, flow_lefs, read_def, read_lef

# Starting utilization (the specification's outline targets)
TARGET_PCT = 52.0
TOLERANCE_POINTS = 1.0


def utilization(path, masters, sites):
    design = read_def(path, masters)
    areas, counts = areas_by_kind(design, masters)
    core = core_area_um2(design, sites)
    used = areas["cell"] + areas["tap"] + areas["macro"]
    percent = 100.0 * used / core
    print(f"{path}: {percent:.2f}% = (cells {areas['cell']:.1f} + taps {areas['tap']:.1f} "
          f"+ macros {areas['macro']:.1f}) / core {core:.1f} um2; "
          f"{counts['cell']} cells, {counts['tap']} taps, {counts['macro']} macros, "
          f"{counts['fill']} fill and decap left out; spares and ties {counts['spare']}, "
          f"{areas['spare']:.1f} um2, {100.0 * areas['spare'] / core:.2f} points")
    return percent


def main():
    parser = argparse.ArgumentParser(description="Starting utilization against its target, final reported")
    parser.add_argument("start_def", help="DEF at the start of global placement, scan flops and taps in")
    parser.add_argument("--final-def", help="final DEF, reported only")
    parser.add_argument("--lef-list", default="build/tech/lef.list")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(flow_lefs(args.lef_list))
        start = utilization(args.start_def, masters, sites)
        if args.final_def:
            final = utilization(args.final_def, masters, sites)
            print(f"UTILIZATION final {final:.2f}% (reported, no target)")
    except (LayoutError, OSError, ValueError, IndexError) as fault:
        print(f"UTILIZATION FAIL: cannot measure: {fault}")
        return 1

    if abs(start - TARGET_PCT) > TOLERANCE_POINTS:
        print(f"UTILIZATION FAIL: starting {start:.2f}%, target {TARGET_PCT:.0f}% "
              f"+/- {TOLERANCE_POINTS:.0f} point")
        return 1
    print(f"UTILIZATION PASS: starting {start:.2f}%, target {TARGET_PCT:.0f}% +/- {TOLERANCE_POINTS:.0f} point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
