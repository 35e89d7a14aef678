#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_sources.py    Sources and defines of a design file
# ----------------------------------------------------------------------------
"""Print the RTL of a design file for synthesis or for content hashing.

--list   a file list: one +define+NAME[=VALUE] line for each define, then
         the files in the design file's order
--files  the committed files that the sources derive from, for the build's
         content hash: an ECO's patched copy (build/eco_sources/ECO/...) is
         named by its original under rtl/ and the ECO's RTL patch
"""

import argparse
import json
import os
import re
import sys


def fail(text):
    print(f"design_sources: {text}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--list", action="store_true")
    group.add_argument("--files", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    files = design.get("files")
    defines = design.get("defines") or []
    if not files:
        fail(f"{args.design} names no files")
    for define in defines:
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(=\S+)?", str(define)):
            fail(f"{args.design}: define '{define}' is not NAME or NAME=VALUE")

    if args.list:
        for define in defines:
            print(f"+define+{define}")
        for name in files:
            print(name)
        return

    inputs = []
    for name in files:
        match = re.fullmatch(r"build/eco_sources/([^/]+)/(rtl/.+)", name)
        if match:
            eco, original = match.groups()
            patch = f"eco/{eco}_rtl.patch"
            if not os.path.exists(patch):
                fail(f"{name}: the ECO {eco} has no RTL patch {patch}")
            inputs.append(patch)
            if os.path.exists(original):
                inputs.append(original)
        elif name.startswith("build/"):
            fail(f"{name} is a build product that no committed file names")
        else:
            inputs.append(name)
    inputs.append(args.design)
    for name in dict.fromkeys(inputs):
        print(name)


if __name__ == "__main__":
    main()
