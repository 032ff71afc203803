import argparse
import collections
import os
import re
import sys
import traceback

from openroad import Design, Tech

SLVT_LIMIT_PCT = 25.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/fandango/3_place.odb")
    parser.add_argument("--fault", action="store_true",
                        help="swap a third of the other cells to SLVT in the loaded copy, so that the check must fail")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        print(f"VT SHARE FAIL: {args.odb} is missing")
        return 1

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    database = tech.getDB()

    # Taps and fill have no threshold choice and stay out of the count.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL)]
    if args.fault:
        swapped = 0
        for inst in cells[::3]:
            faster = database.findMaster(re.sub(r"_(L|R)$", "_SL", inst.getMaster().getName()))
            if faster is not None and faster != inst.getMaster() and inst.swapMaster(faster):
                swapped += 1
        print(f"fault injected: {swapped} cells swapped to SLVT")

    counts = collections.Counter()
    for inst in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if not match:
            print(f"VT SHARE FAIL: no threshold flavour in {inst.getMaster().getName()} ({inst.getName()})")
            return 1
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        print(f"VT SHARE FAIL: {args.odb} holds no standard cells")
        return 1

    print(f"database {args.odb}, {total} standard cells without taps and fill")
    for flavour, name in FLAVOURS.items():
        print(f"  {name:5} {counts[flavour]:7} {100 * counts[flavour] / total:6.2f}%")
    share = 100 * counts["SL"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"VT SHARE FAIL: SLVT is {share:.2f}% of the cells, over the limit of {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print(f"VT SHARE PASS: SLVT is {share:.2f}% of the cells, limit {SLVT_LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("VT SHARE FAIL: the script crashed")
        sys.exit(1)
