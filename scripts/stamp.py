#!/usr/bin/env python3
"""Content stamps for make: a stage runs again when the content of its inputs changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(keys, inputs):
    total = hashlib.sha256()
    for key in keys:
        total.update(b"key " + key.encode() + b"\n")
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: input {name} is missing", file=sys.stderr)
            sys.exit(2)
        total.update(f"file {name} ".encode() + hashlib.sha256(path.read_bytes()).hexdigest().encode() + b"\n")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--key", action="append", default=[], help="a setting that counts as an input")
    parser.add_argument("--out", action="append", default=[], help="an output that must exist")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    stamp = Path(args.stamp)
    value = digest(args.key, args.inputs)
    if args.action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return
    missing = [name for name in args.out if not Path(name).exists()]
    if stamp.is_file() and stamp.read_text().strip() == value and not missing:
        print(f"{stamp.parent}: up to date")
        return
    sys.exit(1)


if __name__ == "__main__":
    main()
