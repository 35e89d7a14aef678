#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py    Routed ECO nets spliced into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import sys


class SpliceError(Exception):
    pass


def net_statements(path):
    """Lines before NETS, each net's statement by name, and the lines after"""
    with open(path) as text:
        lines = text.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        raise SpliceError(f"{path}: no NETS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        raise SpliceError(f"{path}: NETS has no END")
    order = []
    nets = {}
    current = None
    for line in lines[start + 1:end]:
        words = line.split()
        if current is None:
            if not words or words[0] != "-":
                raise SpliceError(f"{path}: unparsed line in NETS: {line.strip()}")
            current = words[1]
            nets[current] = []
            order.append(current)
        nets[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current} has no end")
    return lines[:start + 1], order, nets, lines[end:]


def main():
    parser = argparse.ArgumentParser(description="Replace the NETS statements of the ECO's nets by the routed ones.")
    parser.add_argument("patched", help="patched DEF, the ECO's nets without wires")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("nets", help="file of the ECO's net names, one a line")
    parser.add_argument("out", help="DEF to write")
    args = parser.parse_args()

    try:
        with open(args.nets) as text:
            wanted = [line.strip() for line in text if line.strip()]
        if not wanted:
            raise SpliceError(f"{args.nets} names no net")
        head, order, nets, tail = net_statements(args.patched)
        _, _, routed, _ = net_statements(args.routed)
        escaped = {name.replace("\\", ""): name for name in order}
        for name in wanted:
            key = escaped.get(name, name)
            if key not in nets:
                raise SpliceError(f"{name} is not in {args.patched}")
            if key not in routed:
                raise SpliceError(f"{name} is not among the routed nets of {args.routed}")
            nets[key] = routed[key]
        with open(args.out, "w") as out:
            out.writelines(head)
            for name in order:
                out.writelines(nets[name])
            out.writelines(tail)
    except (SpliceError, OSError) as fault:
        print(f"SPLICE FAIL: {fault}")
        return 1
    print(f"SPLICE: {len(wanted)} nets of {args.routed} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
