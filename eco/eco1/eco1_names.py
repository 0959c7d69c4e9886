#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A cell instance in a netlist written by Yosys: master, then the instance
# name, escaped or plain, then its connections.
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def sequential_names(path):
    names = set()
    for master, name in INSTANCE.findall(Path(path).read_text()):
        if SEQUENTIAL.match(master):
            names.add(name[1:] if name.startswith("\\") else name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Compares the register and clock gate names of the ECO's "
                                                 "module netlist, under its instance path, with the full netlist.")
    parser.add_argument("--full", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = args.instance + "."
    full = {name for name in sequential_names(args.full) if name.startswith(prefix)}
    module = {prefix + name for name in sequential_names(args.module)}
    lines = [f"full {len(full)} module {len(module)}"]
    lines += [f"FAIL only in the module: {name}" for name in sorted(module - full)]
    lines += [f"FAIL only in the full netlist: {name}" for name in sorted(full - module)]
    failed = not module or module != full
    if not module:
        lines.append("FAIL the module netlist has no register")
    lines.append("FAIL" if failed else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
