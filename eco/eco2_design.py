#!/usr/bin/env python3
import argparse
import json
import os
import sys


def fail(message):
    print(f"eco2_design: {message}", file=sys.stderr)
    sys.exit(1)


# Files under the folder name are taken from the patched copy, the others stay where the repository has them.
def relocated(paths, copy, folder):
    result = []
    for path in paths:
        if copy and path.startswith(folder + "/"):
            path = os.path.join(copy, path)
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        result.append(path)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-from", default="", help="patched copy whose rtl/ replaces the repository's")
    parser.add_argument("--bench-from", default="", help="patched copy whose tb/ replaces the repository's")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--only-added-runs", action="store_true")
    parser.add_argument("--patches", nargs="*", default=[], help="patches applied to the copy, for the note")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = relocated(design["files"], args.rtl_from, "rtl")
    design["bench"]["files"] = relocated(design["bench"]["files"], args.bench_from, "tb")

    runs = [] if args.only_added_runs else list(design["bench"]["plusargs"])
    for run in args.run:
        if run in runs:
            fail(f"{args.design} already has the run {run}")
        runs.append(run)
    if not runs:
        fail("no bench run left")
    design["bench"]["plusargs"] = runs

    # JSON takes no comment, so the note goes in a key of its own.
    sources = [args.design] + args.patches
    design = {"generated": f"by eco/eco2_design.py from {', '.join(sources)}; edit those, never this file",
              **design}

    with open(args.out + ".part", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".part", args.out)


if __name__ == "__main__":
    main()
