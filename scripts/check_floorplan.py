#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import os
import re
import sys

# Outline and starting utilization (specification, 6.1 Outline)
ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02

# Macro orientation by arrangement (specification, 6.2 Arrangement). A keeps
# every macro upright (R0, MY). B, for a core under the flow's
# arrangement_min_height, lays the banks down (R90, MYR90) and keeps the
# attribute macros upright. The height below stands only if the settings
# give none.
UPRIGHT = {"N", "FN"}
TURNED = {"W", "FE"}

# A derivative's macro row (specification, 10.2 Floorplan) stands upright on
# its edge, mirrored in y on the north edge so that the address pins face the
# band.
ROW_ORIENTATIONS = {"south": {"N", "FN"}, "north": {"S", "FS"}}
BANK_MASTER = "fakeram_256x128"
ARRANGEMENT_HEIGHT = 86.0

# Pin edges (specification, 6.3 Data flow)
PIN_SIDES = {
    "north": ["desc_*", "core_clk", "core_rst_n"],
    "south": ["res_*"],
    "west": ["ring_in_*", "ring_clk", "ring_rst_n", "scan_in*", "scan_en", "test_mode"],
    "east": ["ring_out_*", "scan_out*"],
}

# Signal layers M1 to M7 (specification, 1 Targets)
TOP_SIGNAL_LAYER = 7

# Scan chains (specification, 5.5 Scan)
CORE_CHAINS = 8
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["ring_clk"]

SCAN_MASTER = re.compile(r"^SDFH")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# LEF
# ============================================================================

def read_lefs(paths):
    masters = {}
    grid = None
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "MACRO":
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
    return masters, grid


# ============================================================================
# DEF
# ============================================================================

def def_sections(path):
    header = []
    sections = {}
    current = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) >= 3:
                    current = words[0]
                    body = []
                else:
                    header.append(line)
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = "".join(body)
                current = None
            else:
                body.append(line)
    if current is not None:
        raise CheckError(f"{path}: section {current} has no END")
    return "".join(header), sections


def statements(text):
    for part in text.split(";"):
        words = part.split()
        if words and words[0] == "-":
            yield words


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"unparsed placement of {words[1]}")
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    header, sections = def_sections(path)
    design = {"path": path}

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    if not match:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    design["dbu"] = int(match.group(1))

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    if not match:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(v) for v in match.groups())

    # Core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      header, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW statements")
    design["rows"] = [tuple(int(v) if i != 2 else v for i, v in enumerate(row)) for row in rows]

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise CheckError(f"{path}: no {name} section")

    components = {}
    for words in statements(sections["COMPONENTS"]):
        halo = None
        if "HALO" in words:
            index = words.index("HALO") + 1
            if words[index] == "SOFT":
                index += 1
            halo = tuple(int(v) for v in words[index:index + 4])
        components[unescape(words[1])] = {"master": words[2], "place": placement(words), "halo": halo}
    design["components"] = components

    pins = {}
    for words in statements(sections["PINS"]):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shape = None
        if "LAYER" in words:
            index = words.index("LAYER")
            shape = tuple(words[index + 1:index + 10])
        pins[unescape(words[1])] = {"use": use, "place": placement(words), "shape": shape}
    design["pins"] = pins

    connections = {}
    routed_layers = set()
    for words in statements(sections["NETS"]):
        net = unescape(words[1])
        members = words[2:words.index("+")] if "+" in words else words[2:]
        text = " ".join(members)
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            connections[(unescape(owner), unescape(pin))] = net
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                routed_layers.add(words[index + 1])
    design["connections"] = connections
    design["routed_layers"] = routed_layers
    return design


def cell_box(component, masters, dbu):
    master = masters[component["master"]]
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


# ============================================================================
# Checks
# ============================================================================

def check_outline(design, core):
    # The outline is the die area, core margins included.
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if height <= 0 or width <= height:
        raise CheckError(f"outline {width / design['dbu']:.2f} x {height / design['dbu']:.2f} um "
                         "has its long edges east and west")
    aspect = width / height
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    detail = (f"die {width / design['dbu']:.2f} x {height / design['dbu']:.2f} um, aspect {aspect:.3f} "
              f"(core aspect {core_aspect:.3f})")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        raise CheckError(f"{detail}, target {ASPECT:.1f} within {ASPECT_TOLERANCE:.0%}")
    return detail


def core_area(design, masters):
    # Rows and macros give the core, since a macro row flush with the core
    # edge has no rows beside it; the site height closes the top row.
    site_height = None
    for name, master in masters.items():
        if master["class"] == "CORE" and master["size"]:
            site_height = master["size"][1] if site_height is None else min(site_height, master["size"][1])
    rows = design["rows"]
    dbu = design["dbu"]
    x_min = min(r[0] for r in rows)
    y_min = min(r[1] for r in rows)
    x_max = max(r[0] + r[3] * r[5] for r in rows)
    y_max = max(r[1] for r in rows) + round(site_height * dbu)
    for component in macros_of(design, masters).values():
        if component["place"] is not None:
            box = cell_box(component, masters, dbu)
            x_min, y_min = min(x_min, box[0]), min(y_min, box[1])
            x_max, y_max = max(x_max, box[2]), max(y_max, box[3])
    return x_min, y_min, x_max, y_max


def check_utilization(design, masters, core):
    dbu = design["dbu"]
    used = 0.0
    counts = {"cells": 0, "macros": 0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']} ({name})")
        used += master["size"][0] * master["size"][1]
        counts["macros" if master["class"].startswith("BLOCK") else "cells"] += 1
    area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = used / area
    detail = (f"{utilization:.1%} ({used:.0f} of {area:.0f} um2, {counts['cells']} cells and "
              f"{counts['macros']} macros, {os.path.basename(design['path'])})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        raise CheckError(f"{detail}, target {UTILIZATION:.0%} +/- {UTILIZATION_TOLERANCE * 100:.0f} points")
    return detail


def macros_of(design, masters):
    return {name: c for name, c in design["components"].items()
            if masters[c["master"]]["class"].startswith("BLOCK")}


def check_macros(design, masters, core, grid, halo_default, arrangement_height, row_edge=None):
    dbu = design["dbu"]
    macros = macros_of(design, masters)
    if not macros:
        raise CheckError("the design has no macros")
    faults = []
    core_height = (core[3] - core[1]) / dbu
    arrangement = "A" if core_height >= arrangement_height else "B"
    if row_edge is not None:
        if row_edge not in ROW_ORIENTATIONS:
            raise CheckError(f"the settings put the macro row on the '{row_edge}' edge")
        arrangement = f"row {row_edge}"
    grid_dbu = round((grid or 0) * dbu)
    halos = {}
    for name, macro in sorted(macros.items()):
        if macro["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, orient = macro["place"]
        if row_edge is not None:
            allowed = ROW_ORIENTATIONS[row_edge]
        elif arrangement == "B" and macro["master"] == BANK_MASTER:
            allowed = TURNED
        else:
            allowed = UPRIGHT
        if orient not in allowed:
            faults.append(f"{name} has orientation {orient}, not {' or '.join(sorted(allowed))} "
                          f"in arrangement {arrangement}")
        box = cell_box(macro, masters, dbu)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} at ({x / dbu:.3f}, {y / dbu:.3f}) lies outside the core")
        if row_edge is not None and box[1 if row_edge == "south" else 3] != core[1 if row_edge == "south" else 3]:
            faults.append(f"{name} at ({x / dbu:.3f}, {y / dbu:.3f}) is not flush with the {row_edge} core edge")
        if grid_dbu <= 0:
            faults.append("the technology LEF gives no MANUFACTURINGGRID")
        elif x % grid_dbu or y % grid_dbu:
            faults.append(f"{name} at ({x / dbu:.4f}, {y / dbu:.4f}) is off the {grid} um grid")
        halo = macro["halo"]
        if halo is None:
            if halo_default is None:
                faults.append(f"{name} has no halo in the DEF and the settings give none")
                continue
            halo = tuple(round(v * dbu) for v in halo_default * 2)
        halos[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])

    # Standard cells inside a macro or its halo
    intruders = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if component["place"] is None:
            unplaced += 1
            continue
        box = cell_box(component, masters, dbu)
        for macro, keep_out in halos.items():
            if box[0] < keep_out[2] and box[2] > keep_out[0] and box[1] < keep_out[3] and box[3] > keep_out[1]:
                intruders.append(f"{name} in the halo of {macro}")
    if unplaced:
        faults.append(f"{unplaced} standard cells are not placed, so the halos cannot be judged")
    if intruders:
        faults.append(f"{len(intruders)} standard cells inside a halo: " + "; ".join(intruders[:10]))
    if faults:
        raise CheckError("; ".join(faults))
    return (f"arrangement {arrangement} (core {core_height:.2f} um tall), {len(macros)} macros "
            "oriented, inside the core, on grid, halos clear")


def check_pins(design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    faults = []
    counted = {side: 0 for side in PIN_SIDES}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            faults.append(f"{name} has no side in the pin plan")
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y, _ = pin["place"]
        distance = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        side = min(distance, key=distance.get)
        if distance[side] > dbu:
            faults.append(f"{name} at ({x / dbu:.3f}, {y / dbu:.3f}) is not on the die edge")
        elif side != wanted[0]:
            faults.append(f"{name} is on the {side} edge, planned {wanted[0]}")
        else:
            counted[side] += 1
    if faults:
        raise CheckError(f"{len(faults)} pins: " + "; ".join(faults[:12]))
    return ", ".join(f"{side} {count}" for side, count in counted.items())


# Ring and scan twins, which meet by abutment when the east edge of one
# block touches the west edge of the next
SIDE_TWINS = [("scan_out", "scan_in"), ("ring_out_valid", "ring_in_valid"), ("ring_out_data", "ring_in_data")]


def check_side_slots(design):
    faults = []
    pairs = 0
    for east, west in SIDE_TWINS:
        for name, pin in sorted(design["pins"].items()):
            match = re.fullmatch(re.escape(east) + r"(\[\d+\])?", name)
            if not match:
                continue
            twin = design["pins"].get(west + (match.group(1) or ""))
            if twin is None:
                faults.append(f"{name} has no twin {west}{match.group(1) or ''}")
            elif pin["place"] is None or twin["place"] is None:
                faults.append(f"{name} or its twin is not placed")
            elif pin["place"][1] != twin["place"][1] or pin["shape"] != twin["shape"]:
                faults.append(f"{name} at y {pin['place'][1] / design['dbu']:.3f} faces its twin at "
                              f"{twin['place'][1] / design['dbu']:.3f}")
            else:
                pairs += 1
    if not pairs and not faults:
        raise CheckError("no ring or scan pins found")
    if faults:
        raise CheckError(f"{len(faults)} east pins off their west slots: " + "; ".join(faults[:8]))
    return f"{pairs} east ring and scan pins face their west twins"


def read_lef_pins(path, macro, dbu):
    # Pin rectangles of the block's abstract, in the DEF's database units,
    # with the abstract's origin at the die's
    pins = {}
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif inside and pin and words[0] == "LAYER":
                layer = words[1]
            elif inside and pin and words[0] == "RECT":
                pins[pin].append((layer, tuple(round(float(v) * dbu) for v in words[1:5])))
            elif inside and pin and words[:2] == ["END", pin]:
                pin = None
    if not pins:
        raise CheckError(f"{path} has no pins of MACRO {macro}")
    return pins


def check_pin_abstract(design, path, macro):
    # Every signal pin as the committed abstract gives it
    dbu = design["dbu"]
    abstract = read_lef_pins(path, macro, dbu)
    faults = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        shapes = abstract.get(name)
        if shapes is None or pin["place"] is None or pin["shape"] is None:
            faults.append(f"{name} is missing here or in the abstract")
            continue
        layer = pin["shape"][0]
        x, y, _ = pin["place"]
        try:
            x0, y0, x1, y1 = (int(pin["shape"][i]) for i in (2, 3, 6, 7))
        except (ValueError, IndexError):
            raise CheckError(f"unparsed shape of {name}: {pin['shape']}")
        box = (x + x0, y + y0, x + x1, y + y1)
        if (layer, box) not in shapes:
            faults.append(f"{name} at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) on {layer}, "
                          f"abstract {[(l, tuple(v / dbu for v in b)) for l, b in shapes][:1]}")
    extra = sorted(set(abstract) - set(design["pins"]) - {"VDD", "VSS"})
    if extra:
        faults.append(f"the abstract has pins the layout lacks: {extra[:5]}")
    if faults:
        raise CheckError(f"{len(faults)} pins differ: " + "; ".join(faults[:8]))
    return f"{count} pins equal in place, layer and shape to {path}"


def read_scan_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("chain "):
                match = re.match(r"chain (\d+) clock (\S+) length (\d+) head (\S+) tail (\S+)\s*$", line)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed chain line")
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "head": match.group(4),
                               "tail": match.group(5), "flops": []})
            elif line.startswith(" ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
    return chains


def driven_nets(design, masters, net, pins_by_net, cache):
    # The net and those behind buffers and inverters that it drives
    if net in cache:
        return cache[net]
    reached = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for owner, pin in pins_by_net.get(current, ()):
            component = design["components"].get(owner)
            if component is None or not BUFFER_MASTER.match(component["master"]):
                continue
            master = masters[component["master"]]
            if master["pins"].get(pin) != "INPUT":
                continue
            for out_pin, direction in master["pins"].items():
                out_net = design["connections"].get((owner, out_pin))
                if direction == "OUTPUT" and out_net and out_net not in reached:
                    reached.add(out_net)
                    frontier.append(out_net)
    cache[net] = reached
    return reached


def check_chains(design, masters, report_path):
    chains = read_scan_report(report_path)
    if [chain["index"] for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{len(chains)} chains in the report, {len(CHAIN_CLOCKS)} expected")
    faults = []
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        k = chain["index"]
        if chain["clock"] != clock:
            faults.append(f"chain {k} is on {chain['clock']}, planned {clock}")
        if chain["head"] != f"scan_in[{k}]" or chain["tail"] != f"scan_out[{k}]":
            faults.append(f"chain {k} runs from {chain['head']} to {chain['tail']}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            faults.append(f"chain {k} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    lengths = [chain["length"] for chain in chains[:CORE_CHAINS]]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"core chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # Every scan flop of the layout in exactly one chain
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in listed:
                faults.append(f"{flop} is in chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
    scan_flops = {name for name, c in design["components"].items() if SCAN_MASTER.match(c["master"])}
    for flop in sorted(set(listed) - scan_flops)[:5]:
        faults.append(f"{flop} of the report is no scan flop of the layout")
    for flop in sorted(scan_flops - set(listed))[:5]:
        faults.append(f"scan flop {flop} is in no chain")

    # Connections along each chain, through repair buffers and inverters
    pins_by_net = {}
    cache = {}
    for key, net in design["connections"].items():
        pins_by_net.setdefault(net, []).append(key)
    scan_en = design["connections"].get(("PIN", "scan_en"))
    for chain in chains:
        if faults:
            break
        k = chain["index"]
        source = design["connections"].get(("PIN", chain["head"]))
        for flop in chain["flops"]:
            si = design["connections"].get((flop, "SI"))
            se = design["connections"].get((flop, "SE"))
            if source is None or si not in driven_nets(design, masters, source, pins_by_net, cache):
                faults.append(f"chain {k} is broken at {flop} SI")
                break
            if scan_en is None or se not in driven_nets(design, masters, scan_en, pins_by_net, cache):
                faults.append(f"{flop} SE is not on scan_en")
                break
            source = design["connections"].get((flop, "QN"))
        else:
            # The output gate, and any buffers behind it, drive the tail port.
            tail_net = design["connections"].get(("PIN", chain["tail"]))
            gates = {owner for net in driven_nets(design, masters, source, pins_by_net, cache)
                     for owner, _ in pins_by_net.get(net, ()) if owner != "PIN"}
            reached = False
            for gate in gates:
                for pin, direction in masters[design["components"][gate]["master"]]["pins"].items():
                    out_net = design["connections"].get((gate, pin))
                    if direction == "OUTPUT" and out_net and \
                            tail_net in driven_nets(design, masters, out_net, pins_by_net, cache):
                        reached = True
            if not reached:
                faults.append(f"chain {k} does not reach {chain['tail']}")
    if faults:
        raise CheckError("; ".join(faults[:12]))
    return (f"{len(chains)} chains, core {min(lengths)} to {max(lengths)} flops, "
            f"ring {chains[-1]['length']}, {len(listed)} flops connected")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def read_settings(paths):
    found = []
    halo = None
    variables = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for match in re.finditer(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", content, re.M):
            variables["MAX_ROUTING_LAYER"] = match.group(1)
            found.append((path, "MAX_ROUTING_LAYER", match.group(1)))
        for match in re.finditer(r"^\s*set\s+(?:::env\()?(\w+)\)?\s+\"?([^\s\"]+)\"?", content, re.M):
            variables[match.group(1)] = match.group(2)
        for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+\S*?-(\S+)", content):
            found.append((path, "set_routing_layers -signal", match.group(1)))
        for match in re.finditer(r"-top_routing_layer\s+(\S+)", content):
            found.append((path, "-top_routing_layer", match.group(1)))
        for match in re.finditer(r"^\s*set\s+(max_routing_layer|top_routing_layer|signal_top_layer)\s+(\S+)",
                                 content, re.M):
            found.append((path, match.group(1), match.group(2)))
        match = re.search(r"^\s*(?:export\s+)?MACRO_PLACE_HALO\s*[:?]?=\s*([\d.]+)\s+([\d.]+)", content, re.M)
        if match:
            halo = (float(match.group(1)), float(match.group(2)))
    for path in paths:
        with open(path) as text:
            match = re.search(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", text.read(), re.M)
        if match:
            words = match.group(1).split()
            variables["spare_mix"] = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words) - 2, 3)]
    if "macro_halo" in variables and halo is None:
        value = float(variables["macro_halo"])
        halo = (value, float(variables.get("macro_halo_y", value)))
    return found, variables, halo


def resolve(value, variables):
    for _ in range(4):
        match = re.fullmatch(r"\$(?:::env\(|::)?\{?(\w+)\}?\)?", value)
        if not match:
            break
        value = variables.get(match.group(1), value)
    return value


def check_settings(design, settings):
    found, variables, _ = settings
    faults = []
    if not found:
        faults.append("the settings name no top routing layer")
    for name in ("core_width", "core_height", "core_utilization"):
        if name not in variables:
            faults.append(f"the settings give no {name}")
    if not faults:
        aspect = float(variables["core_width"]) / float(variables["core_height"])
        if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
            faults.append(f"the settings' core is {aspect:.3f}:1, the target is {ASPECT}:1")
        if float(variables["core_utilization"]) != UTILIZATION:
            faults.append(f"core_utilization is {variables['core_utilization']}, the target is {UTILIZATION}")
    for path, source, value in found:
        layer = layer_number(resolve(value, variables))
        if layer is None:
            faults.append(f"{path}: {source} {value} is not a metal layer")
        elif layer > TOP_SIGNAL_LAYER:
            faults.append(f"{path}: {source} {value} is above M{TOP_SIGNAL_LAYER}")
    for layer in sorted(design["routed_layers"]):
        number = layer_number(layer)
        if number is not None and number > TOP_SIGNAL_LAYER:
            faults.append(f"signal wiring on {layer}")
    if faults:
        raise CheckError("; ".join(faults))
    return (f"top signal layer M{TOP_SIGNAL_LAYER} or lower in {len(found)} settings, "
            f"core {variables['core_width']} x {variables['core_height']} um, "
            f"core_utilization {variables['core_utilization']}")


def check_pin_plan(design, other):
    # Every pin in the same place, on the same layer and with the same shape
    # as in the other grade's layout
    faults = []
    names = set(design["pins"]) | set(other["pins"])
    for name in sorted(names):
        here = design["pins"].get(name)
        there = other["pins"].get(name)
        if here is None or there is None:
            faults.append(f"{name} is only in {os.path.basename((design if there is None else other)['path'])}")
        elif (here["place"], here["shape"]) != (there["place"], there["shape"]):
            x, y, _ = here["place"] or (0, 0, "")
            x2, y2, _ = there["place"] or (0, 0, "")
            faults.append(f"{name} at ({x / design['dbu']:.3f}, {y / design['dbu']:.3f}) here and "
                          f"({x2 / other['dbu']:.3f}, {y2 / other['dbu']:.3f}) in {other['path']}")
    if faults:
        raise CheckError(f"{len(faults)} pins differ: " + "; ".join(faults[:8]))
    return f"{len(names)} pins equal in place, layer and shape to {other['path']}"


SPARE = re.compile(r"^spare_c(\d+)_(\w+?)(?:_(\d+))?$")


def check_spares(design, masters, core, settings, chains_path):
    variables = settings[1]
    mix = variables.get("spare_mix")
    if not mix:
        raise CheckError("the settings give no spare_mix")
    reach = float(variables.get("spare_reach", "nan"))
    if reach != reach:
        raise CheckError("the settings give no spare_reach")
    dbu = design["dbu"]
    clusters = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((name, match.group(2), component))
    if not clusters:
        raise CheckError("the layout has no spare cells")

    faults = []
    in_use = 0
    pins_by_owner = {}
    for (owner, pin), net in design["connections"].items():
        pins_by_owner.setdefault(owner, {})[pin] = net
    centres = []
    for index, cells in sorted(clusters.items()):
        kinds = {}
        for _, kind_name, component in cells:
            kinds.setdefault(kind_name, []).append(component["master"])
        wanted = {kind_name: [master] * count for kind_name, master, count in mix}
        wanted["tie"] = [variables.get("spare_tie_cell", "")]
        if kinds != wanted:
            faults.append(f"cluster {index} holds {sorted((k, len(v)) for k, v in kinds.items())}, "
                          f"not the mix")
        tie_net = f"spare_c{index:02d}_tie_lo"
        boxes = []
        for name, kind_name, component in cells:
            if component["place"] is None:
                faults.append(f"{name} is not placed")
                continue
            boxes.append(cell_box(component, masters, dbu))
            if kind_name == "tie":
                continue
            master = masters[component["master"]]
            connected = pins_by_owner.get(name, {})
            outputs = [pin for pin, direction in master["pins"].items()
                       if direction == "OUTPUT" and pin in connected]
            if outputs:
                in_use += 1
                continue
            for pin, direction in master["pins"].items():
                if direction == "INPUT" and connected.get(pin) != tie_net:
                    faults.append(f"unused spare {name} has {pin} on {connected.get(pin)}, not {tie_net}")
        if boxes:
            centres.append((sum(b[0] + b[2] for b in boxes) / 2 / len(boxes),
                            sum(b[1] + b[3] for b in boxes) / 2 / len(boxes)))

    # Spare flops stay off the chains
    if os.path.exists(chains_path):
        listed = {flop for chain in read_scan_report(chains_path) for flop in chain["flops"]}
        for name in sorted(listed):
            if SPARE.match(name):
                faults.append(f"spare {name} is in a scan chain")

    # Reach: each row point outside the macros' keep-outs, every um along
    # the row, against the nearest cluster centre
    halo_x, halo_y = settings[2] or (0.0, 0.0)
    keep_outs = []
    for component in macros_of(design, masters).values():
        box = cell_box(component, masters, dbu)
        keep_outs.append((box[0] - halo_x * dbu, box[1] - halo_y * dbu, box[2] + halo_x * dbu, box[3] + halo_y * dbu))
    farthest = (0.0, None)
    step = dbu
    for x0, y0, _, count, _, step_x, _ in design["rows"]:
        y = y0
        for x in range(x0, x0 + count * step_x, step):
            if any(k[0] <= x <= k[2] and k[1] <= y <= k[3] for k in keep_outs):
                continue
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres) / dbu
            if distance > farthest[0]:
                farthest = (distance, (x / dbu, y / dbu))
    if farthest[0] > reach:
        faults.append(f"row point ({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) lies {farthest[0]:.1f} um "
                      f"from the nearest cluster, over the {reach:.0f} um reach")
    if faults:
        raise CheckError("; ".join(faults[:10]))
    count = sum(len(cells) for cells in clusters.values())
    return (f"{len(clusters)} clusters of the mix, {count} cells with ties, {in_use} in use, "
            f"none in a chain, farthest row point {farthest[0]:.1f} um from a cluster (reach {reach:.0f} um)")


# ============================================================================
# Main
# ============================================================================

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed and stitched DEF")
    parser.add_argument("--start-def", help="DEF at the start of global placement, for utilization")
    parser.add_argument("--scan-report", help="scan chain report of the stitch step")
    parser.add_argument("--lef", action="append", help="LEF file (default: the kit's LEFs)")
    parser.add_argument("--settings", action="append",
                        help="flow settings to read (default: flow/*.tcl, flow/*.mk, build/tech/setup.tcl)")
    parser.add_argument("--pins-of", help="the other grade's DEF, whose pins must equal these")
    parser.add_argument("--pins-lef", help="the committed abstract, whose pins must equal these")
    parser.add_argument("--macro", default="segrel_lir", help="the block's name in --pins-lef")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    # A derivative's own settings are read last, and no other derivative's.
    derivative = os.environ.get("DERIVATIVE", "")
    settings_files = args.settings or sorted(
        path for path in glob.glob(os.path.join(root, "flow", "*.tcl"))
        if not os.path.basename(path).startswith("settings_")) + sorted(
        glob.glob(os.path.join(root, "flow", "*.mk"))
        + glob.glob(os.path.join(root, "build", "tech", "setup.tcl")))
    if derivative and not args.settings:
        settings_files.append(os.path.join(root, "flow", f"settings_{derivative}.tcl"))
    scan_report = args.scan_report or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")

    results = []

    def run(name, function, *inputs):
        try:
            results.append((name, True, function(*inputs)))
        except CheckError as fault:
            results.append((name, False, str(fault)))
        except (OSError, ValueError, KeyError, IndexError) as fault:
            results.append((name, False, f"could not run: {type(fault).__name__} {fault}"))

    try:
        masters, grid = read_lefs(lefs)
        if not masters:
            raise CheckError("no LEF macros read")
        design = read_def(args.def_file)
        start = read_def(args.start_def) if args.start_def else design
        settings = read_settings(settings_files)
        core = core_area(design, masters)
        other = read_def(args.pins_of) if args.pins_of else None
    except (CheckError, OSError, ValueError, KeyError, IndexError) as fault:
        print(f"FAIL  inputs: {fault}")
        print("0 passed, 1 failed")
        return 1

    run("outline", check_outline, design, core)
    run("utilization", check_utilization, start, masters, core_area(start, masters))
    run("macros", check_macros, design, masters, core, grid, settings[2],
        float(settings[1].get("arrangement_min_height", ARRANGEMENT_HEIGHT)),
        settings[1].get("macro_row_edge"))
    run("pin sides", check_pins, design)
    run("side slots", check_side_slots, design)
    if other is not None:
        run("pin plan", check_pin_plan, design, other)
    if args.pins_lef:
        run("pin plan", check_pin_abstract, design, args.pins_lef, args.macro)
    run("scan chains", check_chains, design, masters, scan_report)
    run("spare cells", check_spares, design, masters, core, settings, scan_report)
    run("settings", check_settings, design, settings)

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
