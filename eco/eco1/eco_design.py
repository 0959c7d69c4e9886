#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Writes the design description of an ECO's patched copy, with its sources named from the project root.")
    parser.add_argument("source", type=Path, help="design.json inside the patched copy")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    root = args.source.parent

    # Sources, the bench and the specification come from the copy. Test data
    # and constraints are not patched, and stay where the bench and the SDC
    # list name them.
    def moved(name):
        path = root / name
        if not path.exists():
            sys.exit(f"eco design: {path} does not exist")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
