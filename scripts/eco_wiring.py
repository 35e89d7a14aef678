#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wiring.py    Wiring of the nets that an ECO left alone
# ----------------------------------------------------------------------------

import argparse
import sys

from def_splice import SpliceError, net_statements


def wiring(lines):
    # Whitespace aside, the statement as written: connections and routing
    return " ".join(" ".join(lines).split())


def special_section(path):
    with open(path) as text:
        lines = text.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("SPECIALNETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS")), None)
    if start is None or end is None:
        raise SpliceError(f"{path}: no complete SPECIALNETS section")
    return " ".join("".join(lines[start:end]).split())


def main():
    parser = argparse.ArgumentParser(description="Every net but the ECO's keeps its wiring of the base.")
    parser.add_argument("base", help="final DEF of the base")
    parser.add_argument("eco", help="final DEF of the ECO'd layout")
    parser.add_argument("nets", help="file of the ECO's net names, one a line")
    args = parser.parse_args()

    try:
        with open(args.nets) as text:
            patch = {line.strip() for line in text if line.strip()}
        if not patch:
            raise SpliceError(f"{args.nets} names no net")
        _, base_order, base, _ = net_statements(args.base)
        _, eco_order, eco, _ = net_statements(args.eco)
        supplies = special_section(args.base) == special_section(args.eco)
    except (SpliceError, OSError) as fault:
        print(f"ECO WIRING FAIL: cannot compare: {fault}")
        return 1

    plain = {name: name.replace("\\", "") for name in set(base_order) | set(eco_order)}
    others = [name for name in base_order if plain[name] not in patch]
    changed = [name for name in others if name not in eco or wiring(base[name]) != wiring(eco[name])]
    added = [name for name in eco_order if name not in base and plain[name] not in patch]
    touched = [name for name in eco_order if plain[name] in patch]
    print(f"{args.eco}: {len(others) - len(changed)} of {len(others)} other nets as in {args.base}, "
          f"{len(touched)} ECO nets, supply wiring {'equal' if supplies else 'changed'}")
    faults = []
    if changed:
        faults.append(f"{len(changed)} other nets changed: {' '.join(plain[n] for n in changed[:8])}")
    if added:
        faults.append(f"{len(added)} nets outside the ECO's list added: {' '.join(plain[n] for n in added[:8])}")
    if len(touched) != len(patch):
        faults.append(f"{len(patch) - len(touched)} of the ECO's {len(patch)} nets missing")
    if not supplies:
        faults.append("the supply wiring differs")
    if faults:
        print("ECO WIRING FAIL: " + "; ".join(faults))
        return 1
    print(f"ECO WIRING PASS: {len(others)} other nets and the supplies keep their wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
