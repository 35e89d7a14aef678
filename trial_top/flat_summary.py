#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_summary.py    Flat trial figures of one configuration
# ----------------------------------------------------------------------------
"""Reads the alone, flat and view reports of each mode and prints the hold
loss of the block timed flat at the top."""

import argparse
import os
import re
import sys

SESSIONS = ("alone", "flat", "view")
CLOCKS = ("core_clk", "ring_clk")

# A netlist and SPEF of two layouts: the file names what the netlist lacks.
MISMATCH = re.compile(r"\[WARNING STA-(1647|1650|1654)\]")
NUMBER = r"-?[0-9.]+"

LINE_FORMS = {
    "SESSION": re.compile(r"SESSION (alone|flat|view) (func|shift|capture)$"),
    "ANNOTATION": re.compile(r"ANNOTATION unannotated (\d+) partial (\d+)$"),
    "CLOCK_SLEW": re.compile(rf"CLOCK_SLEW (core_clk|ring_clk) (source|load) (\S+) ({NUMBER}) ({NUMBER})$"),
    "LATENCY": re.compile(rf"LATENCY (core_clk|ring_clk) block ({NUMBER}) (\d+)(?: top ({NUMBER}) (\d+))?$"),
    "INTERNAL": re.compile(rf"INTERNAL (\d+) ({NUMBER}) (\S+) (\S+)$"),
    "INTERNAL_COUNT": re.compile(r"INTERNAL_COUNT (\d+)$"),
    "INTERNAL_CRPR": re.compile(rf"INTERNAL_CRPR (\S+) ({NUMBER})$"),
    "BOUNDARY": re.compile(rf"BOUNDARY (input|output) u_block/(\S+) (?:none|({NUMBER}) (\S+) (\S+))$"),
    "END": re.compile(r"END$"),
}

REQUIRED = {
    "alone": ("ANNOTATION", "CLOCK_SLEW", "LATENCY", "INTERNAL", "INTERNAL_COUNT", "INTERNAL_CRPR", "END"),
    "flat": ("ANNOTATION", "CLOCK_SLEW", "LATENCY", "INTERNAL", "INTERNAL_COUNT", "INTERNAL_CRPR",
             "BOUNDARY", "END"),
    "view": ("CLOCK_SLEW", "BOUNDARY", "END"),
}


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"FLAT TRIAL FAIL: {text}")


def read_session(directory, mode, session, problems):
    report = os.path.join(directory, f"{mode}_{session}.txt")
    log = os.path.join(directory, f"{mode}_{session}.log")
    if os.path.exists(log):
        with open(log, errors="replace") as source:
            text = source.read()
        mismatched = len(MISMATCH.findall(text))
        if mismatched:
            problems.add(f"{mode} {session}: the SPEF names {mismatched} nets or pins that the netlist "
                         f"lacks ({log})")
        for line in text.splitlines():
            if line.startswith("FLAT TRIAL SESSION FAIL"):
                problems.add(f"{mode} {session}: {line[len('FLAT TRIAL SESSION FAIL: '):]}")
    else:
        problems.add(f"{mode} {session}: no log {log}")
    if not os.path.exists(report):
        problems.add(f"{mode} {session}: no report {report}")
        return None

    found = {key: [] for key in LINE_FORMS}
    with open(report) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            key = line.split(" ", 1)[0]
            form = LINE_FORMS.get(key)
            matched = form.match(line) if form else None
            if not matched:
                problems.add(f"{report}:{number}: unparsed line '{line}'")
                continue
            found[key].append(matched.groups())
    if found["SESSION"] != [(session, mode)]:
        problems.add(f"{report}: not the {session} session of {mode}")
    for key in REQUIRED[session]:
        if not found[key]:
            problems.add(f"{report}: no {key} section")
    for clock in CLOCKS:
        if not any(group[0] == clock for group in found["CLOCK_SLEW"]):
            problems.add(f"{report}: no clock slew of {clock}")
    return found


def clock_slews(found):
    """Largest slew at the block's clock pin: at the port net's loads, or the model's pin."""
    slews = {}
    for clock, role, _, _, late in found["CLOCK_SLEW"]:
        if role == "load":
            slews[clock] = max(slews.get(clock, 0.0), float(late))
    return slews


def source_slews(found):
    return {clock: float(late) for clock, role, _, _, late in found["CLOCK_SLEW"] if role == "source"}


def internal(found, prefix=""):
    return {end: (float(slack), start[len(prefix):] if start.startswith(prefix) else start)
            for _, slack, start, end in found["INTERNAL"]}


def boundary(found):
    result = {}
    for side, pin, slack, start, end in found["BOUNDARY"]:
        result[pin] = (side, None if slack is None else float(slack), start, end)
    return result


def worst(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def shown(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the session reports")
    parser.add_argument("--config", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--endpoints", type=int, default=20)
    arguments = parser.parse_args()

    problems = Problems()
    lines = []
    details = []
    for mode in arguments.modes.split():
        sessions = {session: read_session(arguments.dir, mode, session, problems) for session in SESSIONS}
        if any(found is None for found in sessions.values()):
            lines.append(f"FLAT TRIAL {arguments.config} {mode}: not measured")
            continue
        alone, flat, view = (sessions[session] for session in SESSIONS)

        # Internal hold
        alone_paths = internal(alone)
        flat_paths = internal(flat, "u_block/")
        alone_worst = worst(slack for slack, _ in alone_paths.values())
        flat_worst = worst(slack for slack, _ in flat_paths.values())
        ranked = sorted(flat_paths.items(), key=lambda item: item[1][0])[:arguments.endpoints]
        losses = []
        details.append(f"{arguments.config} {mode}: worst {arguments.endpoints} internal hold endpoints, flat")
        details.append(f"  {'alone':>8} {'flat':>8} {'loss':>7}  endpoint")
        for end, (slack, _) in ranked:
            before = alone_paths.get(end, (None,))[0]
            loss = None if before is None else before - slack
            if loss is not None:
                losses.append(loss)
            details.append(f"  {shown(before):>8} {slack:8.2f} {shown(loss):>7}  {end}")
        crpr_alone = {end: float(value) for end, value in alone["INTERNAL_CRPR"]}
        crpr_flat = {end: float(value) for end, value in flat["INTERNAL_CRPR"]}
        for end in crpr_flat:
            details.append(f"  pessimism removed on {end}: alone {shown(crpr_alone.get(end))}, "
                           f"flat {crpr_flat[end]:.2f} ps")

        # Boundary hold
        view_pins = boundary(view)
        flat_pins = boundary(flat)
        if set(view_pins) != set(flat_pins):
            problems.add(f"{mode}: the flat and view sessions list different block pins")
        sides = {}
        for side in ("input", "output"):
            names = [pin for pin, value in flat_pins.items() if value[0] == side]
            sides[side] = (worst(view_pins.get(pin, (None, None))[1] for pin in names),
                           worst(flat_pins[pin][1] for pin in names))
        differences = []
        one_sided = []
        for pin, (side, slack, _, _) in flat_pins.items():
            other = view_pins.get(pin, (None, None))[1]
            if (slack is None) != (other is None):
                one_sided.append(pin)
            elif slack is not None:
                differences.append((slack - other, pin, side, other, slack))
        differences.sort()
        details.append(f"{arguments.config} {mode}: boundary pins with the largest loss flat against the view")
        details.append(f"  {'view':>8} {'flat':>8} {'diff':>7}  side    pin")
        for difference, pin, side, other, slack in differences[:10]:
            details.append(f"  {other:8.2f} {slack:8.2f} {difference:7.2f}  {side:6}  {pin}")
        if one_sided:
            details.append(f"  timed in one session only: {' '.join(sorted(one_sided))}")

        # Clock pins and balance
        slews = {session: clock_slews(found) for session, found in sessions.items()}
        sources = source_slews(alone)
        latency = {clock: (float(block), top) for clock, block, _, top, _ in flat["LATENCY"]}
        slew_text = "; ".join(
            f"{clock} slew assumed {shown(sources.get(clock))} at the port and {shown(slews['alone'].get(clock))} "
            f"at its load, flat {shown(slews['flat'].get(clock))}, view pin {shown(slews['view'].get(clock))}"
            for clock in CLOCKS)
        balance_text = ", ".join(
            f"{clock} top registers {float(latency[clock][1]) - latency[clock][0]:+.1f} ps from the block's mean"
            for clock in CLOCKS if clock in latency and latency[clock][1] is not None)

        internal_loss = None if None in (alone_worst, flat_worst) else alone_worst - flat_worst
        view_worst = worst(value[0] for value in sides.values())
        flat_boundary = worst(value[1] for value in sides.values())
        lines.append(
            f"FLAT TRIAL {arguments.config} {mode}: internal hold alone {shown(alone_worst)} ps, "
            f"flat {shown(flat_worst)} ps, loss {shown(internal_loss)} ps "
            f"(largest on the worst {arguments.endpoints} endpoints {shown(max(losses) if losses else None)} ps); "
            f"boundary view {shown(view_worst)} ps, flat {shown(flat_boundary)} ps "
            f"(input {shown(sides['input'][0])} / {shown(sides['input'][1])}, "
            f"output {shown(sides['output'][0])} / {shown(sides['output'][1])}, "
            f"largest pin loss {shown(-differences[0][0] if differences else None)} ps); "
            f"clock port {slew_text}; balance {balance_text or 'none'}")

    with open(os.path.join(arguments.dir, "endpoints.txt"), "w") as target:
        target.write("\n".join(details) + "\n")
    with open(os.path.join(arguments.dir, "summary.txt"), "w") as target:
        for line in lines:
            print(line)
            target.write(line + "\n")
        verdict = (f"FLAT TRIAL FAIL: {arguments.config}: {len(problems)} problems" if problems
                   else f"FLAT TRIAL PASS: {arguments.config}, modes {arguments.modes}")
        print(verdict)
        target.write(verdict + "\n")
    print(f"Flat trial: endpoints in {os.path.join(arguments.dir, 'endpoints.txt')}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
