"""Fan-in cones of the registers that a resynthesized netlist adds, written as an edit list.

The list names, for each new register, the gates between it and the registers or module ports
that feed it, and the nets that join them. Register and port names are those of both netlists;
gate and net names are the new netlist's own, so the ECO script gives the gates names of its own
and finds each leaf by its register's output pin in the routed database.
"""

import argparse
import json
import re
import sys

CELL = re.compile(r"^\s+(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*?)\),?$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(")
LIB_PIN = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^{}]*?direction\s*:\s*\"?(\w+)\"?", re.S)


def read_directions(liberty):
    text = open(liberty).read()
    directions = {}
    for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = cell.split(")", 1)[0].strip().strip('"')
        directions[name] = {pin: direction for pin, direction in LIB_PIN.findall(cell)}
    return directions


def read_modules(path):
    modules = {}
    name = None
    cell = None
    for line in open(path):
        match = MODULE.match(line)
        if match:
            name = match.group(1)
            modules[name] = {}
            continue
        if name is None:
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        match = CELL.match(line)
        if match:
            cell = {"master": match.group(1), "pins": {}}
            modules[name][match.group(2)] = cell
            continue
        match = PIN.match(line)
        if match and cell is not None:
            cell["pins"][match.group(1)] = match.group(2).strip()
        if line.strip() == ");":
            cell = None
    return modules


def is_register(master):
    return re.search(r"__(s?df|s?edf|dl)", master) is not None


def register_names(module):
    return {name for name, cell in module.items() if is_register(cell["master"])}


def cone(module, register, directions):
    drivers = {}
    for name, cell in module.items():
        for pin, net in cell["pins"].items():
            if directions[cell["master"]].get(pin) == "output":
                drivers[net] = (name, pin)
    gates = []
    leaves = {}
    seen = set()
    pending = [net for pin, net in module[register]["pins"].items()
               if directions[module[register]["master"]].get(pin) == "input" and pin == "D"]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            leaves[net] = {"kind": "constant" if "'" in net else "port"}
            continue
        name, pin = drivers[net]
        cell = module[name]
        if is_register(cell["master"]):
            leaves[net] = {"kind": "register", "instance": name, "pin": pin}
            continue
        gates.append(name)
        for input_pin, input_net in cell["pins"].items():
            if directions[cell["master"]].get(input_pin) == "input":
                pending.append(input_net)
    return {
        "register": register,
        "register_cell": module[register],
        "gates": {name: module[name] for name in sorted(gates)},
        "leaves": leaves,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    released = read_modules(args.released)
    patched = read_modules(args.patched)
    if set(released) != set(patched):
        sys.exit(f"ECO CONE FAIL: the module lists differ: {sorted(set(released) ^ set(patched))}")

    edits = []
    for module_name in sorted(patched):
        old = register_names(released[module_name])
        new = register_names(patched[module_name])
        if old - new:
            sys.exit(f"ECO CONE FAIL: {module_name} loses registers {sorted(old - new)}")
        for register in sorted(new - old):
            entry = cone(patched[module_name], register, directions)
            entry["module"] = module_name
            edits.append(entry)
            print(f"ECO CONE {module_name} {register}: {len(entry['gates'])} gates, "
                  f"{len(entry['leaves'])} leaves")
    if not edits:
        sys.exit("ECO CONE FAIL: the patched netlist adds no register")
    json.dump(edits, open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
