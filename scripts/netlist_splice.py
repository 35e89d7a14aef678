#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_splice.py    ECO logic spliced into the base's synthesized netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def plan_pairs(text, name):
    match = re.search(r"^\s*set\s+" + name + r"\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise SpliceError(f"the plan has no {name}")
    words = match.group(1).split()
    if len(words) % 2:
        raise SpliceError(f"{name} of the plan is not in pairs")
    return list(zip(words[0::2], words[1::2]))


def read_logic(path, module):
    """Ports and gates of the mapped module: (master, name, {pin: net})"""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SpliceError(f"{path} has no module {module}")
    body = match.group(2)
    gates = []
    for master, name, pins in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);",
                                         body, re.M):
        if master in ("input", "output", "wire"):
            continue
        gates.append((master, name, dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins))))
    cells = len(re.findall(r"^\s*[A-Z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s", body, re.M))
    if not gates or len(gates) != cells:
        raise SpliceError(f"read {len(gates)} gates of {cells} cells in {path}")
    return gates


def net_name(eco, net):
    return re.sub(r"[^A-Za-z0-9]+", "_", f"{eco}_{net}").strip("_")


def main():
    parser = argparse.ArgumentParser(description="Splice an ECO's mapped logic into the base netlist at the plan's registers.")
    parser.add_argument("base", help="synthesized netlist of the base")
    parser.add_argument("logic", help="mapped netlist of the ECO's module")
    parser.add_argument("plan", help="the ECO's plan (eco/ECO_plan.tcl)")
    parser.add_argument("out", help="netlist to write")
    args = parser.parse_args()

    try:
        with open(args.plan) as text:
            plan = text.read()
        eco = re.search(r"^\s*set\s+eco_name\s+(\S+)", plan, re.M).group(1)
        module = re.search(r"^\s*set\s+eco_module\s+(\S+)", plan, re.M).group(1)
        inputs = plan_pairs(plan, "eco_inputs")
        outputs = plan_pairs(plan, "eco_outputs")
        gates = read_logic(args.logic, module)
        with open(args.base) as text:
            netlist = text.read()

        # The D net of each register, found by its RTL name
        def data_net(register):
            pattern = re.compile(r"^\s*\S+\s+\\" + re.escape(register) + r"\$\S*\s*\((.*?)\);", re.M | re.S)
            found = pattern.findall(netlist)
            if len(found) != 1:
                raise SpliceError(f"register {register} matches {len(found)} cells")
            match = re.search(r"\.D\(\s*([^()\s]+)\s*\)", found[0])
            if not match:
                raise SpliceError(f"register {register} has no D connection")
            return match.group(1)

        port_net = {port: data_net(register) for port, register in inputs}
        for port, register in outputs:
            new = net_name(eco, port)
            pattern = re.compile(r"(^\s*\S+\s+\\" + re.escape(register) + r"\$\S*\s*\(.*?\.D\()\s*[^()\s]+\s*(\))",
                                 re.M | re.S)
            netlist, count = pattern.subn(lambda m: m.group(1) + new + m.group(2), netlist)
            if count != 1:
                raise SpliceError(f"register {register}: {count} D pins rewired")
            port_net[port] = new

        wires = set()
        lines = []
        for master, name, pins in gates:
            connections = []
            for pin, net in pins.items():
                if net not in port_net:
                    port_net[net] = net_name(eco, net)
                wires.add(port_net[net])
                connections.append(f".{pin}({port_net[net]})")
            lines.append(f"  {master} {net_name(eco, name)} ({', '.join(connections)});")
        declared = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+);", netlist, re.M))
        new_wires = sorted(w for w in wires if w not in declared and not w.startswith("\\"))
        block = ("  // " + eco + ": " + module + " from its own synthesis, at the plan's registers\n"
                 + "".join(f"  wire {w};\n" for w in new_wires) + "\n".join(lines) + "\n")
        end = netlist.rfind("endmodule")
        if end < 0:
            raise SpliceError(f"{args.base} has no endmodule")
        netlist = netlist[:end] + block + netlist[end:]
        with open(args.out, "w") as out:
            out.write(netlist)
    except (SpliceError, OSError, AttributeError) as fault:
        print(f"NETLIST SPLICE FAIL: {fault}")
        return 1
    print(f"NETLIST SPLICE: {len(gates)} gates of {module} into {args.out}, {len(outputs)} registers rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
