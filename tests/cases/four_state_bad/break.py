#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from netlist import REGISTER, CellLibrary, Connectivity, Netlist  # noqa: E402

PORT = "in_ready"
SYNCHRONIZER = re.compile(r"stage[12]")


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


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.parent.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    netlist = Netlist(source)
    connectivity = Connectivity(netlist, CellLibrary())

    # NEAREST REGISTER BEHIND THE PORT
    # Registers of the reset synchronizers are passed over, so that only the
    # port's own state goes unknown.
    level = [PORT]
    seen = set(level)
    chosen = None
    while level and chosen is None:
        registers = []
        following = []
        for bit in level:
            driver = connectivity.driver(bit)
            if driver is None:
                continue
            if driver[0] == "assign":
                following.append(driver[1])
                continue
            master, name, pins = netlist.instances[driver[0]]
            if REGISTER.match(master):
                if not SYNCHRONIZER.search(name):
                    registers.append(driver[0])
                continue
            directions = connectivity.library.pin_directions(master)
            for pin, bits in pins.items():
                if directions.get(pin) == "input":
                    following += [bit for bit in bits if bit not in seen]
        seen.update(following)
        level = following
        if registers:
            chosen = min(registers)
    if chosen is None:
        raise SystemExit(f"break: no register drives {PORT}")

    # ITS D TIED TO AN UNKNOWN
    master, name, _ = netlist.instances[chosen]
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.D\([^()]*\)", ".D(1'bx)", text[start:end])
    if count != 1:
        raise SystemExit(f"break: {name} has no pin D")
    out.write_text(text[:start] + statement + text[end:])
    print(f"four_state_bad: D of {name} ({master}), the register nearest {PORT}, tied to 1'bx")


if __name__ == "__main__":
    main()
