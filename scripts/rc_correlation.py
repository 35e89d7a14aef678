#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_correlation.py    Per-layer wire R and C against extraction
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

# Pre-route R and C within 10% of extraction on M2 to M7 (the
# specification's flow results)
TOLERANCE_PCT = 10.0
JUDGED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LAYERS = ["M1"] + JUDGED_LAYERS
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
VIA = re.compile(r"^VIA(\d)(\d)$")


class CorrelationError(Exception):
    pass


# ============================================================================
# Settings and set-up
# ============================================================================

def read_layer_rc(paths):
    """layer_rc of the flow settings: kohm/um and fF/um by layer

    The files are read in the flow's order, and the last one that sets
    layer_rc gives the values, as a derivative's settings file read after
    the base's does in the flow.
    """
    found = None
    for path in paths:
        with open(path) as text:
            match = re.search(r"^\s*set\s+layer_rc\s+\{([^}]*)\}", text.read(), re.M)
        if match:
            found = (path, match)
    if not found:
        raise CorrelationError(f"{' '.join(paths)}: no layer_rc block")
    path, match = found
    words = match.group(1).split()
    if len(words) % 3:
        raise CorrelationError(f"{path}: layer_rc is not layer, R, C triples")
    values = {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)}
    missing = [layer for layer in JUDGED_LAYERS if layer not in values]
    if missing:
        raise CorrelationError(f"{path}: layer_rc gives no value for {' '.join(missing)}")
    return path, values


def read_via_resistance(path):
    """Via resistance of the set-up, kohm a cut, by cut layer"""
    vias = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2))
    missing = [f"V{index}" for index in range(1, len(LAYERS)) if f"V{index}" not in vias]
    if missing:
        raise CorrelationError(f"{path}: no via resistance for {' '.join(missing)}")
    return vias


# ============================================================================
# Routed lengths
# ============================================================================

def read_routing(path):
    """Length in um per metal layer and cut count per via layer of each signal net"""
    nets = {}
    dbu = None
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, routing = parse_net(" ".join(statement), dbu)
                statement = []
                if routing is not None:
                    nets[name] = routing
    if dbu is None:
        raise CorrelationError(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        raise CorrelationError(f"{path}: no routed signal nets")
    return nets


def parse_net(text, dbu):
    words = text.replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        raise CorrelationError(f"unparsed net statement: {text[:80]}")
    name = words[1].replace("\\", "")
    if "USE" in words and words[words.index("USE") + 1] not in ("SIGNAL",):
        return name, None
    if "ROUTED" not in words:
        return name, None

    lengths = dict.fromkeys(LAYERS, 0.0)
    cuts = {}
    index = words.index("ROUTED")
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer = words[index + 1]
            if layer not in lengths:
                raise CorrelationError(f"{name}: signal wiring on {layer}")
            last = None
            index += 2
        elif word == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            x = last[0] if point[0] == "*" else float(point[0])
            y = last[1] if point[1] == "*" else float(point[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            index = close + 1
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word == "+":
            break
        elif VIA.match(word):
            lower, upper = (int(value) for value in VIA.match(word).groups())
            if f"M{lower}" == layer:
                layer = f"M{upper}"
            elif f"M{upper}" == layer:
                layer = f"M{lower}"
            else:
                raise CorrelationError(f"{name}: via {word} on {layer}")
            cuts[f"V{lower}"] = cuts.get(f"V{lower}", 0) + 1
            index += 1
        else:
            raise CorrelationError(f"{name}: unparsed routing word {word}")
    if sum(lengths.values()) == 0:
        return name, None
    return name, (lengths, cuts)


# ============================================================================
# Extracted R and C
# ============================================================================

UNITS = {"PF": 1000.0, "FF": 1.0, "OHM": 0.001, "KOHM": 1.0}


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of each net"""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise CorrelationError(f"{path}: no *C_UNIT or *R_UNIT before the nets")
                net = names.get(words[1], words[1].replace("\\", ""))
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                net = None
            elif section == "res":
                if len(words) != 4:
                    raise CorrelationError(f"{path}: unparsed resistor of {net}: {line.strip()}")
                nets[net][1] += float(words[3]) * res_scale
    if not nets:
        raise CorrelationError(f"{path}: no *D_NET")
    return nets


# ============================================================================
# Fit
# ============================================================================

def fit(routing, extracted):
    """Wire R and C per layer, with the resistance of each via layer fitted beside them

    Capacitance is fitted on wire length alone, as the estimate before
    routing counts it.
    """
    names = [name for name in routing if name in extracted]
    if len(names) < 0.95 * len(routing):
        raise CorrelationError(f"only {len(names)} of {len(routing)} routed nets are in the extraction")
    lengths = numpy.array([[routing[name][0][layer] for layer in LAYERS] for name in names])
    cuts = numpy.array([[routing[name][1].get(cut, 0) for cut in CUTS] for name in names])
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])

    r_fit = numpy.linalg.lstsq(numpy.hstack([lengths, cuts]), resistance, rcond=None)[0]
    c_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    totals = lengths.sum(axis=0)
    nets_on = (lengths > 0).sum(axis=0)
    wire = totals.sum()
    layers = {layer: (r_fit[i], c_fit[i], totals[i], nets_on[i]) for i, layer in enumerate(LAYERS)}
    vias = {cut: r_fit[len(LAYERS) + i] for i, cut in enumerate(CUTS)}
    average = ((r_fit[:len(LAYERS)] * totals).sum() / wire, capacitance.sum() / wire)
    return layers, vias, len(names), average


BLOCK_BEGIN = "# BEGIN generated by scripts/rc_correlation.py --fit --update; do not edit"
BLOCK_END = "# END generated block"


def update_block(path, lines, args, count):
    """Replace the generated block of a settings file, which holds both markers once"""
    with open(path) as text:
        content = text.read().split("\n")
    starts = [i for i, line in enumerate(content) if line.strip() == BLOCK_BEGIN]
    ends = [i for i, line in enumerate(content) if line.strip() == BLOCK_END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise CorrelationError("the generated-block markers are not there once each, in order")
    block = [BLOCK_BEGIN,
             f"# Fitted to OpenRCX extraction of {args.def_file}",
             f"# ({count} routed signal nets).",
             f"# Layout: {args.source or 'not named (--source)'}"]
    block += lines + [BLOCK_END]
    content[starts[0]:ends[0] + 1] = block
    with open(path, "w") as text:
        text.write("\n".join(content))


def difference(fitted, setting):
    return 100.0 * (setting - fitted) / fitted


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C to extraction, compare with the settings")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef", help="extraction of that DEF")
    parser.add_argument("--settings", action="append",
                        help="flow settings in the flow's order, the last layer_rc counting (default flow/settings.tcl)")
    parser.add_argument("--vias", default="build/tech/layer_rc.tcl", help="via resistance of the set-up")
    parser.add_argument("--fit", action="store_true", help="print fitted values for the settings only")
    parser.add_argument("--update", metavar="FILE",
                        help="with --fit, write the fitted block into FILE between its generated-block markers")
    parser.add_argument("--source", default="", help="with --update, the run and commit of the layout")
    args = parser.parse_args()

    try:
        setup_vias = read_via_resistance(args.vias)
        settings_path, settings = read_layer_rc(args.settings or ["flow/settings.tcl"])
        routing = read_routing(args.def_file)
        extracted = read_spef(args.spef)
        fitted, vias, count, average = fit(routing, extracted)
    except (CorrelationError, OSError, ValueError, KeyError, IndexError) as fault:
        print(f"RC CORRELATION FAIL: cannot fit: {fault}")
        return 1

    print(f"{count} routed signal nets of {args.def_file}, extracted in {args.spef}")
    if args.update and not args.fit:
        print("RC CORRELATION FAIL: --update goes with --fit")
        return 1
    if args.fit:
        # A layer without wire keeps its setting.
        lines = ["set layer_rc {"]
        for layer in LAYERS:
            r_value, c_value, length, _ = fitted[layer]
            if length <= 0:
                r_value, c_value = settings.get(layer, (r_value, c_value))
            lines.append(f"    {layer}  {r_value:.5E}  {c_value:.5E}")
        lines.append("}")
        print("\n".join(lines))
        # The placement estimate keeps the platform's signal_wire_rc, as the
        # base's fit did, so the average is printed and never written.
        print(f"# length-weighted average, not written: signal_wire_rc {{{average[0]:.5E}  {average[1]:.5E}}}")
        print("# via resistance in kohm a cut, fitted (set-up)")
        for cut in CUTS:
            print(f"#   {cut}  {vias[cut]:.3E}  ({setup_vias[cut]:.3E})")
        if args.update:
            try:
                update_block(args.update, lines, args, count)
            except (CorrelationError, OSError) as fault:
                print(f"RC CORRELATION FAIL: cannot update {args.update}: {fault}")
                return 1
            print(f"wrote the fitted block into {args.update}")
        return 0

    print(f"per-layer values from {settings_path}")
    print(f"{'layer':6} {'length um':>10} {'nets':>6} {'R fit':>11} {'R set':>11} {'R diff':>7} "
          f"{'C fit':>11} {'C set':>11} {'C diff':>7}")
    misses = []
    for layer in LAYERS:
        r_value, c_value, length, nets_on = fitted[layer]
        r_set, c_set = settings.get(layer, (float("nan"), float("nan")))
        judged = layer in JUDGED_LAYERS
        if length <= 0:
            print(f"{layer:6} {length:10.1f} {nets_on:6d}   no wire{'' if judged else '  (not judged)'}")
            if judged:
                misses.append(f"{layer} has no wire to fit")
            continue
        r_diff = difference(r_value, r_set)
        c_diff = difference(c_value, c_set)
        print(f"{layer:6} {length:10.1f} {nets_on:6d} {r_value:11.4E} {r_set:11.4E} {r_diff:+6.1f}% "
              f"{c_value:11.4E} {c_set:11.4E} {c_diff:+6.1f}%{'' if judged else '  (not judged)'}")
        if judged and (r_value <= 0 or c_value <= 0):
            misses.append(f"{layer} has no usable fit")
        elif judged:
            for quantity, value in (("R", r_diff), ("C", c_diff)):
                if abs(value) > TOLERANCE_PCT:
                    misses.append(f"{layer} {quantity} {value:+.1f}%")
    print("Via resistance, kohm a cut, fitted against the set-up (not judged): " +
          ", ".join(f"{cut} {vias[cut]:.2E} ({setup_vias[cut]:.2E})" for cut in CUTS))
    if misses:
        print(f"RC CORRELATION FAIL: over {TOLERANCE_PCT:.0f}%: {', '.join(misses)}")
        return 1
    print(f"RC CORRELATION PASS: M2 to M7 within {TOLERANCE_PCT:.0f}% in R and C")
    return 0


if __name__ == "__main__":
    sys.exit(main())
