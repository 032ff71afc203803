import argparse
import re
import sys

import odb

CLOCK_PORTS = ("clk", "hclk")
SHARE_LIMIT_PCT = 4.0


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        print(f"RULES FAIL: cannot read {path}")
        sys.exit(1)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"RULES FAIL: {path} holds no block")
        sys.exit(1)
    return chip.getBlock()


def pin_shapes(bterm):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for bpin in bterm.getBPins() for box in bpin.getBoxes())


# Buffers, inverters and clock gates reached from the clock ports, each with its master, place and sinks
def clock_tree(block):
    cells = {}
    queue = [block.findBTerm(port).getNet() for port in CLOCK_PORTS]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if not re.match(r"(BUF|INV|ICG|CKINV|HB)", inst.getMaster().getName()) or inst.getName() in cells:
                continue
            outputs = [other.getNet() for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
            sinks = {load.getInst().getName() for output in outputs for load in output.getITerms() if load.isInputSignal()}
            cells[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), sinks)
            queue.extend(outputs)
    return cells


def standard_cells(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")}


def inject(block, fault):
    if fault == "macro":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        x, y = macro.getLocation()
        macro.setPlacementStatus("PLACED")
        macro.setLocation(x + 54, y)
        print(f"fault injected: {macro.getName()} moved by one site")
    elif fault == "pin":
        bterm = block.findBTerm("dmd_valid")
        box = bterm.getBPins()[0].getBoxes()[0]
        odb.dbBox_create(bterm.getBPins()[0], box.getTechLayer(), box.xMin() + 100, box.yMin(), box.xMax() + 100,
                         box.yMax())
        print("fault injected: dmd_valid gets a second pin shape")
    elif fault == "clock":
        leaf = next(inst for inst in block.getInsts() if inst.getName().startswith("clkleaf_"))
        stronger = block.getDataBase().findMaster(re.sub(r"x\d+f", "x12f", leaf.getMaster().getName()))
        if stronger is None or stronger == leaf.getMaster():
            stronger = block.getDataBase().findMaster(re.sub(r"x\d+f", "x6f", leaf.getMaster().getName()))
        leaf.swapMaster(stronger)
        print(f"fault injected: {leaf.getName()} resized to {stronger.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("report")
    parser.add_argument("--timing", nargs="*", default=[],
                        help="the final step's timing and interface reports, whose slacks must not be negative")
    parser.add_argument("--fault", choices=("macro", "pin", "clock", "budget"),
                        help="break the loaded copy of the ECO's database, or take 1 ns off every slack read, "
                             "so that the check must fail")
    args = parser.parse_args()
    base = load(args.base)
    eco = load(args.eco)
    if args.fault in ("macro", "pin", "clock"):
        inject(eco, args.fault)
    lines = []
    failures = []

    # MACROS
    macros = [inst for inst in base.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        failures.append(f"macros: {args.base} holds none")
    for inst in macros:
        other = eco.findInst(inst.getName())
        if other is None or other.getLocation() != inst.getLocation() or other.getOrient() != inst.getOrient():
            failures.append(f"macros: {inst.getName()} moved or removed")
    lines.append(f"macros: {len(macros)} compared")

    # PINS
    ports = {bterm.getName(): bterm for bterm in base.getBTerms()}
    if {bterm.getName() for bterm in eco.getBTerms()} != set(ports):
        failures.append("pins: the ports differ")
    for name, bterm in ports.items():
        other = eco.findBTerm(name)
        if other is not None and pin_shapes(other) != pin_shapes(bterm):
            failures.append(f"pins: {name} has other pin shapes")
    lines.append(f"pins: {len(ports)} ports compared")

    # CLOCK TREE
    # No clock cell may be added, resized or moved, and a clock cell may only gain sinks that are new flops.
    base_tree, eco_tree = clock_tree(base), clock_tree(eco)
    if not base_tree:
        failures.append(f"clock tree: none found in {args.base}")
    if set(base_tree) != set(eco_tree):
        added = sorted(set(eco_tree) - set(base_tree))[:3]
        removed = sorted(set(base_tree) - set(eco_tree))[:3]
        failures.append(f"clock tree: cells added {added} or removed {removed}")
    grown = []
    for name, (master, location, orient, sinks) in base_tree.items():
        if name not in eco_tree:
            continue
        other_master, other_location, other_orient, other_sinks = eco_tree[name]
        if (other_master, other_location, other_orient) != (master, location, orient):
            failures.append(f"clock tree: {name} resized or moved")
        lost = sinks - other_sinks
        gained = other_sinks - sinks
        if lost:
            failures.append(f"clock tree: {name} lost sinks {sorted(lost)[:3]}")
        for sink in gained:
            inst = eco.findInst(sink)
            if base.findInst(sink) is not None or not inst.getMaster().getName().startswith("SDF"):
                failures.append(f"clock tree: {name} gained {sink}, which is not a new flop")
            else:
                grown.append(f"{name} ({master}) +{sink}")
    lines.append(f"clock tree: {len(base_tree)} cells, unchanged but for new sinks: {', '.join(grown) or 'none'}")

    # TIMING AND PORT BUDGETS
    # Worst setup and hold at both corners, and each interface of the second stepping's budgets, as the final
    # step reported them with eco/func.sdc
    slacks = 0
    for path in args.timing:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            failures.append(f"timing: {error}")
            continue
        for line in text.splitlines():
            match = re.match(r"(slow|fast)\s+(setup|hold)\s+wns\s+(-?[\d.]+)", line) or \
                re.match(r"(\w+_(?:in|out))\s+(setup|hold)\s+(-?[\d.]+)\s", line)
            if not match:
                continue
            slacks += 1
            slack = float(match.group(3)) - (1000.0 if args.fault == "budget" else 0.0)
            if slack < 0:
                failures.append(f"timing: {match.group(1)} {match.group(2)} slack {slack:.1f} ps in {path}")
    if args.timing:
        if not slacks:
            failures.append(f"timing: no slack read from {', '.join(args.timing)}")
        lines.append(f"timing: {slacks} worst slacks read, none negative" if not any(
            failure.startswith("timing:") for failure in failures) else f"timing: {slacks} worst slacks read")

    # CHANGED CELLS
    base_cells, eco_cells = standard_cells(base), standard_cells(eco)
    added = [name for name in eco_cells if name not in base_cells]
    removed = [name for name in base_cells if name not in eco_cells]
    resized = moved = 0
    for name, inst in eco_cells.items():
        if name not in base_cells:
            continue
        old = base_cells[name]
        if old.getMaster().getName() != inst.getMaster().getName():
            resized += 1
        elif old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient():
            moved += 1
    # Removed cells count as well, since a functional ECO removes cells, as sign-off's goal counts them.
    share = 100.0 * (len(added) + resized + moved + len(removed)) / len(base_cells)
    lines.append(f"cells: {len(added)} added, {resized} resized, {moved} moved, {len(removed)} removed of "
                 f"{len(base_cells)} standard cells, a share of {share:.3f}% (at most {SHARE_LIMIT_PCT:.0f}%)")
    if share > SHARE_LIMIT_PCT:
        failures.append(f"cells: {share:.2f}% of the standard cells added, resized, moved or removed")

    with open(args.report, "w") as out:
        out.write(f"{args.eco} against {args.base}\n")
        for line in lines + [f"FAIL {failure}" for failure in failures]:
            out.write(line + "\n")
    for line in lines:
        print(line)
    if failures:
        for failure in failures[:10]:
            print(f"FAIL {failure}")
        print(f"RULES FAIL: {len(failures)} rules broken, see {args.report}")
        sys.exit(1)
    print("RULES PASS")


if __name__ == "__main__":
    main()
