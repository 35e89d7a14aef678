#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_top.py    Signed-off GDS, netlist and SPEF under a new top name
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


class RenameError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise RenameError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def rename_gds(source, target, old, new):
    if not os.path.isfile(source):
        raise RenameError(f"missing {source}")
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise RenameError(f"{source} has the top cells {tops}, not {old} alone")
    if layout.cell(new) is not None:
        raise RenameError(f"{source} already has a cell {new}")
    layout.cell(old).name = new
    layout.write(target)
    return f"{target}: top cell {new}, {layout.cells()} cells"


# Only the named lines may change, each exactly once, so the renamed file is
# held line for line against its source after writing.
def rename_lines(source, target, pattern, replacement, new):
    text = read_text(source)
    if re.search(rf"\b{new}\b", text):
        raise RenameError(f"{source} already names {new}")
    renamed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise RenameError(f"{source} has {count} lines that match {pattern}, not one")
    with open(target, "w") as handle:
        handle.write(renamed)
    before = text.split("\n")
    after = read_text(target).split("\n")
    changed = [number for number, (first, second) in enumerate(zip(before, after), 1) if first != second]
    if len(before) != len(after) or len(changed) != 1:
        raise RenameError(f"{target} differs from {source} in {len(changed)} lines, not one")
    return f"{target}: line {changed[0]} renamed, {len(after)} lines"


def main():
    parser = argparse.ArgumentParser(description="Copy the signed-off GDS, netlist and SPEF with the top renamed.")
    parser.add_argument("--old", required=True, help="name under which the block was signed off")
    parser.add_argument("--new", required=True, help="name under which it is handed off")
    parser.add_argument("--gds", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--spef", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()
    if not re.fullmatch(r"\w+", args.old) or not re.fullmatch(r"\w+", args.new) or args.old == args.new:
        print(f"RENAME FAIL: cannot rename {args.old} to {args.new}")
        return 1
    try:
        done = []
        if args.gds:
            done.append(rename_gds(*args.gds, args.old, args.new))
        if args.netlist:
            done.append(rename_lines(*args.netlist, rf"^module\s+{args.old}\b", f"module {args.new}", args.new))
        if args.spef:
            done.append(rename_lines(*args.spef, rf'^\*DESIGN\s+"{args.old}"\s*$', f'*DESIGN "{args.new}"', args.new))
    except (RenameError, OSError, RuntimeError) as fault:
        print(f"RENAME FAIL: {fault}")
        return 1
    if not done:
        print("RENAME FAIL: no file given")
        return 1
    for line in done:
        print(f"Renamed {line}")
    print(f"RENAME PASS: {len(done)} files renamed from {args.old} to {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
