#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def listed_files(path):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                yield line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--filelist", nargs="*", default=[], help="files that list further inputs, one a line")
    parser.add_argument("--set", nargs="*", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()

    inputs = list(args.files)
    for filelist in args.filelist:
        inputs.append(filelist)
        inputs.extend(listed_files(filelist))

    digest = hashlib.sha256()
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in args.set:
        digest.update(b"set\0" + setting.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
