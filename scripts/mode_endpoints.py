#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mode_endpoints.py    Endpoints that one mode alone times
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNER_KINDS = {
    "ss": ("setup", "output_setup", "gating_setup", "recovery"),
    "ff": ("hold", "output_hold", "gating_hold", "removal"),
}
FAMILIES = (
    ("setup", "ss", ("setup", "output_setup", "gating_setup")),
    ("recovery", "ss", ("recovery",)),
    ("hold", "ff", ("hold", "output_hold", "gating_hold")),
    ("removal", "ff", ("removal",)),
)
HEADER_KEYS = ("mode", "corner", "database", "parasitics", "constraints", "period_ps")


class EndpointError(Exception):
    pass


# ============================================================================
# Lists
# ============================================================================

def read_list(path, mode, corner):
    """Header and {(kind, pin): slack_ps} of one session's list"""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except FileNotFoundError:
        raise EndpointError(f"missing {path}")

    header = {}
    checks = {}
    count = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        if count is not None:
            raise EndpointError(f"{where}: unparsed line after the count")
        fields = line.split()
        if len(fields) == 2 and fields[0] in HEADER_KEYS and not checks:
            if fields[0] in header:
                raise EndpointError(f"{where}: {fields[0]} given twice")
            header[fields[0]] = fields[1]
        elif len(fields) == 3 and fields[0] in CORNER_KINDS[corner]:
            kind, slack, pin = fields
            if not re.fullmatch(r"-?[0-9]+\.[0-9]+", slack):
                raise EndpointError(f"{where}: unparsed line")
            if (kind, pin) in checks:
                raise EndpointError(f"{where}: {kind} at {pin} listed twice")
            checks[(kind, pin)] = float(slack)
        elif len(fields) == 2 and fields[0] == "count" and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise EndpointError(f"{where}: unparsed line")

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise EndpointError(f"{path}: no {', '.join(missing)} line")
    if (header["mode"], header["corner"]) != (mode, corner):
        raise EndpointError(f"{path}: holds {header['mode']} at {header['corner']}, not {mode} at {corner}")
    if count is None:
        raise EndpointError(f"{path}: cut off before its count line")
    if count != len(checks):
        raise EndpointError(f"{path}: count {count} against {len(checks)} listed checks")
    if not checks:
        raise EndpointError(f"{path}: {mode} at {corner} has no timed endpoint")
    return header, checks


# ============================================================================
# Report
# ============================================================================

def slack_text(slack):
    return "none" if slack is None else f"{slack:+.1f} ps"


def report(directory, modes, only, worst_count):
    lists = {}
    for mode in modes:
        for corner in CORNER_KINDS:
            lists[(mode, corner)] = read_list(os.path.join(directory, f"{mode}_{corner}.txt"), mode, corner)

    databases = {header["database"] for header, checks in lists.values()}
    if len(databases) != 1:
        raise EndpointError(f"the lists come from {len(databases)} databases: {', '.join(sorted(databases))}")
    database = databases.pop()

    periods = {header["period_ps"] for header, checks in lists.values()}
    if len(periods) != 1:
        raise EndpointError(f"the lists were made at core periods {', '.join(sorted(periods))} ps")
    period = periods.pop()

    lines = [f"Timed endpoints of {database} at a core period of {period} ps, by mode and corner", ""]
    listed = {kind for header, checks in lists.values() for kind, pin in checks}
    kinds = [kind for corner in CORNER_KINDS for kind in CORNER_KINDS[corner] if kind in listed]
    lines.append(f"{'mode':<9} {'corner':<6} {'checks':>7} {'pins':>7}" + "".join(f" {kind:>13}" for kind in kinds))
    for (mode, corner), (header, checks) in lists.items():
        pins = {pin for kind, pin in checks}
        counts = [sum(1 for key in checks if key[0] == kind) for kind in kinds]
        lines.append(f"{mode:<9} {corner:<6} {len(checks):>7} {len(pins):>7}"
                     + "".join(f" {count:>13}" for count in counts))

    lines += ["", "Worst check of each mode by kind", ""]
    lines.append(f"{'mode':<9} {'kind':<9} {'corner':<6} {'worst':>11}  endpoint")
    for mode in modes:
        for family, corner, members in FAMILIES:
            found = sorted((slack, pin) for (kind, pin), slack in lists[(mode, corner)][1].items() if kind in members)
            if found:
                lines.append(f"{mode:<9} {family:<9} {corner:<6} {slack_text(found[0][0]):>11}  {found[0][1]}")

    # A check is a pin and a kind, at either corner.
    mode_checks = {mode: {} for mode in modes}
    for (mode, corner), (header, checks) in lists.items():
        mode_checks[mode].update(checks)
    lines += ["", "Checks that one mode alone times", ""]
    lines.append(f"{'mode':<9} {'checks':>7} {'pins':>7} {'new pins':>9}")
    alone = {}
    for mode in modes:
        others = set().union(*(mode_checks[other] for other in modes if other != mode))
        other_pins = {pin for kind, pin in others}
        alone[mode] = {key: slack for key, slack in mode_checks[mode].items() if key not in others}
        pins = {pin for kind, pin in alone[mode]}
        lines.append(f"{mode:<9} {len(alone[mode]):>7} {len(pins):>7} {len(pins - other_pins):>9}")

    found = {family: sorted((slack, kind, pin) for (kind, pin), slack in alone[only].items() if kind in members)
             for family, corner, members in FAMILIES}
    worst = {family: found[family][0][0] if found[family] else None for family in found}
    lines += ["", f"Checks that {only} alone times, by kind", ""]
    lines.append(f"{'kind':<9} {'corner':<6} {'checks':>7} {'worst':>11}")
    for family, corner, members in FAMILIES:
        lines.append(f"{family:<9} {corner:<6} {len(found[family]):>7} {slack_text(worst[family]):>11}")
    for family, corner, members in FAMILIES:
        if found[family]:
            lines += ["", f"Worst {min(worst_count, len(found[family]))} {family} checks at {corner.upper()} "
                      f"that {only} alone times", ""]
            lines += [f"{slack:10.1f} ps  {kind:<13} {pin}" for slack, kind, pin in found[family][:worst_count]]

    pins = {pin for kind, pin in alone[only]}
    new_pins = pins - {pin for mode in modes if mode != only for kind, pin in mode_checks[mode]}
    lines += ["", f"MODE ENDPOINTS: {only} alone times {len(alone[only])} checks at {len(pins)} pins "
              f"({len(new_pins)} pins that no other mode times); worst setup {slack_text(worst['setup'])} at SS, "
              f"hold {slack_text(worst['hold'])} and removal {slack_text(worst['removal'])} at FF"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the timed endpoints of the modes, from the lists "
                                                 "of scripts/mode_endpoints.tcl")
    parser.add_argument("directory", help="folder of the lists, MODE_ss.txt and MODE_ff.txt for each mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"], help="modes to compare")
    parser.add_argument("--only", default="capture", help="mode whose own checks are listed")
    parser.add_argument("--worst", type=int, default=5, help="checks listed for each kind")
    args = parser.parse_args()

    try:
        if args.only not in args.modes or len(set(args.modes)) < 2:
            raise EndpointError(f"--only {args.only} must be one of two or more --modes")
        lines = report(args.directory, args.modes, args.only, args.worst)
    except (EndpointError, OSError) as fault:
        print(f"MODE ENDPOINTS FAIL: {fault}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
