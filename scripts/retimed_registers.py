#!/usr/bin/env python3
import argparse
import json
import re
import sys


def net_bit(module, name):
    nets = module["netnames"]
    if name in nets:
        return nets[name]["bits"][0]
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match and match.group(1) in nets:
        net = nets[match.group(1)]
        index = int(match.group(2)) - net.get("offset", 0)
        if 0 <= index < len(net["bits"]):
            return net["bits"][index]
    return None


def is_register(modules, module_name, name):
    module = modules[module_name]
    bit = net_bit(module, name)
    if bit is None or isinstance(bit, str):
        return False
    found = driver(module, bit)
    if found is None:
        return False
    cell_name, cell_type, port, index = found
    if cell_type.startswith("tps") and cell_type in modules:
        width = len(modules[cell_type]["netnames"][port]["bits"])
        return is_register(modules, cell_type, port if width == 1 else f"{port}[{index}]")
    if cell_type in ("$buf", "$pos"):
        source = modules[module_name]["cells"][cell_name]["connections"]["A"][index]
        return any(cell["type"].startswith("$") and "dff" in cell["type"] and source in cell["connections"].get("Q", [])
                   for cell in module["cells"].values())
    return cell_type.startswith("$") and "dff" in cell_type


def driver(module, bit):
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output" and bit in bits:
                return cell_name, cell["type"], port, bits.index(bit)
    return None


# What took the place of one register bit in the mapped netlist. A bit that a unit's output port carries is
# followed into that unit, since sign-off names a port register by the net it drives.
def cause(modules, module_name, name):
    module = modules[module_name]
    bit = net_bit(module, name)
    if bit is None:
        return "removed", "no net left in the mapped netlist"
    if isinstance(bit, str):
        return "constant", f"tied to {bit}"
    found = driver(module, bit)
    if found is None:
        return None, "undriven"
    cell_name, cell_type, port, index = found
    if cell_type.startswith("tps") and cell_type in modules:
        width = len(modules[cell_type]["netnames"][port]["bits"])
        return cause(modules, cell_type, port if width == 1 else f"{port}[{index}]")
    if cell_type.startswith("sg13g2_") and "df" in cell_type:
        if cell_name.split("$")[0] == name:
            return None, "has a flop of its own"
        return "merged", "same next state as " + cell_name.split("$")[0]
    return None, f"driven by {cell_type}"


# Takes the RTL registers that sign-off's RTL match found without a partner ('only in the RTL' lines of its
# points.txt) and prints each with what took its place in the netlist that flow/synth.tcl wrote with REGISTER_MAP
# set. A register of no known cause stops the script, so that no list is written with one left unexplained.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="REGISTER_MAP folder of a run of flow/synth.tcl")
    parser.add_argument("points", help="points.txt of sign-off's RTL match")
    parser.add_argument("--top", default="tpscan")
    args = parser.parse_args()
    with open(f"{args.folder}/rtl.json") as handle:
        rtl = json.load(handle)["modules"]
    with open(f"{args.folder}/mapped.json") as handle:
        modules = json.load(handle)["modules"]
    with open(args.points) as handle:
        names = sorted({line.split()[-1] for line in handle if line.startswith("only in the RTL")})
    if not names:
        sys.exit("retimed_registers: no 'only in the RTL' line in " + args.points)

    unexplained = []
    for full_name in names:
        *path, register = full_name.split(".")
        module_name = args.top
        for instance in path:
            cell = modules[module_name]["cells"].get(instance)
            if cell is None:
                sys.exit(f"retimed_registers: no instance {instance} in {module_name} for {full_name}")
            module_name = cell["type"]
        if not is_register(rtl, module_name, register):
            unexplained.append(f"{full_name}: not a register of the RTL")
            continue
        kind, text = cause(modules, module_name, register)
        if kind is None:
            unexplained.append(f"{full_name}: {text}")
        else:
            print(f"{full_name}\t{kind}\t{text}")
    if unexplained:
        sys.exit("retimed_registers: no known cause for\n  " + "\n  ".join(unexplained))


if __name__ == "__main__":
    main()
