#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrites STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--value", action="append", default=[],
                        help="a setting that the stage depends on, as NAME=VALUE")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: input {path} does not exist")
        digest.update(f"file {path}\n".encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == text:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)


if __name__ == "__main__":
    main()
