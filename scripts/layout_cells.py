# ----------------------------------------------------------------------------
# layout_cells.py    Cell classes and sizes from LEF and DEF
# ----------------------------------------------------------------------------

import os
import re


class LayoutError(Exception):
    pass


def flow_lefs(listing="build/tech/lef.list"):
    """LEF files of the generated technology set-up"""
    if not os.path.isfile(listing):
        raise LayoutError(f"missing {listing}: run make tech")
    with open(listing) as text:
        lefs = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if not lefs or missing:
        raise LayoutError(f"{listing} names no LEF or a missing one: {' '.join(missing)}")
    return lefs


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    """Class and size of each macro, and the size of each site"""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif words[0] == "SITE" and name is None:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                    site = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and masters[name]["size"] is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise LayoutError(f"LEF gives no class or size for {name}")
    if not masters or not sites:
        raise LayoutError("the LEF files give no macros or no sites")
    return masters, sites


def kind(master):
    # Sign-off's classes: fill and decap are spacers, taps are well taps
    if master["class"].startswith("BLOCK"):
        return "macro"
    if master["class"] == "CORE SPACER":
        return "fill"
    if master["class"] == "CORE WELLTAP":
        return "tap"
    if master["class"].startswith("CORE"):
        return "cell"
    raise LayoutError(f"unexpected LEF class {master['class']}")


# ============================================================================
# DEF
# ============================================================================

ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")


def read_def(path, masters):
    """Units, core box from the rows, each component's master and each
    macro's box"""
    design = {"path": path, "dbu": None, "rows": [], "components": {}, "macro_boxes": {}}
    declared = None
    inside = False
    statement = ""
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words and words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        raise LayoutError(f"{path}:{number}: unparsed ROW")
                    design["rows"].append(match.groups())
                elif words and words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                raise LayoutError(f"{path}:{number}: unparsed component statement")
            if parts[2] not in masters:
                raise LayoutError(f"{path}:{number}: master {parts[2]} is in no LEF")
            design["components"][parts[1]] = parts[2]
            master = masters[parts[2]]
            if master["class"].startswith("BLOCK"):
                design["macro_boxes"][parts[1]] = macro_box(parts, master, design["dbu"], path, number)
    if design["dbu"] is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        raise LayoutError(f"{path}: no ROW statements")
    if declared is None or inside:
        raise LayoutError(f"{path}: no complete COMPONENTS section")
    if declared != len(design["components"]):
        raise LayoutError(f"{path}: COMPONENTS declares {declared} and lists {len(design['components'])}")
    return design


def macro_box(parts, master, dbu, path, number):
    for index, word in enumerate(parts):
        if word in ("PLACED", "FIXED", "COVER") and parts[index + 1] == "(":
            x, y, orientation = int(parts[index + 2]), int(parts[index + 3]), parts[index + 5]
            width, height = (round(v * dbu) for v in master["size"])
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            return x, y, x + width, y + height
    raise LayoutError(f"{path}:{number}: macro {parts[1]} is not placed")


def core_area_um2(design, sites):
    # Rows span the core, each one site tall, and a macro row flush with the
    # core edge has no rows beside it, so macros count too.
    dbu = design["dbu"]
    x_min = y_min = float("inf")
    x_max = y_max = float("-inf")
    for box in design["macro_boxes"].values():
        x_min, y_min = min(x_min, box[0]), min(y_min, box[1])
        x_max, y_max = max(x_max, box[2]), max(y_max, box[3])
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise LayoutError(f"row site {site} is in no LEF")
        x, y = int(x), int(y)
        x_min = min(x_min, x)
        y_min = min(y_min, y)
        x_max = max(x_max, x + int(count_x) * int(step_x))
        y_max = max(y_max, y + round(sites[site][1] * dbu))
    return (x_max - x_min) * (y_max - y_min) / dbu / dbu


# Spare cells and their ties (flow/spare_cells.tcl)
SPARE = re.compile(r"^spare_c[0-9]+_")


def is_spare(name):
    return bool(SPARE.match(name))


def areas_by_kind(design, masters):
    # Spares count among the cells and are also given on their own.
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "spare": 0.0}
    counts = {"cell": 0, "tap": 0, "macro": 0, "fill": 0, "spare": 0}
    for name, master_name in design["components"].items():
        master = masters[master_name]
        width, height = master["size"]
        areas[kind(master)] += width * height
        counts[kind(master)] += 1
        if is_spare(name):
            areas["spare"] += width * height
            counts["spare"] += 1
    return areas, counts
