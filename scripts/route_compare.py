#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_compare.py    Global-route estimate against routed nets, summed
# ----------------------------------------------------------------------------

import argparse
import collections
import heapq
import os
import sys

LONGER_SHARE = 1.20


class CompareError(Exception):
    pass


# ============================================================================
# Tables
# ============================================================================

def read_table(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise CompareError(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CompareError(f"{path}:{number}: unparsed line {line!r}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise CompareError(f"{path} holds no rows")
    return header, rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise CompareError(f"{path}: no number in column {key} of {row.get('net', row)}")


def layers_of(header, prefix):
    return [name[len(prefix):] for name in header if name.startswith(prefix)]


# ============================================================================
# SPEF
# ============================================================================

def strip(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """R and C of the wanted nets: ohm and fF, with the resistor graph."""
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    names = {}
    units = {}
    nets = {}
    current = None
    section = None
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text:
                continue
            if in_map:
                if text.startswith("*") and not text.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")) \
                        and len(text.split()) == 2:
                    index, name = text.split()
                    names[index] = strip(name)
                    continue
                in_map = False
            if text.startswith("*C_UNIT") or text.startswith("*R_UNIT"):
                units[text.split()[0]] = text.split()[1:]
                continue
            if text == "*NAME_MAP":
                in_map = True
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    raise CompareError(f"{path}:{number}: unparsed line {text!r}")
                name = names.get(fields[1], strip(fields[1]))
                if name in wanted:
                    current = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0,
                               "resistors": [], "index": fields[1]}
                    nets[name] = current
                    section = None
                else:
                    current = None
                continue
            if current is None:
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                section = text
                continue
            if text == "*END":
                current = None
                continue
            fields = text.split()
            try:
                if section == "*CONN" and fields[0] in ("*I", "*P"):
                    continue
                if section == "*CAP" and len(fields) == 3:
                    current["ground"] += float(fields[2])
                    continue
                if section == "*CAP" and len(fields) == 4:
                    current["coupling"] += float(fields[3])
                    continue
                if section == "*RES" and len(fields) == 4:
                    current["resistors"].append((fields[1], fields[2], float(fields[3])))
                    continue
            except ValueError:
                pass
            raise CompareError(f"{path}:{number}: unparsed line {text!r}")
    if units.get("*C_UNIT") != ["1", "PF"] or units.get("*R_UNIT") != ["1", "OHM"]:
        raise CompareError(f"{path}: units {units}, not 1 PF and 1 OHM")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise CompareError(f"{path}: nets not found: {missing[:5]}")
    return names, nets


def node_name(token, names):
    """SPEF node as a pin name (inst/pin or port), or the token itself."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        if head in names:
            return f"{names[head]}/{tail}"
        return strip(token)
    return names.get(token, strip(token))


def path_resistance(net, names, driver, load):
    """Resistance in ohm from the driver pin to one load pin."""
    graph = collections.defaultdict(list)
    for first, second, value in net["resistors"]:
        first = node_name(first, names)
        second = node_name(second, names)
        graph[first].append((second, value))
        graph[second].append((first, value))
    if driver not in graph or load not in graph:
        return None
    best = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        distance, node = heapq.heappop(queue)
        if node == load:
            return distance
        if distance > best.get(node, float("inf")):
            continue
        for other, value in graph[node]:
            if distance + value < best.get(other, float("inf")):
                best[other] = distance + value
                heapq.heappush(queue, (distance + value, other))
    return None


# ============================================================================
# Paths
# ============================================================================

def read_paths(path):
    header, rows = read_table(path)
    paths = collections.OrderedDict()
    for row in rows:
        paths.setdefault(row["path"], []).append(row)
    return paths


def stages(paths_global, paths_routed):
    """Driver and load of each net on its worst path, with delays by side."""
    found = collections.OrderedDict()
    ends = []
    for index, points in paths_global.items():
        routed = paths_routed.get(index)
        if routed is None or len(routed) != len(points):
            raise CompareError(f"path {index} differs in length between the sides")
        for estimate, actual in zip(points, routed):
            if estimate["pin"] != actual["pin"] or estimate["edge"] != actual["edge"]:
                raise CompareError(f"path {index}: {estimate['pin']} against {actual['pin']}")
        ends.append((index, points[0]["pin"], points[-1]["pin"],
                     float(points[0]["slack"]), float(routed[0]["slack"]),
                     float(points[-1]["arrival_ps"]) - float(points[0]["arrival_ps"]),
                     float(routed[-1]["arrival_ps"]) - float(routed[0]["arrival_ps"])))
        for position in range(len(points) - 1):
            driver = points[position]
            load = points[position + 1]
            if driver["direction"] != "out" or load["direction"] != "in":
                continue
            net = driver["net"] if driver["net"] != "-" else load["net"]
            if net in found:
                continue
            stage = {"path": index, "driver_pin": driver["pin"], "load_pin": load["pin"]}
            for side, sequence in (("gr", points), ("rt", routed)):
                arrival = [float(point["arrival_ps"]) for point in sequence]
                stage[f"wire_{side}"] = arrival[position + 1] - arrival[position]
                if position > 0 and sequence[position - 1]["direction"] == "in":
                    stage[f"cell_{side}"] = arrival[position] - arrival[position - 1]
                else:
                    stage[f"cell_{side}"] = None
            found[net] = stage
    return found, ends


# ============================================================================
# Summary
# ============================================================================

def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Join and sum the sides of route_compare.tcl")
    parser.add_argument("--dir", required=True, help="folder of route_compare.tcl's tables")
    parser.add_argument("--routed-spef", required=True, help="SPEF of the routed database")
    parser.add_argument("--label", default="", help="configuration named in the summary")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    directory = args.dir
    global_header, global_rows = read_table(os.path.join(directory, "nets_global.tsv"))
    routed_header, routed_rows = read_table(os.path.join(directory, "nets_routed.tsv"))
    _, rc_rows = read_table(os.path.join(directory, "layer_rc.tsv"))
    layers = layers_of(global_header, "span_")
    if layers != layers_of(routed_header, "routed_"):
        raise CompareError("the sides name different layers")
    via_layers = layers_of(global_header, "via_")
    layer_r = {row["layer"]: float(row["resistance_kohm_um"]) * 1000.0 for row in rc_rows}
    layer_c = {row["layer"]: float(row["capacitance_ff_um"]) for row in rc_rows}
    if set(layers) - set(layer_c):
        raise CompareError(f"layer_rc.tsv lacks {sorted(set(layers) - set(layer_c))}")

    routed_by_net = {row["net"]: row for row in routed_rows}
    names = [row["net"] for row in global_rows]
    if set(names) != set(routed_by_net):
        raise CompareError(f"the sides hold different nets: {sorted(set(names) ^ set(routed_by_net))[:5]}")

    stage_by_net, ends = stages(read_paths(os.path.join(directory, "paths_global.tsv")),
                                read_paths(os.path.join(directory, "paths_routed.tsv")))
    estimate_names, estimate_spef = read_spef(os.path.join(directory, "estimate_ss.spef"), set(names))
    routed_names, routed_spef = read_spef(args.routed_spef, set(names))

    # Joined rows
    joined = []
    for row in global_rows:
        net = row["net"]
        other = routed_by_net[net]
        entry = {"net": net, "fanout": int(row["fanout"]), "driver": row["driver"],
                 "driver_cell": row["driver_cell"], "hpwl": number(row, "hpwl_um", "nets_global.tsv")}
        for layer in layers:
            entry[f"span_{layer}"] = number(row, f"span_{layer}", "nets_global.tsv")
            entry[f"centre_{layer}"] = number(row, f"centre_{layer}", "nets_global.tsv")
            entry[f"routed_{layer}"] = number(other, f"routed_{layer}", "nets_routed.tsv")
        for layer in via_layers:
            entry[f"via_gr_{layer}"] = int(row[f"via_{layer}"])
            entry[f"via_rt_{layer}"] = int(other[f"via_{layer}"])
        for kind in ("span", "centre", "routed"):
            entry[kind] = sum(entry[f"{kind}_{layer}"] for layer in layers)
        entry["vias_gr"] = sum(entry[f"via_gr_{layer}"] for layer in via_layers)
        entry["vias_rt"] = sum(entry[f"via_rt_{layer}"] for layer in via_layers)
        entry["ratio"] = entry["span"] / entry["routed"] if entry["routed"] > 0 else None
        entry["ratio_centre"] = entry["centre"] / entry["routed"] if entry["routed"] > 0 else None
        entry["timer_c_gr"] = number(row, "wire_cap_ff", "nets_global.tsv")
        entry["timer_c_rt"] = number(other, "wire_cap_ff", "nets_routed.tsv")
        estimate = estimate_spef[net]
        routed = routed_spef[net]
        entry["c_gr"] = 1000.0 * estimate["total"]
        entry["c_rt"] = 1000.0 * routed["total"]
        entry["c_rt_coupling"] = 1000.0 * routed["coupling"]
        entry["r_gr"] = sum(value for _, _, value in estimate["resistors"])
        entry["r_rt"] = sum(value for _, _, value in routed["resistors"])
        entry["c_span_model"] = sum(entry[f"span_{layer}"] * layer_c[layer] for layer in layers)
        entry["c_centre_model"] = sum(entry[f"centre_{layer}"] * layer_c[layer] for layer in layers)
        entry["c_routed_model"] = sum(entry[f"routed_{layer}"] * layer_c[layer] for layer in layers)
        entry["r_centre_model"] = sum(entry[f"centre_{layer}"] * layer_r[layer] for layer in layers)
        entry["r_routed_model"] = sum(entry[f"routed_{layer}"] * layer_r[layer] for layer in layers)
        stage = stage_by_net.get(net)
        if stage is None:
            raise CompareError(f"net {net} has no stage on the paths")
        entry.update(stage)
        entry["r_path_gr"] = path_resistance(estimate, estimate_names, stage["driver_pin"], stage["load_pin"])
        entry["r_path_rt"] = path_resistance(routed, routed_names, stage["driver_pin"], stage["load_pin"])
        cell_difference = 0.0
        if stage["cell_gr"] is not None and stage["cell_rt"] is not None:
            cell_difference = stage["cell_gr"] - stage["cell_rt"]
        entry["delay_difference"] = cell_difference + stage["wire_gr"] - stage["wire_rt"]
        joined.append(entry)

    columns = (["net", "fanout", "driver", "driver_cell", "path", "load_pin", "hpwl"]
               + [f"span_{layer}" for layer in layers] + ["span"]
               + [f"centre_{layer}" for layer in layers] + ["centre"]
               + [f"routed_{layer}" for layer in layers] + ["routed", "ratio", "ratio_centre"]
               + [f"via_gr_{layer}" for layer in via_layers] + [f"via_rt_{layer}" for layer in via_layers]
               + ["r_gr", "r_rt", "r_path_gr", "r_path_rt", "c_gr", "c_rt", "c_rt_coupling",
                  "timer_c_gr", "timer_c_rt", "cell_gr", "cell_rt", "wire_gr", "wire_rt", "delay_difference"])
    with open(os.path.join(directory, "route_compare.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for entry in joined:
            values = []
            for column in columns:
                value = entry[column]
                values.append(f"{value:.3f}" if isinstance(value, float) else ("-" if value is None else str(value)))
            handle.write("\t".join(values) + "\n")

    lines = []
    lines.append(f"Route compare {args.label}: {len(ends)} worst setup paths at ss on 9_grt.odb "
                 f"(fresh session, estimate on saved guides), {len(joined)} nets")
    lines.append("")
    lines.append("Paths (data arrival from startpoint, ps)")
    lines.append(f"{'path':>4} {'slack_gr':>9} {'slack_rt':>9} {'data_gr':>8} {'data_rt':>8}  endpoint")
    for index, start, end, slack_gr, slack_rt, data_gr, data_rt in ends:
        lines.append(f"{index:>4} {slack_gr:9.1f} {slack_rt:9.1f} {data_gr:8.1f} {data_rt:8.1f}  {end}")

    lines.append("")
    lines.append("Length by layer (um) and C at layer_rc (fF)")
    lines.append(f"{'layer':<6} {'span':>8} {'centre':>8} {'routed':>8} {'C_span':>8} {'C_centre':>9} {'C_routed':>9}")
    totals = collections.Counter()
    for layer in layers:
        values = {kind: sum(entry[f"{kind}_{layer}"] for entry in joined) for kind in ("span", "centre", "routed")}
        for kind, value in values.items():
            totals[kind] += value
            totals[f"c_{kind}"] += value * layer_c[layer]
        lines.append(f"{layer:<6} {values['span']:8.1f} {values['centre']:8.1f} {values['routed']:8.1f} "
                     f"{values['span'] * layer_c[layer]:8.1f} {values['centre'] * layer_c[layer]:9.1f} "
                     f"{values['routed'] * layer_c[layer]:9.1f}")
    lines.append(f"{'all':<6} {totals['span']:8.1f} {totals['centre']:8.1f} {totals['routed']:8.1f} "
                 f"{totals['c_span']:8.1f} {totals['c_centre']:9.1f} {totals['c_routed']:9.1f}")
    hpwl = sum(entry["hpwl"] for entry in joined)
    lines.append(f"half-perimeter {hpwl:.1f} um, pin-box ratio span {totals['span'] / hpwl:.2f}, "
                 f"centre {totals['centre'] / hpwl:.2f}, routed {totals['routed'] / hpwl:.2f}")
    vias_gr = collections.Counter()
    vias_rt = collections.Counter()
    for entry in joined:
        for layer in via_layers:
            vias_gr[layer] += entry[f"via_gr_{layer}"]
            vias_rt[layer] += entry[f"via_rt_{layer}"]
    lines.append("vias by lower layer, guides/routed: " + ", ".join(
        f"{layer} {vias_gr[layer]}/{vias_rt[layer]}" for layer in via_layers))

    lines.append("")
    lines.append("Totals over the nets (SPEF of each side, timer wire C)")
    sums = {key: sum(entry[key] for entry in joined) for key in
            ("c_gr", "c_rt", "c_rt_coupling", "timer_c_gr", "timer_c_rt", "r_gr", "r_rt",
             "c_span_model", "c_centre_model", "c_routed_model", "r_centre_model", "r_routed_model")}
    lines.append(f"C estimate {sums['c_gr']:.1f} fF, routed {sums['c_rt']:.1f} fF "
                 f"(coupling {sums['c_rt_coupling']:.1f}); timer wire C {sums['timer_c_gr']:.1f} against "
                 f"{sums['timer_c_rt']:.1f} fF")
    lines.append(f"C estimate over layer_rc x length: span {sums['c_gr'] / sums['c_span_model']:.3f}, "
                 f"centre {sums['c_gr'] / sums['c_centre_model']:.3f}; routed SPEF over layer_rc x routed "
                 f"length {sums['c_rt'] / sums['c_routed_model']:.3f}")
    lines.append(f"R estimate {sums['r_gr'] / 1000:.2f} kohm, routed {sums['r_rt'] / 1000:.2f} kohm; "
                 f"layer_rc x length: centre {sums['r_centre_model'] / 1000:.2f}, routed "
                 f"{sums['r_routed_model'] / 1000:.2f} kohm")
    wire_gr = sum(entry["wire_gr"] for entry in joined)
    wire_rt = sum(entry["wire_rt"] for entry in joined)
    cell_gr = sum(entry["cell_gr"] or 0.0 for entry in joined)
    cell_rt = sum(entry["cell_rt"] or 0.0 for entry in joined)
    lines.append(f"stage delays summed: cell {cell_gr:.1f} against {cell_rt:.1f} ps, wire {wire_gr:.1f} "
                 f"against {wire_rt:.1f} ps")

    longer = [entry for entry in joined if entry["ratio"] is not None and entry["ratio"] > LONGER_SHARE]
    longer_centre = [entry for entry in joined
                     if entry["ratio_centre"] is not None and entry["ratio_centre"] > LONGER_SHARE]
    shorter = [entry for entry in joined if entry["ratio"] is not None and entry["ratio"] < 1 / LONGER_SHARE]
    lines.append(f"nets with guides over 20% longer than routed: span {len(longer)}, centre "
                 f"{len(longer_centre)}; over 20% shorter (span) {len(shorter)}; of {len(joined)}")

    lines.append("")
    lines.append(f"Largest delay differences (cell + wire, estimate minus routed, ps)")
    lines.append(f"{'net':<14} {'fo':>3} {'driver_cell':<20} {'hpwl':>6} {'span':>7} {'centre':>7} {'routed':>7} "
                 f"{'C_gr':>6} {'C_rt':>6} {'R_gr':>6} {'R_rt':>6} {'cell':>11} {'wire':>11} {'diff':>6}")
    for entry in sorted(joined, key=lambda item: -item["delay_difference"])[:args.top]:
        lines.append(f"{entry['net']:<14} {entry['fanout']:>3} {entry['driver_cell']:<20} {entry['hpwl']:6.1f} "
                     f"{entry['span']:7.1f} {entry['centre']:7.1f} {entry['routed']:7.1f} {entry['c_gr']:6.1f} "
                     f"{entry['c_rt']:6.1f} {fmt(entry['r_path_gr'], 0):>6} {fmt(entry['r_path_rt'], 0):>6} "
                     f"{fmt(entry['cell_gr']):>5}/{fmt(entry['cell_rt']):<5} "
                     f"{entry['wire_gr']:5.1f}/{entry['wire_rt']:<5.1f} {entry['delay_difference']:6.1f}")
    lines.append("R columns: driver to the path's load, ohm, from each side's SPEF")

    lines.append("")
    lines.append("Largest C differences (SPEF, fF) with layers of each side")
    for entry in sorted(joined, key=lambda item: -(item["c_gr"] - item["c_rt"]))[:args.top]:
        gr_layers = " ".join(f"{layer}:{entry[f'centre_{layer}']:.0f}" for layer in layers if entry[f"centre_{layer}"] >= 1)
        rt_layers = " ".join(f"{layer}:{entry[f'routed_{layer}']:.0f}" for layer in layers if entry[f"routed_{layer}"] >= 1)
        lines.append(f"{entry['net']:<14} C {entry['c_gr']:.1f}/{entry['c_rt']:.1f}  centre [{gr_layers}]  routed [{rt_layers}]")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        print(f"ROUTE COMPARE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
