#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_correlation.py    Post-CTS setup slack against signed-off slack
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Post-CTS worst setup slack with margin within 25 ps of the signed-off
# worst setup slack (the specification's flow results)
TOLERANCE_PS = 25.0
UNCERTAINTY_PS = 30.0


class CorrelationError(Exception):
    pass


def read_margin(path):
    with open(path) as text:
        match = re.search(r"^\s*set\s+cts_setup_margin\s+(-?[\d.]+)\s*$", text.read(), re.M)
    if not match:
        raise CorrelationError(f"{path}: no cts_setup_margin")
    return float(match.group(1))


def read_cts_slack(path):
    """Worst setup slack in ps over the corners of the CTS stage report"""
    corners = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\w+)\s+setup worst\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold worst\s+(-?[\d.]+)"
                             r"\s+tns\s+(-?[\d.]+)\s*$", line)
            if not match:
                raise CorrelationError(f"{path}:{number}: unparsed line")
            corners[match.group(1)] = float(match.group(2))
    if not corners:
        raise CorrelationError(f"{path}: no corner lines")
    worst = min(corners, key=corners.get)
    return corners[worst], worst


def read_uncertainty(path):
    """Setup uncertainty of core_clk in ps, as the CTS stage timed it"""
    values = []
    clock = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^Clock (\S+)\s*$", line)
            if match:
                clock = match.group(1)
            match = re.match(r"^\s*(-?[\d.]+)\s+clock uncertainty\s*$", line)
            if match and clock == "core_clk":
                values.append(float(match.group(1)))
    if not values:
        raise CorrelationError(f"{path}: no clock uncertainty of core_clk")
    return max(values)


def read_signoff(path):
    with open(path) as text:
        report = json.load(text)
    if "slack" in report.get("not_run", []) or "slack" not in report.get("checks", {}):
        raise CorrelationError(f"{path}: the run left the slack check out")
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures:
        raise CorrelationError(f"{path}: no figure setup_slack_ns")
    return 1000.0 * float(figures["setup_slack_ns"]), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description="Post-CTS worst setup slack with margin against sign-off")
    parser.add_argument("--cts-slack", default="build/flow/reports/8_cts_slack.rpt")
    parser.add_argument("--cts-clock", default="build/flow/reports/8_cts_clock.rpt")
    parser.add_argument("--signoff", default="build/signoff/segrel_lir/report.json",
                        help="report.json of the last full or --only slack run")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        margin = read_margin(args.settings)
        cts, corner = read_cts_slack(args.cts_slack)
        uncertainty = read_uncertainty(args.cts_clock)
        signed_off, verdict = read_signoff(args.signoff)
    except (CorrelationError, OSError, ValueError, KeyError) as fault:
        print(f"SLACK CORRELATION FAIL: cannot compare: {fault}")
        return 1

    # The CTS stage either raises the uncertainty by its margin, or times
    # with the plain uncertainty, and the margin is then taken off here.
    if abs(uncertainty - (UNCERTAINTY_PS + margin)) < 0.05:
        with_margin = cts
        how = f"uncertainty {uncertainty:.1f} ps holds the {margin:.0f} ps margin"
    elif abs(uncertainty - UNCERTAINTY_PS) < 0.05:
        with_margin = cts - margin
        how = f"{margin:.0f} ps margin taken off a slack timed at {uncertainty:.1f} ps uncertainty"
    else:
        print(f"SLACK CORRELATION FAIL: the CTS stage timed core_clk at {uncertainty:.1f} ps uncertainty, "
              f"neither {UNCERTAINTY_PS:.0f} nor {UNCERTAINTY_PS + margin:.0f} ps")
        return 1

    gap = with_margin - signed_off
    print(f"post-CTS worst setup slack {with_margin:.1f} ps at {corner} ({how}, {args.cts_slack})")
    print(f"signed-off worst setup slack {signed_off:.1f} ps ({args.signoff}, {verdict})")
    if abs(gap) > TOLERANCE_PS:
        print(f"SLACK CORRELATION FAIL: post-CTS is {gap:+.1f} ps from sign-off, limit {TOLERANCE_PS:.0f} ps")
        return 1
    print(f"SLACK CORRELATION PASS: post-CTS is {gap:+.1f} ps from sign-off, limit {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
