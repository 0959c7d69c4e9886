#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

from netlist import (BUFFER, INVERTER, REGISTER, SCAN_FLOP, CLOCK_GATE, CellLibrary, Connectivity, Netlist,
                     NetlistError, run_tool)

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan" / "sce_scan_tb.sv"
TOP = "sce_scan_tb"
CHAIN_CLOCKS = ["clk"] * 7 + ["fclk"]
PATTERN_BITS = 96
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?(_reg)?($|\$)")
RECORD_LINE = re.compile(r"^[01xz]{8}$")
FINISH_LINE = re.compile(r"^\S+: \$finish called at \d+ \(1ps\)$")


# CHAIN TRACING
def scan_targets(connectivity, bit, inverters=0, buffers=0, depth=0):
    """Scan inputs and output ports that a bit reaches through buffers and inverters."""
    if depth > 32:
        raise NetlistError(f"buffer loop behind {bit}")
    netlist = connectivity.netlist
    targets = []
    if netlist.ports.get(bit.split("[")[0]) == "output":
        targets.append(("port", bit, inverters, buffers))
    for alias in connectivity.aliases.get(bit, []):
        targets += scan_targets(connectivity, alias, inverters, buffers, depth + 1)
    for index, pin in connectivity.loads.get(bit, []):
        master = netlist.instances[index][0]
        if SCAN_FLOP.match(master) and pin == "SI":
            targets.append(("flop", index, inverters, buffers))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = connectivity.pin_bit(index, "Y")
            if output is not None:
                inverting = 1 if INVERTER.match(master) else 0
                targets += scan_targets(connectivity, output, inverters + inverting, buffers + 1 - inverting,
                                        depth + 1)
    return targets


def trace_chain(connectivity, chain):
    netlist = connectivity.netlist
    bit = f"scan_in[{chain}]"
    if netlist.ports.get("scan_in") != "input" or bit not in netlist.port_bits("scan_in"):
        raise NetlistError(f"chain {chain}: no port {bit}")
    stages = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        targets = [target for target in scan_targets(connectivity, bit) if target[0] == "flop" or
                   target[1].startswith("scan_out[")]
        here = netlist.instances[stages[-1]][1] if stages else bit
        if not targets:
            raise NetlistError(f"chain {chain}: {here} reaches no scan input and no scan_out")
        if len(targets) > 1:
            names = [netlist.instances[target[1]][1] if target[0] == "flop" else target[1] for target in targets]
            raise NetlistError(f"chain {chain}: {here} reaches {len(targets)} scan inputs: {' '.join(names[:4])}")
        kind, target, inverting, buffering = targets[0]
        inverters += inverting
        buffers += buffering
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain}: {here} drives {target}")
            return stages, inverters, buffers
        if target in seen:
            raise NetlistError(f"chain {chain}: loop back to {netlist.instances[target][1]}")
        seen.add(target)
        stages.append(target)
        inverters += 1
        bit = connectivity.pin_bit(target, "QN")
        if bit is None:
            raise NetlistError(f"chain {chain}: {netlist.instances[target][1]} has no net on QN")


def structure_problems(connectivity, chains):
    """Registers off the chains or on two, chain flops on the wrong clock or
    scan enable, and chains that end on a synchronizer's first stage. Clock
    gates must also take scan_en on SE, so shift reaches every flop."""
    netlist = connectivity.netlist
    problems = {chain: [] for chain in range(len(chains))}
    general = []
    owner = {}
    for chain, (stages, _, _) in enumerate(chains):
        last = netlist.instances[stages[-1]][1] if stages else ""
        if FIRST_STAGE.search(last):
            problems[chain].append(f"the chain ends on the synchronizer first stage {last}")
        for index in stages:
            if index in owner:
                general.append(f"{netlist.instances[index][1]} is on chains {owner[index]} and {chain}")
            owner[index] = chain
            clock = connectivity.root(connectivity.pin_bit(index, "CLK") or "") or "no port"
            if clock != CHAIN_CLOCKS[chain]:
                problems[chain].append(f"{netlist.instances[index][1]} is clocked from {clock}")
            enable = connectivity.root(connectivity.pin_bit(index, "SE") or "", through_gates=False) or "no port"
            if enable != "scan_en":
                problems[chain].append(f"{netlist.instances[index][1]} has SE from {enable}")

    registers = [index for index, (master, _, _) in enumerate(netlist.instances) if REGISTER.match(master)]
    for index in registers:
        master, name, _ = netlist.instances[index]
        if not SCAN_FLOP.match(master):
            general.append(f"{name} is a {master}, not a scan flop")
        elif index not in owner:
            general.append(f"{name} is on no chain")
    for index, (master, name, _) in enumerate(netlist.instances):
        if CLOCK_GATE.match(master):
            enable = connectivity.root(connectivity.pin_bit(index, "SE") or "", through_gates=False) or "no port"
            if enable != "scan_en":
                general.append(f"clock gate {name} has SE from {enable}")
    return problems, general, len(registers)


# SIMULATION
def pattern(chain):
    generator = random.Random(4099 + chain)
    bits = [generator.getrandbits(1) for _ in range(PATTERN_BITS)]
    text = "".join(str(bit) for bit in bits)
    if not all(piece in text for piece in ("00", "11", "01", "10")):
        raise NetlistError(f"chain {chain}: the pattern lacks a value or a transition")
    return bits


def simulate(netlist_path, netlist, chains, broken, out, timeout):
    """Shifts every chain at once. A broken chain's scan_in gets its pattern
    too, but its scan_out is not compared."""
    cycles = max(len(stages) for stages, _, _ in chains) + PATTERN_BITS
    patterns = [pattern(chain) for chain in range(len(chains))]
    stimulus = out / "stimulus.txt"
    with open(stimulus, "w") as file:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < PATTERN_BITS else 0 for chain in range(len(chains))]
            file.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    library = CellLibrary()
    cells = out / "cells.v"
    local_files = library.write_models(netlist.masters(), cells)
    binary = out / "scan.vvp"
    compile_lines = run_tool(["iverilog", "-g2012", "-o", binary, "-s", TOP, TESTBENCH, cells, *local_files,
                              netlist_path], out / "compile.log", timeout)
    if compile_lines:
        raise NetlistError(f"iverilog reported: {compile_lines[0]} (log {out / 'compile.log'})")
    record = out / "record.txt"
    record.unlink(missing_ok=True)
    lines = run_tool(["vvp", "-n", binary, f"+stimulus={stimulus}", f"+record={record}", f"+cycles={cycles}"],
                     out / "simulation.log", timeout)
    for line in lines:
        if not (line == f"SCAN TB DONE cycles={cycles}" or FINISH_LINE.match(line)):
            raise NetlistError(f"unexpected simulator line: {line}")
    if f"SCAN TB DONE cycles={cycles}" not in lines:
        raise NetlistError(f"the testbench did not finish (log {out / 'simulation.log'})")
    if not record.is_file():
        raise NetlistError("the testbench wrote no record")
    recorded = record.read_text().splitlines()
    if len(recorded) != cycles + 1 or recorded[-1] != "end":
        raise NetlistError(f"the record holds {len(recorded)} lines, not {cycles} and an end")
    for number, line in enumerate(recorded[:-1]):
        if not RECORD_LINE.match(line):
            raise NetlistError(f"record line {number + 1} cannot be read: {line}")

    # Bit b applied before edge k leaves the last of L stages after edge k + L - 1.
    results = []
    for chain, (stages, inverters, _) in enumerate(chains):
        if chain in broken:
            results.append([])
            continue
        length = len(stages)
        flip = inverters % 2
        column = 7 - chain
        outputs = [line[column] for line in recorded[:-1]]
        problems = []
        early = [cycle for cycle in range(length - 1) if outputs[cycle] != "x"]
        if early:
            problems.append(f"scan_out[{chain}] known {length - 1 - early[0]} cycles before the first bit is due")
        wrong = []
        for position, bit in enumerate(patterns[chain]):
            cycle = length - 1 + position
            if outputs[cycle] != str(bit ^ flip):
                wrong.append((position, cycle, outputs[cycle], bit ^ flip))
        if wrong:
            position, cycle, seen, expected = wrong[0]
            problems.append(f"{len(wrong)} of {PATTERN_BITS} bits wrong, first bit {position} at cycle {cycle}: "
                            f"{seen} for {expected}")
        results.append(problems)
    return results, cycles


def check(netlist_path, out, timeout):
    for path in (netlist_path, TESTBENCH):
        if not path.is_file():
            raise NetlistError(f"missing file {path}")
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(netlist_path)
    if netlist.name != "sce":
        raise NetlistError(f"{netlist_path} holds module {netlist.name}, not sce")
    ports = netlist.port_bits("scan_out") if "scan_out" in netlist.ports else []
    if len(ports) != len(CHAIN_CLOCKS):
        raise NetlistError(f"the netlist has {len(ports)} scan_out bits, not {len(CHAIN_CLOCKS)}")
    connectivity = Connectivity(netlist, CellLibrary())

    chains = []
    broken = {}
    for chain in range(len(CHAIN_CLOCKS)):
        try:
            chains.append(trace_chain(connectivity, chain))
        except NetlistError as error:
            broken[chain] = str(error)
            chains.append(([], 0, 0))
    problems, general, registers = structure_problems(connectivity, chains)
    results, cycles = simulate(netlist_path, netlist, chains, broken, out, timeout)

    passed = not general
    for chain, (stages, inverters, buffers) in enumerate(chains):
        if chain in broken:
            print(f"chain {chain} on {CHAIN_CLOCKS[chain]}: broken, FAIL")
            print(f"  {broken[chain]}")
            passed = False
            continue
        chain_problems = problems[chain] + results[chain]
        flops = len(stages)
        polarity = "inverted" if inverters % 2 else "true"
        state = "FAIL" if chain_problems else "PASS"
        print(f"chain {chain} on {CHAIN_CLOCKS[chain]}: length {flops}, inversions {inverters} "
              f"({flops} flops, {inverters - flops} inverters), {buffers} buffers, out {polarity}, {state}")
        for problem in chain_problems[:5]:
            print(f"  {problem}")
        if len(chain_problems) > 5:
            print(f"  and {len(chain_problems) - 5} more")
        passed = passed and not chain_problems
    for problem in general[:10]:
        print(f"error: {problem}")
    if len(general) > 10:
        print(f"error: and {len(general) - 10} more")
    on_chains = sum(len(stages) for stages, _, _ in chains)
    print(f"registers {registers}, on chains {on_chains}, shift cycles {cycles}, pattern {PATTERN_BITS} bits a chain")
    return passed


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift simulation of a gate-level netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/sce/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulator step")
    args = parser.parse_args()

    start = time.time()
    try:
        passed = check(args.netlist, args.out, args.timeout)
    except NetlistError as error:
        print(f"error: {error}")
        passed = False
    print(f"run time {time.time() - start:.0f} s")
    print("SCAN PASS" if passed else "SCAN FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
