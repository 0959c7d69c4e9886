#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

from netlist import CellLibrary, Netlist, NetlistError, run_tool

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "four_state" / "sce_four_state_tb.sv"
TOP = "sce_four_state_tb"

# OUTPUTS
# Every output of the top is one of these, so a new port cannot go unchecked.
CONTROL = ["in_ready", "out_valid", "out_last", "halo_w_tx_valid", "halo_w_rx_credit",
           "halo_e_tx_valid", "halo_e_rx_credit", "ahb_hreadyout", "ahb_hresp", "ahb_irq"]
QUALIFIED = {"out_data": "out_valid", "halo_w_tx_data": "halo_w_tx_valid", "halo_e_tx_data": "halo_e_tx_valid"}
UNCHECKED = {"ahb_hrdata": "read data, and no read is made",
             "scan_out": "shift data, meaningless with test_mode at 0"}

RESULT = re.compile(r"^FOUR-STATE DONE samples=(\d+) errors=(\d+) clk_cycles=(\d+) fclk_cycles=(\d+)$")
KNOWN_LINE = re.compile(r"^(FOUR-STATE (X|info:|rst_n|frst_n) .*|.*: \$finish called at .*)$")


def check(netlist_path, out, timeout):
    for path in (netlist_path, TESTBENCH):
        if not path.is_file():
            raise NetlistError(f"missing file {path}")
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(netlist_path)
    if netlist.name != "sce":
        raise NetlistError(f"{netlist_path} holds module {netlist.name}, not sce")
    outputs = sorted(name for name, direction in netlist.ports.items() if direction == "output")
    known = set(CONTROL) | set(QUALIFIED) | set(UNCHECKED)
    unclassified = [name for name in outputs if name not in known]
    absent = [name for name in CONTROL if name not in outputs]
    if unclassified:
        raise NetlistError(f"outputs with no rule in this check: {' '.join(unclassified)}")
    if absent:
        raise NetlistError(f"control outputs missing from the netlist: {' '.join(absent)}")

    # SIMULATION
    library = CellLibrary()
    cells = out / "cells.v"
    local_files = library.write_models(netlist.masters(), cells)
    binary = out / "four_state.vvp"
    compile_lines = run_tool(["iverilog", "-g2012", "-o", binary, "-s", TOP, TESTBENCH, cells, *local_files,
                              netlist_path], out / "compile.log", timeout)
    if compile_lines:
        raise NetlistError(f"iverilog reported: {compile_lines[0]} (log {out / 'compile.log'})")
    lines = run_tool(["vvp", "-n", binary], out / "simulation.log", timeout)

    # RESULTS
    result = None
    problems = []
    for line in lines:
        match = RESULT.match(line)
        if match:
            result = [int(value) for value in match.groups()]
        elif line.startswith("FOUR-STATE X"):
            problems.append(line)
        elif not KNOWN_LINE.match(line):
            raise NetlistError(f"unexpected simulator line: {line}")
        if line.startswith("FOUR-STATE"):
            print(line)
    if result is None:
        raise NetlistError(f"the testbench did not finish (log {out / 'simulation.log'})")
    samples, errors, clk_cycles, fclk_cycles = result
    if samples == 0 or clk_cycles < 300 or fclk_cycles < 100:
        raise NetlistError(f"too short a run: {samples} samples, {clk_cycles} clk and {fclk_cycles} fclk cycles")
    print(f"checked at every falling edge from the 8th reset cycle on: {' '.join(CONTROL)}")
    print("checked while their valid is 1: " + " ".join(f"{data} ({valid})" for data, valid in QUALIFIED.items()))
    for name, reason in UNCHECKED.items():
        print(f"not checked: {name}, {reason}")
    print(f"{samples} samples, {errors} unknown, {clk_cycles} clk and {fclk_cycles} fclk cycles")
    return errors == 0 and not problems


def main():
    parser = argparse.ArgumentParser(description="four-state reset test of a gate-level netlist in Icarus")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/sce/checks/four_state"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulator step")
    args = parser.parse_args()

    start = time.time()
    try:
        passed = check(args.netlist, args.out, args.timeout)
    except NetlistError as error:
        print(f"error: {error}")
        passed = False
    print(f"run time {time.time() - start:.0f} s")
    print("FOUR-STATE PASS" if passed else "FOUR-STATE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
