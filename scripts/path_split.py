#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_split.py    Stage-by-stage tables of split setup paths
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import sys

# Sign-off setup reports at the slow corner, one a mode. The functional
# mode is required, and the others are read where the configuration has
# them (the derivative has no capture mode).
SIGNOFF_MODES = ["func", "capture", "shift"]
SIGNOFF_REPORT = "timing/{mode}/SS/setup.rpt"

COLUMNS = [
    "config", "stage", "parasitics", "path", "startpoint", "endpoint", "slack", "period",
    "launch_latency", "capture_latency", "crpr", "capture_credited", "uncertainty", "setup_time",
    "input_delay", "output_delay", "data_delay", "cell_delay", "wire_delay", "cells", "masters",
]

NUMBER = r"-?\d+(?:\.\d+)?"
VALUE_LINE = re.compile(r"^\s*((?:%s\s+)+)(\S.*)$" % NUMBER)
SUMMARY_LINE = re.compile(r"^\s*(%s)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$" % NUMBER)
PIN = re.compile(r"^(?:[\^v] )?(\S+) \((.+)\)$")
HEADER = re.compile(r"^(Endpoint:|Path Group:|Path Type: max|Corner: |Fanout\s|Delay\s|-+$|\((rising|falling) edge-triggered"
                    r"|\((input|output) port|\(recovery check|\((rising|falling) clock gating)")


class SplitError(Exception):
    pass


# ============================================================================
# Sign-off report
# ============================================================================

def read_reports(path):
    """Paths of a setup report, each a list of its lines"""
    if not os.path.isfile(path):
        raise SplitError(f"missing {path}")
    reports = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Startpoint: "):
                reports.append([])
            if reports:
                reports[-1].append(line)
            elif line.strip():
                raise SplitError(f"{path}: text before the first path: {line.strip()}")
    if not reports:
        raise SplitError(f"{path} holds no path")
    return reports


def parse_signoff_path(lines, source):
    """One path of the sign-off report, in its own units.

    The report prints output pins only, so each step of the data path holds
    the wire into a cell and the cell, and only the data path as a whole is
    given. The cells are the drivers of the data path."""
    part = "launch"
    start_name = None
    start_pin = None
    points = []
    found = {"launch_edge": None, "launch_last": None, "capture_edge": None, "capture_last": None,
             "arrival": None, "required": None, "slack": None, "check": None,
             "crpr": 0.0, "uncertainty": 0.0, "setup": 0.0, "input_delay": 0.0, "output_delay": 0.0}
    for line in lines:
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^Startpoint: (\S+)", text)
        if match:
            start_name = match.group(1)
            continue
        if HEADER.match(text):
            continue
        match = SUMMARY_LINE.match(text)
        if match:
            value, what = float(match.group(1)), match.group(2)
            if what == "data arrival time" and part == "data":
                found["arrival"] = value
                part = "capture"
            elif what == "data required time":
                found["required"] = value
                part = "summary"
            elif what.startswith("slack"):
                found["slack"] = value
            elif part != "summary":
                raise SplitError(f"{source}: {text} out of place")
            continue
        match = VALUE_LINE.match(text)
        if not match:
            raise SplitError(f"{source}: unparsed line: {text}")
        numbers = match.group(1).split()
        if len(numbers) < 2:
            raise SplitError(f"{source}: unparsed line: {text}")
        delay, time = float(numbers[-2]), float(numbers[-1])
        description = re.sub(r"^[\^v] ", "", match.group(2))
        pin = PIN.match(match.group(2))
        is_pin = pin is not None and not description.startswith("clock ")

        if part == "launch":
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", description):
                found["launch_edge"] = found["launch_last"] = time
            elif description in ("clock source latency", "clock network delay (propagated)",
                                 "clock network delay (ideal)"):
                found["launch_last"] = time
            elif description == "input external delay":
                if found["launch_edge"] is None:
                    found["launch_edge"] = found["launch_last"] = 0.0
                    found["input_delay"] = time
                else:
                    found["input_delay"] = delay
                part = "data"
            elif is_pin:
                name = pin.group(1)
                if start_name and (name == start_name or name.startswith(start_name + "/")):
                    if found["launch_edge"] is None:
                        found["launch_edge"] = 0.0
                    start_pin = name
                    if pin.group(2) == "in":
                        found["launch_last"] = time - delay
                        points.append((name, pin.group(2), delay))
                    else:
                        found["launch_last"] = time
                    part = "data"
                else:
                    found["launch_last"] = time
            else:
                raise SplitError(f"{source}: unparsed launch line: {text}")
        elif part == "data":
            if not is_pin:
                raise SplitError(f"{source}: unparsed data line: {text}")
            if start_pin is None:
                start_pin = pin.group(1)
            points.append((pin.group(1), pin.group(2), delay))
        elif part == "capture":
            if description == "max_delay":
                found["capture_edge"] = found["capture_last"] = time
            elif re.match(r"^clock \S+ \((rise|fall) edge\)$", description):
                found["capture_edge"] = found["capture_last"] = time
            elif is_pin or description in ("clock source latency", "clock network delay (propagated)",
                                           "clock network delay (ideal)"):
                found["capture_last"] = time
            elif description == "clock uncertainty":
                found["uncertainty"] = -delay
            elif description == "clock reconvergence pessimism":
                found["crpr"] = delay
            elif re.match(r"^library (setup|recovery) time$", description):
                found["check"] = description.split()[1]
                found["setup"] = -delay
            elif description == "output external delay":
                found["check"] = "setup"
                found["output_delay"] = -delay
            else:
                raise SplitError(f"{source}: unparsed capture line: {text}")
        else:
            raise SplitError(f"{source}: unparsed line after the required time: {text}")

    for key in ("launch_edge", "capture_edge", "arrival", "required", "slack", "check"):
        if found[key] is None:
            raise SplitError(f"{source}: no {key.replace('_', ' ')} in the path from {start_name}")
    if start_pin is None or not points:
        raise SplitError(f"{source}: no data path from {start_name}")
    drivers = [point for point in points[:-1] if point[1] != "out"]
    instances = [name.rsplit("/", 1)[0] for name, _, _ in drivers]
    if any(first == second for first, second in zip(instances, instances[1:])):
        raise SplitError(f"{source}: the report lists input pins, which this reader does not split")
    data = found["arrival"] - found["launch_last"] - found["input_delay"]
    return {
        "check": found["check"], "startpoint": start_pin, "endpoint": points[-1][0],
        "slack": found["slack"], "period": found["capture_edge"] - found["launch_edge"],
        "launch_latency": found["launch_last"] - found["launch_edge"],
        "capture_latency": found["capture_last"] - found["capture_edge"], "crpr": found["crpr"],
        "uncertainty": found["uncertainty"], "setup_time": found["setup"],
        "input_delay": found["input_delay"], "output_delay": found["output_delay"], "data_delay": data,
        "masters": {name.rsplit("/", 1)[0] if master not in ("in", "out") else name:
                    master if master not in ("in", "out") else "port" for name, master, _ in drivers},
    }


def signoff_layout(folder, base):
    """Whether the layout that sign-off read is still the configuration's
    final DEF, by the digest that its report.json holds"""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SplitError(f"missing {path}")
    with open(path) as handle:
        inputs = json.load(handle).get("inputs", {})
    names = [name for name in inputs if name.endswith("/final.def")]
    if len(names) != 1:
        raise SplitError(f"{path}: expected one final.def among the inputs, found {names}")
    layout = os.path.join(base, names[0])
    if not os.path.isfile(layout):
        raise SplitError(f"missing {layout}, which {path} names")
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    return names[0], digest == inputs[names[0]]


def signoff_paths(folder):
    """Every setup path of the sign-off's SS reports, with its mode"""
    if not os.path.isdir(folder):
        raise SplitError(f"missing sign-off folder {folder}")
    found = []
    for mode in SIGNOFF_MODES:
        if mode != "func" and not os.path.isdir(os.path.join(folder, "timing", mode)):
            continue
        path = os.path.join(folder, SIGNOFF_REPORT.format(mode=mode))
        for number, lines in enumerate(read_reports(path), 1):
            parts = parse_signoff_path(lines, f"{path} path {number}")
            if parts["check"] == "setup":
                parts["mode"] = mode
                parts["report"] = path
                found.append(parts)
    if not found:
        raise SplitError(f"{folder}: no setup path in the SS reports")
    return found


# ============================================================================
# Path list
# ============================================================================

def read_path_list(path):
    entries = []
    if not os.path.exists(path):
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(fields):
                raise SplitError(f"{path}:{number}: expected label, startpoint and endpoint")
            entries.append(fields)
    return entries


def enter_signoff_worst(arguments):
    paths = signoff_paths(arguments.signoff)
    worst = min(paths, key=lambda parts: parts["slack"])
    entries = [entry for entry in read_path_list(arguments.paths) if entry[0] != arguments.label]
    entries.append([arguments.label, worst["startpoint"], worst["endpoint"]])
    with open(arguments.paths, "w") as handle:
        for entry in entries:
            handle.write("\t".join(entry) + "\n")
    layout, current = signoff_layout(arguments.signoff, arguments.base)
    print(f"path split: sign-off worst setup path {worst['startpoint']} to {worst['endpoint']}, "
          f"slack {worst['slack']} in {worst['report']}, entered as {arguments.label} in {arguments.paths}")
    if not current:
        print(f"path split: note that the sign-off read another {layout} than the one there now")


# ============================================================================
# Tables
# ============================================================================

def read_rows(path):
    if not os.path.isfile(path):
        raise SplitError(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SplitError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    if not rows:
        raise SplitError(f"{path} holds no row")
    for row in rows:
        if None in row.values() or None in row:
            raise SplitError(f"{path}: a row of the wrong length: {row}")
        row["masters"] = dict(item.rsplit("=", 1) for item in row["masters"].split())
        if len(row["masters"]) != int(row["cells"]):
            raise SplitError(f"{path}: {row['path']} lists {len(row['masters'])} cells, counts {row['cells']}")
        for key in COLUMNS[6:19]:
            row[key] = float(row[key])
    return rows


def changes(previous, current):
    if previous is None:
        return "--"
    resized = sum(1 for name, master in current.items() if name in previous and previous[name] != master)
    added = sum(1 for name in current if name not in previous)
    removed = sum(1 for name in previous if name not in current)
    return f"{resized} / {added} / {removed}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return lines


HEADER_ROW = ["Stage", "Slack", "Launch", "Capture", "CRPR", "Uncertainty", "Setup", "Data path",
              "Cell", "Wire", "Cells", "Resized / added / removed"]


def stage_line(row):
    return [row["stage"], f"{row['slack']:.1f}", f"{row['launch_latency']:.1f}",
            f"{row['capture_credited']:.1f}", f"{row['crpr']:.1f}", f"{row['uncertainty']:.1f}",
            f"{row['setup_time']:.1f}", f"{row['data_delay']:.1f}", f"{row['cell_delay']:.1f}",
            f"{row['wire_delay']:.1f}", str(int(row["cells"]))]


def signoff_line(parts, scale):
    capture = parts["capture_latency"] + parts["crpr"]
    return ["sign-off", f"{scale * parts['slack']:.1f}", f"{scale * parts['launch_latency']:.1f}",
            f"{scale * capture:.1f}", f"{scale * parts['crpr']:.1f}", f"{scale * parts['uncertainty']:.1f}",
            f"{scale * parts['setup_time']:.1f}", f"{scale * parts['data_delay']:.1f}", "n/a", "n/a",
            str(len(parts["masters"]))]


def write_tables(arguments):
    rows = []
    for path in arguments.tables:
        rows.extend(read_rows(path))
    order = []
    for row in rows:
        if row["stage"] not in order:
            order.append(row["stage"])

    os.makedirs(arguments.out, exist_ok=True)
    configs = []
    for row in rows:
        if row["config"] not in configs:
            configs.append(row["config"])
    for config in configs:
        folder = os.path.join(arguments.signoff_root, config)
        signed = signoff_paths(folder)
        layout, current = signoff_layout(folder, arguments.base)
        config_rows = [row for row in rows if row["config"] == config]
        labels = []
        for row in config_rows:
            if row["path"] not in labels:
                labels.append(row["path"])

        text = [f"Setup paths of {config}, stage by stage", "=" * len(f"Setup paths of {config}, stage by stage"), ""]
        for label in labels:
            path_rows = [row for row in config_rows if row["path"] == label]
            stages = [row["stage"] for row in path_rows]
            if len(set(stages)) != len(stages):
                raise SplitError(f"{config} {label}: a stage appears twice")
            pairs = {(row["startpoint"], row["endpoint"]) for row in path_rows}
            if len(pairs) != 1:
                raise SplitError(f"{config} {label}: the stages time different paths: {sorted(pairs)}")
            start, end = pairs.pop()
            path_rows.sort(key=lambda row: order.index(row["stage"]))

            lines = []
            previous = None
            for row in path_rows:
                lines.append(stage_line(row) + [changes(previous, row["masters"])])
                previous = row["masters"]

            matches = [parts for parts in signed if parts["startpoint"] == start and parts["endpoint"] == end]
            note = ""
            if matches:
                parts = min(matches, key=lambda parts: parts["slack"])
                scale = path_rows[-1]["period"] / parts["period"]
                if not any(abs(scale - unit) < 1e-3 * unit for unit in (1.0, 1000.0)):
                    raise SplitError(f"{parts['report']}: period {parts['period']} against "
                                     f"{path_rows[-1]['period']} ps, units unknown")
                scale = round(scale)
                line = signoff_line(parts, scale)
                if not current:
                    line[0] = "sign-off, stale"
                lines.append(line + [changes(previous, parts["masters"])])
                note = (f"The sign-off row is read from {os.path.relpath(parts['report'], arguments.base)} "
                        f"({parts['mode']} mode), which prints output pins only, so its data path is "
                        f"not split into cells and wires.")
                if not current:
                    note += (f" The sign-off's report.json gives {layout} another digest than the file "
                             f"has now, so that row belongs to an earlier layout than the stages above.")
            else:
                note = (f"The path is not among the paths of the sign-off's SS setup reports under "
                        f"{os.path.relpath(folder, arguments.base)}, so there is no sign-off row.")

            title = f"{label}: {start} to {end}"
            text += [title, "-" * len(title), ""]
            text.append(
                "The table gives the path at each stage in ps. Capture is the capture clock latency with "
                "the clock reconvergence pessimism (CRPR) credited, the wire delay is the sum of the steps "
                "into load pins and the cell delay is the rest of the data path. The last column counts the "
                "path's cells against the row above.")
            text.append("")
            text += rst_table(HEADER_ROW, lines)
            text += ["", note, ""]
        target = os.path.join(arguments.out, f"{config}.rst")
        with open(target, "w") as handle:
            handle.write("\n".join(text))
        print(f"path split: {target}, {len(labels)} paths over {len(order)} stages")


def main():
    parser = argparse.ArgumentParser(description="Stage-by-stage tables of split setup paths")
    commands = parser.add_subparsers(dest="command", required=True)

    worst = commands.add_parser("signoff-worst", help="enter the sign-off's worst setup path in a path list")
    worst.add_argument("--signoff", required=True, help="sign-off folder of one configuration")
    worst.add_argument("--paths", required=True, help="path list to update")
    worst.add_argument("--label", default="signoff")
    worst.add_argument("--base", default=".", help="folder that the sign-off's input names are given from")

    table = commands.add_parser("table", help="join the stage rows into RST tables")
    table.add_argument("--signoff-root", required=True, help="folder of the sign-off configurations")
    table.add_argument("--out", required=True, help="folder of the tables")
    table.add_argument("--base", default=".", help="folder that report names are given from")
    table.add_argument("tables", nargs="+", help="rows of path_split.tcl, in stage order")

    arguments = parser.parse_args()
    try:
        if arguments.command == "signoff-worst":
            enter_signoff_worst(arguments)
        else:
            write_tables(arguments)
    except (SplitError, OSError, ValueError) as error:
        print(f"PATH SPLIT FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
