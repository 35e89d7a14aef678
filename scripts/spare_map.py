#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py    Picture of the spare cells over the placed block
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from ir_map import write_png
from layout_cells import LayoutError, flow_lefs, read_lef

PIXELS_PER_UM = 4
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
CELL = (175, 175, 175)
MACRO = (70, 90, 120)
SPARE = (30, 150, 60)
USED = (220, 30, 30)

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE_NAME = re.compile(r"^spare_c\d+_(\w+?)_\d+$")


def read_placement(path):
    dbu = None
    die = None
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = PLACED.match(line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2),
                                  int(match.group(3)), int(match.group(4)), match.group(5)))
    if dbu is None or die is None or not cells:
        raise LayoutError(f"{path}: no units, die area or placed components")
    return dbu, die, cells


def main():
    parser = argparse.ArgumentParser(description="Spare cells (green, in use red) over cells and macros.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--used", help="ECO spares report, whose third column names the spares in use")
    parser.add_argument("--lef-list", default="build/tech/lef.list")
    args = parser.parse_args()

    try:
        masters, _ = read_lef(flow_lefs(args.lef_list))
        dbu, die, cells = read_placement(args.def_file)
        used = set()
        if args.used:
            with open(args.used) as report:
                used = {line.split()[2] for line in report if len(line.split()) >= 3}
            if not used:
                raise LayoutError(f"{args.used} names no spare")
    except (LayoutError, OSError, ValueError, IndexError) as fault:
        print(f"SPARE MAP FAIL: {fault}")
        return 1

    width = round((die[2] - die[0]) / dbu * PIXELS_PER_UM)
    height = round((die[3] - die[1]) / dbu * PIXELS_PER_UM)
    image = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) / dbu * PIXELS_PER_UM) - grow)
        right = min(width, int((x1 - die[0]) / dbu * PIXELS_PER_UM) + 1 + grow)
        top = max(0, height - int((y1 - die[1]) / dbu * PIXELS_PER_UM) - 1 - grow)
        bottom = min(height, height - int((y0 - die[1]) / dbu * PIXELS_PER_UM) + grow)
        for row in range(top, bottom):
            image[row][left:right] = [colour] * (right - left)

    margin_x = round(8.64 * dbu)
    margin_y = round(2.16 * dbu)
    fill(die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y, CORE)
    spares = []
    for name, master, x, y, orient in cells:
        info = masters.get(master)
        if info is None:
            print(f"SPARE MAP FAIL: no LEF size for {master}")
            return 1
        w, h = info["size"]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        x1, y1 = x + round(w * dbu), y + round(h * dbu)
        if info["class"].startswith("BLOCK"):
            fill(x, y, x1, y1, MACRO)
        elif SPARE_NAME.match(name):
            spares.append((name, x, y, x1, y1))
        elif info["class"] == "CORE" or info["class"].startswith("CORE "):
            if info["class"] not in ("CORE SPACER", "CORE WELLTAP"):
                fill(x, y, x1, y1, CELL)
    for name, x, y, x1, y1 in spares:
        fill(x, y, x1, y1, USED if name in used else SPARE, grow=2 if name in used else 1)
    missing = used - {name for name, *_ in spares}
    if missing:
        print(f"SPARE MAP FAIL: {len(missing)} spares of the report are not in the layout")
        return 1
    write_png(args.out, image)
    print(f"SPARE MAP: {len(spares)} spares, {len(used)} in use, {width} x {height} pixels, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
