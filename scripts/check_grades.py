#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_grades.py    Speed grades agree with the main configuration
# ----------------------------------------------------------------------------

import argparse
import json
import sys
import tomllib
from pathlib import Path

CORE_CLOCK = "core_clk"


def fail(problems):
    for problem in problems:
        print(f"GRADES FAIL: {problem}")
    sys.exit(1)


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail([f"cannot read {path}: {error}"])


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail([f"cannot read {path}: {error}"])


def core_clock(design, path):
    found = [clock for clock in design.get("clocks", []) if clock.get("port") == CORE_CLOCK]
    if len(found) != 1:
        fail([f"{path} has {len(found)} {CORE_CLOCK} entries, not one"])
    return found[0]


# The design file of a grade with its own period and claimed rate taken out
def grade_neutral(design, path):
    neutral = json.loads(json.dumps(design))
    clock = core_clock(neutral, path)
    clock.pop("period_ns", None)
    clock.pop("target_ns", None)
    neutral.get("goal", {}).pop("claimed", None)
    return neutral


def differences(main, other, where=""):
    if isinstance(main, dict) and isinstance(other, dict):
        found = []
        for key in sorted(set(main) | set(other)):
            found += differences(main.get(key), other.get(key), f"{where}.{key}" if where else key)
        return found
    if isinstance(main, list) and isinstance(other, list) and len(main) == len(other):
        found = []
        for index, (left, right) in enumerate(zip(main, other)):
            found += differences(left, right, f"{where}[{index}]")
        return found
    return [] if main == other else [where]


def limits_period(config, path):
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    for include in includes:
        if not include.endswith(".limits.toml"):
            continue
        limits = load_toml(include)
        for clock in limits.get("timing", {}).get("clock", []):
            names = clock.get("name", [])
            names = [names] if isinstance(names, str) else names
            if CORE_CLOCK in names and "func" in clock.get("modes", ["func"]):
                return clock.get("period_ns")
    fail([f"{path} includes no limits file with a functional {CORE_CLOCK} period"])


def check(main_path, config_paths):
    main_design = load_json(main_path)
    main_neutral = grade_neutral(main_design, main_path)
    problems = []
    for path in config_paths:
        config = load_toml(path)
        design_path = config.get("design")
        if not design_path:
            problems.append(f"{path} names no design file")
            continue
        design = load_json(design_path)
        period_ns = core_clock(design, design_path).get("period_ns")
        target_ns = core_clock(design, design_path).get("target_ns")
        if period_ns is None or period_ns != target_ns:
            problems.append(f"{design_path}: {CORE_CLOCK} period {period_ns} ns and target {target_ns} ns differ")
            continue

        for key in differences(main_neutral, grade_neutral(design, design_path)):
            problems.append(f"{design_path} differs from {main_path} at {key}")

        claimed = design.get("goal", {}).get("claimed")
        rate = round(1000.0 / period_ns)
        if claimed != rate:
            problems.append(f"{design_path}: claimed rate {claimed}, one lookup a cycle at {period_ns} ns is {rate}")

        locked = limits_period(config, path)
        if locked != period_ns:
            problems.append(f"{path}: locked {CORE_CLOCK} period {locked} ns, design file {period_ns} ns")

        modes = config.get("mode", [])
        if not modes:
            problems.append(f"{path} has no modes")
        for mode in modes:
            value = mode.get("vars", {}).get("CORE_PERIOD_PS")
            if value is None or float(value) != round(period_ns * 1000.0, 3):
                problems.append(f"{path}: mode {mode.get('name')} sets CORE_PERIOD_PS {value}, "
                                f"design file {period_ns} ns")

        print(f"{path}: {design_path}, {CORE_CLOCK} {period_ns} ns, rate {claimed} M/s, {len(modes)} modes")
    if problems:
        fail(problems)
    print(f"GRADES PASS: {len(config_paths)} configurations agree with {main_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--main", default="design.json", help="design file of the main grade")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the grades")
    arguments = parser.parse_args()
    check(arguments.main, arguments.configs)


if __name__ == "__main__":
    main()
