#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
CHAIN_COUNT = 8
MINIMUM_OVERLAP = 64   # bits compared at the longest delay that the search tries


class FlushError(Exception):
    pass


def read_chains(path):
    positions = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "clock", "flop"]:
            raise FlushError(f"{path} does not start with the chain file header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise FlushError(f"{path}: malformed line {line.strip()!r}")
            positions.setdefault(int(fields[0]), []).append(int(fields[1]))

    if sorted(positions) != list(range(CHAIN_COUNT)):
        raise FlushError(f"{path} lists chains {sorted(positions)}, not 0 to {CHAIN_COUNT - 1}")
    lengths = []
    for chain in range(CHAIN_COUNT):
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            raise FlushError(f"{path}: the positions of chain {chain} are not 0 to n-1")
        lengths.append(len(positions[chain]))
    return lengths


def run(command, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            raise FlushError(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        raise FlushError(f"{command[0]} ended with status {result.returncode} (log {log_path})")
    return time.time() - started


# CELL AND MACRO MODELS
# Yosys turns the Liberty functions into plain Verilog with nonblocking flops, which stay race-free behind a
# zero-delay clock tree. The clock gate has no function in the Liberty file and comes from this folder. The SRAMs
# are not on any chain and are left as empty boxes read from the kit's port lists.
def write_models(netlist, build):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    if not os.path.isfile(liberty):
        raise FlushError(f"no standard cell Liberty at {liberty} (is PDK_ROOT set?)")

    with open(netlist) as stream:
        macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", stream.read(), re.MULTILINE)))
    macro_files = [os.path.join(kit, "sg13g2_sram", "verilog", name + ".v") for name in macros]
    for path in macro_files:
        if not os.path.isfile(path):
            raise FlushError(f"no kit model {path}")

    cells = os.path.join(build, "cells.v")
    srams = os.path.join(build, "srams.v")
    script = [f"read_liberty -ignore_miss_func {liberty}", f"write_verilog -noattr {cells}", "design -reset"]
    if macro_files:
        script += ["read_verilog -lib -DFUNCTIONAL " + " ".join(macro_files), f"write_verilog -noattr -blackboxes {srams}"]
    else:
        open(srams, "w").close()
    seconds = run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(build, "models.log"))
    return [cells, srams, os.path.join(HERE, "sg13g2_slgcp_1.v")], seconds


def compare(sent, seen, cycles):
    """First delay at which seen repeats sent, and whether it came back inverted."""
    for delay in range(cycles - MINIMUM_OVERLAP + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((seen >> delay) ^ sent) & mask
        if difference == 0:
            return delay, False
        if difference == mask:
            return delay, True
    return None, False


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a tpscan netlist.")
    parser.add_argument("netlist", help="stitched Verilog netlist (place.v or final.v)")
    parser.add_argument("chains", help="chain file written by the scan stitching")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_flush"), help="work folder")
    parser.add_argument("--margin", type=int, default=1024, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        raise FlushError(f"no netlist {netlist}")
    if arguments.margin < MINIMUM_OVERLAP:
        raise FlushError(f"the margin must be at least {MINIMUM_OVERLAP} bits")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise FlushError(f"{tool} is not installed")

    lengths = read_chains(arguments.chains)
    cycles = max(lengths) + arguments.margin

    # PATTERN
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    pattern_file = os.path.join(build, "pattern.hex")
    with open(pattern_file, "w") as stream:
        stream.writelines(f"{value:02x}\n" for value in pattern)

    # BUILD
    models, model_seconds = write_models(netlist, build)
    objects = os.path.join(build, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_scan_flush", "--Mdir", objects, "-o", "Vtb_scan_flush",
               os.path.join(HERE, "tb_scan_flush.sv"), *models, netlist]
    build_seconds = run(command, os.path.join(build, "verilator.log"))

    # SIMULATION
    result_file = os.path.join(build, "observed.hex")
    if os.path.exists(result_file):
        os.remove(result_file)
    simulation_log = os.path.join(build, "simulation.log")
    simulation_seconds = run([os.path.join(objects, "Vtb_scan_flush"), f"+cycles={cycles}", f"+pattern={pattern_file}",
                              f"+result={result_file}"], simulation_log)
    with open(simulation_log) as stream:
        if "shift done" not in stream.read():
            raise FlushError(f"the simulation stopped before the end of the shift (log {simulation_log})")
    with open(result_file) as stream:
        observed = [int(word, 16) for line in stream if not line.startswith("//") for word in line.split()]
    if len(observed) != cycles:
        raise FlushError(f"{result_file} holds {len(observed)} samples instead of {cycles}")

    # CHECK
    print(f"netlist {netlist}")
    print(f"chains  {os.path.abspath(arguments.chains)}")
    print(f"{cycles} shift cycles, seed {arguments.seed}")
    print(f"{'chain':>5} {'expected':>8} {'found':>14}  result")
    passed = True
    for chain, expected in enumerate(lengths):
        sent = sum(((value >> chain) & 1) << k for k, value in enumerate(pattern))
        seen = sum(((value >> chain) & 1) << k for k, value in enumerate(observed))
        found, inverted = compare(sent, seen, cycles)
        good = found == expected and not inverted
        passed = passed and good
        shown = "none" if found is None else f"{found} inverted" if inverted else str(found)
        print(f"{chain:>5} {expected:>8} {shown:>14}  {'PASS' if good else 'FAIL'}")
    print(f"models {model_seconds:.0f} s, verilator {build_seconds:.0f} s, simulation {simulation_seconds:.1f} s")
    print(f"SCAN FLUSH {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FlushError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
