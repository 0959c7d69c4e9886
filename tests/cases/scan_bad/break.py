#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from netlist import BUFFER, CLOCK_GATE, SCAN_FLOP, CellLibrary, Connectivity, Netlist  # noqa: E402
from scan_shift import trace_chain  # noqa: E402

CHAIN = 3
SWAPPED_STAGES = (100, 200)
CUT_STAGE = 300


def instance_span(text, name):
    """Start and end of an instance statement. write_verilog spells a name
    plain, or escaped with a trailing space."""
    plain = name.lstrip("\\")
    spellings = [re.escape("\\" + plain) + r"\s"] + ([re.escape(plain) + r"(?=[\s(])"] if plain == name else [])
    match = re.search(r"^\s*\w+\s+(?:" + "|".join(spellings) + r")\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"break: cannot find instance {name}")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"break: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def net_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    netlist = Netlist(source)
    connectivity = Connectivity(netlist, CellLibrary())

    # SCAN INPUTS OF TWO STAGES SWAPPED
    # The chain skips the stages between them, which close into a loop.
    stages, _, _ = trace_chain(connectivity, CHAIN)
    first, second = (stages[position] for position in SWAPPED_STAGES)
    first_name, second_name = netlist.instances[first][1], netlist.instances[second][1]
    first_si = connectivity.pin_bit(first, "SI")
    second_si = connectivity.pin_bit(second, "SI")
    swapped = set_pin(text, first_name, "SI", net_text(second_si))
    swapped = set_pin(swapped, second_name, "SI", net_text(first_si))
    (out / "swapped_si.v").write_text(swapped)
    print(f"swapped_si: SI of {first_name} and {second_name} (chain {CHAIN}, stages {SWAPPED_STAGES}) swapped")

    # SCAN INPUT CUT
    cut_name = netlist.instances[stages[CUT_STAGE]][1]
    (out / "cut_si.v").write_text(set_pin(text, cut_name, "SI", "1'b0"))
    print(f"cut_si: SI of {cut_name} (chain {CHAIN}, stage {CUT_STAGE}) tied low")

    # CLOCK GATE CLOSED IN SHIFT
    # SE of the first clock gate that clocks scan flops is tied low, so its
    # flops shift only when the functional enable happens to be high.
    for index, (master, name, _) in enumerate(netlist.instances):
        if not CLOCK_GATE.match(master):
            continue
        pending = [connectivity.pin_bit(index, "GCLK")]
        flops = 0
        while pending:
            bit = pending.pop()
            for load, pin in connectivity.loads.get(bit, []):
                load_master = netlist.instances[load][0]
                if SCAN_FLOP.match(load_master) and pin == "CLK":
                    flops += 1
                elif BUFFER.match(load_master):
                    pending.append(connectivity.pin_bit(load, "Y"))
        if flops:
            closed = set_pin(text, name, "SE", "1'b0")
            (out / "closed_gate.v").write_text(closed)
            print(f"closed_gate: SE of clock gate {name} tied low, {flops} scan flops behind it")
            break
    else:
        raise SystemExit("break: no clock gate drives scan flops")


if __name__ == "__main__":
    main()
