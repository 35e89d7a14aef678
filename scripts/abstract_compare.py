#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_compare.py    LEF abstracts compared by outline, pins and obstructions
# ----------------------------------------------------------------------------

import argparse
import sys


class AbstractError(Exception):
    pass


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


def differences(first, second):
    found = []
    for key in ("size", "origin", "class"):
        if first[key] != second[key]:
            found.append(f"{key} {first[key]} against {second[key]}")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in first["pins"] or name not in second["pins"]:
            found.append(f"pin {name} in one abstract only")
        elif first["pins"][name] != second["pins"][name]:
            found.append(f"pin {name} {sorted(first['pins'][name])} against {sorted(second['pins'][name])}")
    if first["obs"] != second["obs"]:
        found.append(f"obstructions differ in {len(first['obs'] ^ second['obs'])} shapes")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold LEF abstracts equal in outline, pins and obstructions.")
    parser.add_argument("--macro", default="segrel_lir")
    parser.add_argument("lefs", nargs="+", help="abstracts; each is compared with the first")
    args = parser.parse_args()
    if len(args.lefs) < 2:
        print("ABSTRACTS FAIL: fewer than two abstracts given")
        return 1
    try:
        shapes = [read_abstract(path, args.macro) for path in args.lefs]
    except (AbstractError, OSError, ValueError, IndexError) as fault:
        print(f"ABSTRACTS FAIL: cannot compare: {fault}")
        return 1
    failed = 0
    for path, shape in zip(args.lefs[1:], shapes[1:]):
        found = differences(shapes[0], shape)
        if found:
            failed += 1
            print(f"FAIL  {path}: {len(found)} differences from {args.lefs[0]}: " + "; ".join(found[:5]))
        else:
            print(f"PASS  {path}: outline, {len(shape['pins'])} pins and {len(shape['obs'])} obstructions "
                  f"equal to {args.lefs[0]}")
    if failed:
        print(f"ABSTRACTS FAIL: {failed} of {len(args.lefs) - 1} differ")
        return 1
    print(f"ABSTRACTS PASS: {len(args.lefs)} abstracts equal by shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
