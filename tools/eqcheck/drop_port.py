#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_port.py    Turns a top-level output of a netlist into a wire
# ----------------------------------------------------------------------------
"""Usage: drop_port.py PORT NETLIST_IN NETLIST_OUT (top module segrel_lir)."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    port, source, target = sys.argv[1:]
    text = open(source).read()
    match = re.search(r"\bmodule\s+segrel_lir\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit("drop_port: no module segrel_lir in " + source)
    ports = [name.strip() for name in match.group(1).split(",")]
    if port not in ports:
        sys.exit("drop_port: segrel_lir has no port " + port)
    header = "module segrel_lir (" + ",\n    ".join(name for name in ports if name != port) + ");"
    body = text[match.end():]
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda found: "wire " + (found.group(1) or "") + port + ";", body, count=1)
    if count != 1:
        sys.exit("drop_port: no output declaration of " + port)
    open(target, "w").write(text[:match.start()] + header + body)


if __name__ == "__main__":
    main()
