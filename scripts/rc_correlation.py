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


def read_clock_fit(paths):
    """clock_wire_fit of the flow settings: kohm and fF per routed um, routed over estimated length

    As with layer_rc, the last file that sets it counts.
    """
    found = None
    for path in paths:
        with open(path) as text:
            match = re.search(r"^\s*set\s+clock_wire_fit\s+\{([^}]*)\}", text.read(), re.M)
        if match:
            found = (path, match)
    if not found:
        raise CorrelationError(f"{' '.join(paths)}: no clock_wire_fit")
    path, match = found
    words = match.group(1).split()
    if len(words) != 3:
        raise CorrelationError(f"{path}: clock_wire_fit is not R, C and length ratio")
    values = tuple(float(word) for word in words)
    if min(values) <= 0:
        raise CorrelationError(f"{path}: clock_wire_fit holds a value that is not positive")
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

def read_routing(path, clocks=None):
    """Length in um per metal layer and cut count per via layer of each signal net

    Clock nets go into clocks, when it is given, with None for a net
    without wire.
    """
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
                name, use, routing = parse_net(" ".join(statement), dbu)
                statement = []
                if use == "CLOCK":
                    if clocks is not None:
                        clocks[name] = routing
                elif routing is not None:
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
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use not in ("SIGNAL", "CLOCK"):
        return name, use, None
    if "ROUTED" not in words:
        return name, use, None

    lengths = dict.fromkeys(LAYERS, 0.0)
    cuts = {}
    index = words.index("ROUTED")
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW"):
            layer = words[index + 1]
            if layer not in lengths:
                raise CorrelationError(f"{name}: {use.lower()} wiring on {layer}")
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
        elif word == "TAPER":
            index += 1
        elif word == "TAPERRULE":
            index += 2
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
        return name, use, None
    return name, use, (lengths, cuts)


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
CLOCK_BLOCK_BEGIN = "# BEGIN generated by scripts/rc_correlation.py --fit-clock --update; do not edit"
BLOCK_END = "# END generated block"


def update_block(path, begin, header, lines):
    """Replace one generated block of a settings file

    The file holds the block's begin marker once, and the end marker that
    follows it closes the block. Another block's markers may stand beside it.
    """
    with open(path) as text:
        content = text.read().split("\n")
    starts = [i for i, line in enumerate(content) if line.strip() == begin]
    ends = [i for i, line in enumerate(content) if line.strip() == BLOCK_END and starts and i > starts[0]]
    if len(starts) != 1 or not ends:
        raise CorrelationError(f"the marker '{begin}' is not there once, with an end marker after it")
    inner = [line for line in content[starts[0] + 1:ends[0]] if line.strip().startswith("# BEGIN ")]
    if inner:
        raise CorrelationError(f"another block begins inside the block of '{begin}'")
    content[starts[0]:ends[0] + 1] = [begin] + header + lines + [BLOCK_END]
    with open(path, "w") as text:
        text.write("\n".join(content))


def difference(fitted, setting):
    return 100.0 * (setting - fitted) / fitted


# ============================================================================
# Clock wires
# ============================================================================

# scripts/clock_estimate.tcl prices every wire at 1 kohm/um with vias of no
# resistance, so an estimated net's resistance gives its length.
ESTIMATE_KOHM_PER_UM = 1.0
CLASSES = ["trunk", "leaf"]
WORST_NETS = 10


def read_clock_nets(path):
    """Class, pin count and pin spread (um) of each clock net of the estimate"""
    nets = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[1] not in CLASSES:
                raise CorrelationError(f"{path}:{number}: unparsed clock net line: {line.strip()}")
            nets[words[0].replace("\\", "")] = (words[1], int(words[2]), float(words[5]))
    if not nets:
        raise CorrelationError(f"{path}: no clock nets")
    return nets


def clock_table(routed, extracted, estimated, classes):
    """Routed and estimated length, extracted R and C of every clock net, or the faults found"""
    faults = []
    unrouted = sorted(name for name, routing in routed.items() if routing is None)
    if unrouted:
        faults.append(f"{len(unrouted)} clock nets without wire in the DEF ({' '.join(unrouted[:3])})")
    for label, names in (("the extraction", extracted), ("the estimate", estimated),
                         ("the clock net list", classes)):
        missing = sorted(name for name in routed if name not in names)
        if missing:
            faults.append(f"{len(missing)} clock nets missing from {label} ({' '.join(missing[:3])})")
    extra = sorted(name for name in classes if name not in routed)
    if extra:
        faults.append(f"{len(extra)} clock nets of the list are no clock nets of the DEF ({' '.join(extra[:3])})")
    if not routed:
        faults.append("the DEF has no clock nets")
    if faults:
        return None, faults

    table = {}
    for name, (lengths, cuts) in routed.items():
        table[name] = {
            "class": classes[name][0], "pins": classes[name][1], "span": classes[name][2],
            "lengths": lengths, "cuts": cuts, "routed": sum(lengths.values()),
            "estimated": estimated[name][1] / ESTIMATE_KOHM_PER_UM,
            "c": extracted[name][0], "r": extracted[name][1]}

    # Two-pin nets are estimated as their pins' distance, which shows that
    # the estimate was priced as the list's header says.
    spans = [(net["estimated"] / net["span"], name) for name, net in table.items()
             if net["pins"] == 2 and net["span"] > 0.1]
    if not spans:
        faults.append("no two-pin clock net to check the estimate's pricing on")
    elif min(spans)[0] < 0.99 or max(spans)[0] > 1.01:
        worst = max(spans, key=lambda item: abs(item[0] - 1.0))
        faults.append(f"two-pin net {worst[1]} is estimated at {worst[0]:.3f} times its pin distance")
    return table, faults


def clock_fit(table, names=None):
    """Length-weighted R and C per routed um and routed over estimated length"""
    nets = [table[name] for name in (names if names is not None else table)]
    routed = sum(net["routed"] for net in nets)
    estimated = sum(net["estimated"] for net in nets)
    resistance = sum(net["r"] for net in nets)
    capacitance = sum(net["c"] for net in nets)
    ratio = routed / estimated if estimated > 0 else float("nan")
    return resistance / routed, capacitance / routed, ratio, routed, estimated


def percentiles(values):
    if not values:
        return "no nets"
    low, middle, high = numpy.percentile(values, [10, 50, 90])
    return f"{low:6.2f} {middle:6.2f} {high:6.2f} {max(values):7.2f}"


def report_clock_nets(table, fitted):
    """Per-class aggregates, spread of the per-net ratios and the worst nets"""
    c_per_estimated = fitted[1] * fitted[2]
    print(f"C estimated of a net = estimated length x {c_per_estimated:.4E} fF/um "
          f"(fitted C per routed um x fitted length ratio)")
    print(f"{'class':6} {'nets':>5} {'routed um':>10} {'est um':>10} {'length':>7} {'R/um':>11} {'C/um':>11}  "
          f"{'routed/estimated p10 p50 p90 max':>34}  {'C extracted/estimated p10 p50 p90 max':>38}")
    worst = {}
    for kind in CLASSES:
        names = [name for name, net in table.items() if net["class"] == kind]
        if not names:
            print(f"{kind:6} {0:5d}   no nets")
            continue
        r_value, c_value, ratio, routed, estimated = clock_fit(table, names)
        lengths = [table[name]["routed"] / table[name]["estimated"] for name in names
                   if table[name]["estimated"] > 0]
        caps = [table[name]["c"] / (table[name]["estimated"] * c_per_estimated) for name in names
                if table[name]["estimated"] > 0]
        print(f"{kind:6} {len(names):5d} {routed:10.1f} {estimated:10.1f} {ratio:7.3f} {r_value:11.4E} "
              f"{c_value:11.4E}  {percentiles(lengths):>34}  {percentiles(caps):>38}")
        unestimated = len(names) - len(lengths)
        if unestimated:
            print(f"       {unestimated} {kind} nets have no estimated length and stand out of the ratios")
        by_layer = {layer: sum(table[name]["lengths"][layer] for name in names) for layer in LAYERS}
        print("       routed um by layer: " +
              "  ".join(f"{layer} {length:.0f}" for layer, length in by_layer.items() if length > 0))
        worst[kind] = sorted(names, key=lambda name: -abs(
            table[name]["c"] - table[name]["estimated"] * c_per_estimated))[:WORST_NETS]

    for kind in CLASSES:
        if kind not in worst:
            continue
        print(f"Worst {kind} nets by |C extracted - C estimated|")
        print(f"  {'net':40} {'pins':>5} {'routed um':>10} {'est um':>9} {'ratio':>6} "
              f"{'C ext fF':>9} {'C est fF':>9} {'diff fF':>8}")
        for name in worst[kind]:
            net = table[name]
            estimate = net["estimated"] * c_per_estimated
            ratio = net["routed"] / net["estimated"] if net["estimated"] > 0 else float("inf")
            print(f"  {name:40} {net['pins']:5d} {net['routed']:10.2f} {net['estimated']:9.2f} {ratio:6.2f} "
                  f"{net['c']:9.3f} {estimate:9.3f} {net['c'] - estimate:+8.3f}")


def clock_lines(fitted):
    return [f"set clock_wire_fit {{{fitted[0]:.5E}  {fitted[1]:.5E}  {fitted[2]:.4f}}}"]


def read_clock_inputs(args, clock_routing, extracted):
    """The clock nets' table, or None with the reason that it cannot be made"""
    if not args.clock_estimate:
        return None, ["no placement estimate of the clock nets (--clock-estimate)"]
    try:
        estimated = read_spef(args.clock_estimate)
        classes = read_clock_nets(args.clock_nets or re.sub(r"\.spef$", "", args.clock_estimate) + ".nets")
    except (CorrelationError, OSError, ValueError, KeyError, IndexError) as fault:
        return None, [f"cannot read the estimate: {fault}"]
    return clock_table(clock_routing, extracted, estimated, classes)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer R and C to extraction, compare with the settings")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef", help="extraction of that DEF")
    parser.add_argument("--settings", action="append",
                        help="flow settings in the flow's order, the last layer_rc counting (default flow/settings.tcl)")
    parser.add_argument("--vias", default="build/tech/layer_rc.tcl", help="via resistance of the set-up")
    parser.add_argument("--fit", action="store_true", help="print fitted values for the settings only")
    parser.add_argument("--fit-clock", action="store_true", help="print the fitted clock_wire_fit only")
    parser.add_argument("--update", metavar="FILE",
                        help="with --fit or --fit-clock, write the fitted block into FILE between its markers")
    parser.add_argument("--source", default="", help="with --update, the run and commit of the layout")
    parser.add_argument("--clock-estimate", metavar="SPEF",
                        help="placement estimate of the clock nets by scripts/clock_estimate.tcl")
    parser.add_argument("--clock-nets", metavar="FILE",
                        help="its list of clock nets (default the estimate's name with .nets)")
    args = parser.parse_args()

    clock_routing = {}
    try:
        setup_vias = read_via_resistance(args.vias)
        settings_path, settings = read_layer_rc(args.settings or ["flow/settings.tcl"])
        routing = read_routing(args.def_file, clock_routing)
        extracted = read_spef(args.spef)
        fitted, vias, count, average = fit(routing, extracted)
    except (CorrelationError, OSError, ValueError, KeyError, IndexError) as fault:
        print(f"RC CORRELATION FAIL: cannot fit: {fault}")
        return 1

    print(f"{count} routed signal nets of {args.def_file}, extracted in {args.spef}")
    if args.update and not (args.fit or args.fit_clock):
        print("RC CORRELATION FAIL: --update goes with --fit")
        return 1
    clocks, clock_faults = read_clock_inputs(args, clock_routing, extracted)
    clock_fitted = clock_fit(clocks) if clocks else None
    if clocks:
        print(f"{len(clocks)} routed clock nets, estimated in {args.clock_estimate}")
    if args.fit or args.fit_clock:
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
                header = [f"# Fitted to OpenRCX extraction of {args.def_file}",
                          f"# ({count} routed signal nets).",
                          f"# Layout: {args.source or 'not named (--source)'}"]
                try:
                    update_block(args.update, BLOCK_BEGIN, header, lines)
                except (CorrelationError, OSError) as fault:
                    print(f"RC CORRELATION FAIL: cannot update {args.update}: {fault}")
                    return 1
                print(f"wrote the fitted block into {args.update}")
        if clock_fitted:
            print("\n".join(clock_lines(clock_fitted)))
        elif args.fit_clock:
            print(f"RC CORRELATION FAIL: cannot fit the clock wires: {', '.join(clock_faults)}")
            return 1
        else:
            print(f"# clock_wire_fit not fitted: {', '.join(clock_faults)}")
        if args.fit_clock and args.update:
            header = [f"# Fitted to OpenRCX extraction of {args.def_file} ({len(clocks)} routed",
                      "# clock nets) against their placement estimate (scripts/clock_estimate.tcl).",
                      f"# Layout: {args.source or 'not named (--source)'}"]
            try:
                update_block(args.update, CLOCK_BLOCK_BEGIN, header, clock_lines(clock_fitted))
            except (CorrelationError, OSError) as fault:
                print(f"RC CORRELATION FAIL: cannot update {args.update}: {fault}")
                return 1
            print(f"wrote the fitted clock block into {args.update}")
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

    # Clock rows
    try:
        clock_path, clock_setting = read_clock_fit(args.settings or ["flow/settings.tcl"])
    except (CorrelationError, OSError, ValueError) as fault:
        clock_setting = None
        clock_faults.append(str(fault))
    if clock_fitted:
        r_value, c_value, ratio, routed, estimated = clock_fitted
        print(f"clock rows: {len(clocks)} clock nets, {routed:.1f} um routed, {estimated:.1f} um estimated"
              + (f", values from {clock_path}" if clock_setting else ""))
        print(f"{'row':18} {'fit':>11} {'set':>11} {'diff':>7}")
        rows = (("clock R", "kohm/um", r_value), ("clock C", "fF/um", c_value), ("clock length", "ratio", ratio))
        for index, (row, unit, value) in enumerate(rows):
            if clock_setting is None:
                print(f"{row + ' ' + unit:18} {value:11.4E}   no setting")
                continue
            setting = clock_setting[index]
            diff = difference(value, setting)
            print(f"{row + ' ' + unit:18} {value:11.4E} {setting:11.4E} {diff:+6.1f}%")
            if abs(diff) > TOLERANCE_PCT:
                misses.append(f"{row} {diff:+.1f}%")
        report_clock_nets(clocks, clock_fitted)
    if misses:
        print(f"RC CORRELATION FAIL: over {TOLERANCE_PCT:.0f}%: {', '.join(misses)}")
    if clock_faults:
        print(f"RC CORRELATION FAIL: clock rows: {', '.join(clock_faults)}")
    if misses or clock_faults:
        return 1
    print(f"RC CORRELATION PASS: M2 to M7 within {TOLERANCE_PCT:.0f}% in R and C, "
          f"and the clock rows within {TOLERANCE_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
