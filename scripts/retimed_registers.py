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


# State machines that synthesis re-encoded, from the FSM_RECODE lines of the mapped run's log: (module, register).
def recoded_machines(log_name):
    machines = set()
    with open(log_name) as handle:
        for line in handle:
            match = re.match(r"Recoding FSM `\$fsm\$\\(\S+?)\$\d+' from module `\\(\S+)'", line)
            if match:
                machines.add((match.group(2), match.group(1)))
    return machines


# The registers of one RTL module whose outputs the next state of register `name` reads, through the module's
# combinational cells (the RTL's cells after proc and memory_map, before any FSM pass).
def next_state_sources(module, name):
    bit = net_bit(module, name)
    drivers = {}
    flops = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for each in bits:
                    drivers[each] = cell
                    if "dff" in cell["type"]:
                        flops[each] = cell
    flop = flops.get(bit)
    if flop is None:
        return set()
    seen, stack, sources = set(), [b for port, bits in flop["connections"].items()
                                   if flop["port_directions"].get(port) == "input" for b in bits], set()
    while stack:
        each = stack.pop()
        if each in seen or isinstance(each, str):
            continue
        seen.add(each)
        if each in flops:
            sources.add(each)
            continue
        cell = drivers.get(each)
        if cell is None:
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                stack.extend(bits)
    names = set()
    for net_name, net in module["netnames"].items():
        if any(b in sources for b in net["bits"]):
            names.add(net_name)
    return names


# A register with a flop of its own whose match failed: recoded when synthesis re-encoded its state machine, or
# when its next state reads such a state register of the same module.
def recoded_cause(rtl, machines, module_name, register):
    base = re.sub(r"\[\d+\]$", "", register)
    if (module_name, base) in machines:
        return "recoded", "state machine re-encoded by synthesis (FSM_RECODE in the register map's log)"
    for state in sorted(name for module, name in machines if module == module_name):
        if state in next_state_sources(rtl[module_name], register):
            return "recoded", f"next state reads {state}, a state machine re-encoded by synthesis"
    return None, "has a flop of its own"


REASONS = {
    "merged": "synthesis merges registers of the same next state; the flop of the register named on each line serves both",
    "constant": "synthesis ties registers of constant next state to that constant",
    "removed": "synthesis removes registers that nothing reads, so that no net of theirs is left",
    "recoded": "synthesis re-encodes state machines one-hot (FSM_RECODE), and a register whose next state reads one "
               "is left without a partner with it",
}


# Takes the RTL registers that sign-off's RTL match found without a partner ('only in the RTL' lines of its
# points.txt) and prints each with what took its place in the netlist that flow/synth.tcl wrote with REGISTER_MAP
# set. A register of no known cause stops the script, so that no list is written with one left unexplained.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="REGISTER_MAP folder of a run of flow/synth.tcl")
    parser.add_argument("points", help="points.txt of sign-off's RTL match")
    parser.add_argument("--top", default="tpscan")
    parser.add_argument("--log", help="full log of the mapped run (default: FOLDER/synth_full.log)")
    parser.add_argument("--toml", action="store_true",
                        help="print [[retimed]] entries of a sign-off configuration, one for each kind of cause")
    args = parser.parse_args()
    with open(f"{args.folder}/rtl.json") as handle:
        rtl = json.load(handle)["modules"]
    with open(f"{args.folder}/mapped.json") as handle:
        modules = json.load(handle)["modules"]
    machines = recoded_machines(args.log or f"{args.folder}/synth_full.log")
    with open(args.points) as handle:
        names = sorted({line.split()[-1] for line in handle if line.startswith("only in the RTL")})
    if not names:
        sys.exit("retimed_registers: no 'only in the RTL' line in " + args.points)

    unexplained, found = [], []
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
        if kind is None and text == "has a flop of its own":
            kind, text = recoded_cause(rtl, machines, module_name, register)
        if kind is None:
            unexplained.append(f"{full_name}: {text}")
        else:
            found.append((full_name, kind, text))
    if unexplained:
        sys.exit("retimed_registers: no known cause for\n  " + "\n  ".join(unexplained))
    if not args.toml:
        for full_name, kind, text in found:
            print(f"{full_name}\t{kind}\t{text}")
        return
    print(f"# Generated by scripts/retimed_registers.py --toml from the register map of make register-map and the points of")
    print(f"# sign-off's RTL match ({len(found)} RTL registers without a partner); each register's cause is on its line.")
    for kind in ("merged", "constant", "removed", "recoded"):
        entries = [(name, text) for name, each, text in found if each == kind]
        if not entries:
            continue
        print("[[retimed]]")
        print("registers = [")
        for name, text in entries:
            print(f'  "{name}",  # {text}')
        print("]")
        print(f'reason = "{REASONS[kind]}"')
        print()


if __name__ == "__main__":
    main()
