#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_compare.py    Abstracts and Liberty names of every configuration
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys


class AbstractError(Exception):
    pass


def macro_names(path):
    with open(path) as lef:
        return [line.split()[1] for line in lef if line.startswith("MACRO ") and len(line.split()) > 1]


def read_abstract(path, macro):
    """Size, origin, pin shapes and obstructions of one MACRO, as sets"""
    inside = False
    found = False
    shape = {"size": None, "origin": None, "class": None, "pins": {}, "obs": set()}
    pin = None
    obs = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = found = True
                continue
            if words[:2] == ["END", macro]:
                inside = False
            elif words[0] == "SIZE":
                shape["size"] = (words[1], words[3])
            elif words[0] == "ORIGIN":
                shape["origin"] = (words[1], words[2])
            elif words[0] == "CLASS" and pin is None and not obs:
                shape["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
                shape["pins"][pin] = set()
            elif words[0] == "OBS":
                obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise AbstractError(f"{path}:{number}: a shape before any LAYER")
                item = (layer, words[0], tuple(float(w) for w in words[1:] if w not in (";", "MASK")))
                if obs:
                    shape["obs"].add(item)
                elif pin is not None:
                    shape["pins"][pin].add(item)
                else:
                    raise AbstractError(f"{path}:{number}: a shape outside PIN and OBS")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and obs and len(words) == 1:
                obs = False
                layer = None
    if not found:
        raise AbstractError(f"{path} has no MACRO {macro}")
    if inside:
        raise AbstractError(f"{path}: MACRO {macro} has no END")
    if shape["size"] is None or not shape["pins"]:
        raise AbstractError(f"{path}: MACRO {macro} gives no SIZE or no PIN")
    return shape


GROUP = re.compile(r'^\s*(library|cell)\s*\(\s*"?([^"\s()]+)"?\s*\)\s*\{')


def read_liberty_names(path):
    """The library's name and the names of its cells"""
    library = None
    cells = []
    depth = 0
    with open(path) as lib:
        for line in lib:
            code = re.sub(r"/\*.*?\*/", "", line)
            match = GROUP.match(code)
            if match and match.group(1) == "library" and depth == 0:
                library = match.group(2)
            elif match and match.group(1) == "cell" and depth == 1:
                cells.append(match.group(2))
            depth += code.count("{") - code.count("}")
    if library is None or not cells:
        raise AbstractError(f"{path} gives no library or no cell")
    return library, cells


def read_configuration(folder):
    lefs = sorted(glob.glob(os.path.join(folder, "*.lef")))
    libs = sorted(glob.glob(os.path.join(folder, "*.lib")))
    if len(lefs) != 1:
        raise AbstractError(f"{folder} holds {len(lefs)} abstracts, not one")
    if not libs:
        raise AbstractError(f"{folder} holds no Liberty view")
    names = macro_names(lefs[0])
    if len(names) != 1:
        raise AbstractError(f"{lefs[0]} has {len(names)} MACROs, not one")
    return {"folder": folder, "lef": lefs[0], "macro": names[0],
            "shape": read_abstract(lefs[0], names[0]),
            "libs": {path: read_liberty_names(path) for path in libs}}


def differences(first, second):
    found = []
    for key in ("size", "origin", "class"):
        if first[key] != second[key]:
            found.append(f"{key} {first[key]} against {second[key]}")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in first["pins"] or name not in second["pins"]:
            found.append(f"pin {name} in one abstract only")
        elif first["pins"][name] != second["pins"][name]:
            only_first = sorted(first["pins"][name] - second["pins"][name])
            only_second = sorted(second["pins"][name] - first["pins"][name])
            found.append(f"pin {name} {only_first[:1]} against {only_second[:1]}")
    if first["obs"] != second["obs"]:
        found.append(f"obstructions differ in {len(first['obs'] ^ second['obs'])} shapes")
    return found


def outline(configuration):
    return " x ".join(configuration["shape"]["size"])


def main():
    parser = argparse.ArgumentParser(
        description="Hold configurations of one block name equal in outline, pins and obstructions, "
                    "and give each outline names of its own in LEF and Liberty.")
    parser.add_argument("folders", nargs="+", help="each configuration's committed views")
    args = parser.parse_args()
    if len(args.folders) < 2:
        print("ABSTRACTS FAIL: fewer than two configurations given")
        return 1
    try:
        configurations = [read_configuration(folder) for folder in args.folders]
    except (AbstractError, OSError, ValueError, IndexError) as fault:
        print(f"ABSTRACTS FAIL: cannot compare: {fault}")
        return 1

    failed = 0

    # Each Liberty cell stands for its own folder's macro.
    for configuration in configurations:
        for path, (library, cells) in configuration["libs"].items():
            if cells != [configuration["macro"]]:
                failed += 1
                print(f"FAIL  {path}: cells {cells} in library {library}, "
                      f"the abstract's MACRO is {configuration['macro']}")

    # One macro name, one abstract
    first_of = {}
    for configuration in configurations:
        reference = first_of.setdefault(configuration["macro"], configuration)
        if reference is configuration:
            continue
        found = differences(reference["shape"], configuration["shape"])
        if found:
            failed += 1
            print(f"FAIL  {configuration['lef']}: MACRO {configuration['macro']} as in {reference['lef']}, "
                  f"with {len(found)} differences: " + "; ".join(found[:5]))
        else:
            print(f"PASS  {configuration['lef']}: outline, {len(configuration['shape']['pins'])} pins and "
                  f"{len(configuration['shape']['obs'])} obstructions equal to {reference['lef']}")

    # Names of cells and libraries across outlines
    outlines_of = {}
    for configuration in configurations:
        for path, (library, cells) in configuration["libs"].items():
            for name in [f"library {library}"] + [f"cell {cell}" for cell in cells]:
                outlines_of.setdefault(name, {}).setdefault(outline(configuration), path)
    for name, outlines in sorted(outlines_of.items()):
        if len(outlines) > 1:
            failed += 1
            print(f"FAIL  Liberty {name} stands for {len(outlines)} outlines: "
                  + "; ".join(f"{size} in {path}" for size, path in sorted(outlines.items())))

    names = sorted(first_of)
    if failed:
        print(f"ABSTRACTS FAIL: {failed} faults in {len(configurations)} configurations")
        return 1
    for name in names:
        print(f"PASS  MACRO and Liberty cell {name}: outline {outline(first_of[name])}, "
              f"{sum(c['macro'] == name for c in configurations)} configurations")
    print(f"ABSTRACTS PASS: {len(configurations)} configurations under {len(names)} block names, "
          f"each name with one abstract, {sum(len(c['libs']) for c in configurations)} Liberty views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
