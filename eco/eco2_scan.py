import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "tests")
from scan_trace import ChainError, clock_port, trace_chain  # noqa: E402

DOMAINS = {"clk": "core", "hclk": "fabric"}
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED")
LEGAL_MARGIN = 2.0


def fail(message):
    print(f"[ERROR FLW-0171] {message}")
    sys.exit(1)


def read_scope(path):
    flops, cells = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "flop":
                flops.append((words[1], words[2]))
            elif words and words[0] == "cell":
                cells.append(words[1])
    return flops, cells


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Where a new cell belongs: the mean place of the placed cells and of the new flops already given a place that
# share a net with it, found through other new cells where it has no such neighbour of its own
def anchor(inst, new_names, estimates, depth=4):
    seen = {inst.getName()}
    frontier = [inst]
    points = []
    for _ in range(depth):
        following = []
        for cell in frontier:
            for iterm in cell.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() in seen:
                        continue
                    seen.add(neighbour.getName())
                    if neighbour.getName() in estimates:
                        points.append(estimates[neighbour.getName()])
                    elif neighbour.getName() in new_names:
                        following.append(neighbour)
                    elif neighbour.getPlacementStatus() in PLACED:
                        points.append(centre(neighbour))
        if points:
            break
        frontier = following
    if not points:
        fail(f"{inst.getName()} has no placed neighbour within {depth} nets")
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains", required=True, help="chain order after the ECO, as the base's scan_chains.txt")
    parser.add_argument("--places", required=True, help="target place of each new flop, for the placement step")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    sink_limit = int(os.environ["CTS_LEAF_SINKS"])
    span_limit = float(os.environ["CTS_LEAF_SPAN"]) * dbu
    legal_margin = LEGAL_MARGIN * dbu
    leaf_master = os.environ["CTS_LEAF_BUFFER"]
    sync_first = re.compile(os.environ["SCAN_SYNC_FIRST"])
    chain_count = int(os.environ["SCAN_CHAINS"])
    flops, cells = read_scope(args.scope)
    new_names = {name for name, _ in flops} | set(cells)
    cleared = {}

    def clear(net):
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            cleared[net.getName()] = net

    # CHAINS BEFORE
    chains = []
    for number in range(chain_count):
        try:
            members, _ = trace_chain(block, number)
        except ChainError as error:
            fail(f"the base's scan chains do not trace: {error}")
        ports = {clock_port(flop.findITerm("CLK")) for flop in members}
        if len(ports) != 1:
            fail(f"chain {number} mixes clocks {sorted(map(str, ports))}")
        chains.append({"number": number, "clock": ports.pop(), "flops": members, "before": len(members)})

    # CLOCK LEAVES
    # Ungated registers hang on leaf buffers of their clock, each with at most CTS_LEAF_SINKS sinks. A leaf
    # buffer of the narrow kind must keep the box of its net's pins within CTS_LEAF_SPAN, the rule by which the
    # tree step chose the wide kind, so that its clock slew stays as the tree step left it. LEGAL_MARGIN leaves
    # room for the legaliser to move the new flop.
    leaves = []
    for inst in block.getInsts():
        if not inst.getName().startswith("clkleaf_") or inst.getName().startswith("clkleaf_sram"):
            continue
        output = inst.getFirstOutput()
        if output is None or output.getNet() is None:
            continue
        sinks = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()]
        box = output.getNet().getTermBBox()
        leaves.append({"inst": inst, "net": output.getNet(), "clock": clock_port(inst.findITerm("A")),
                       "sinks": len(sinks), "before": len(sinks),
                       "box": [box.xMin(), box.xMax(), box.yMin(), box.yMax()]})

    def span(box):
        return max(box[1] - box[0], box[3] - box[2])

    # The part of the die where a new sink keeps the leaf within its rule: the net's own box for a wide leaf,
    # any point within the span of the box's far edges for a narrow one
    def region(leaf):
        low_x, high_x, low_y, high_y = leaf["box"]
        if leaf["inst"].getMaster().getName() != leaf_master:
            return low_x, high_x, low_y, high_y
        reach = span_limit - legal_margin
        return high_x - reach, low_x + reach, high_y - reach, low_y + reach

    def clamp(value, low, high):
        return min(max(value, low), high)

    lines = []
    targets = []
    estimates = {}

    def where(inst):
        return estimates.get(inst.getName()) or centre(inst)

    for name, clock in flops:
        flop = block.findInst(name)
        if flop is None:
            fail(f"new flop {name} is not in the database")
        if clock not in DOMAINS:
            fail(f"new flop {name} is clocked by {clock}, which has no scan chain")
        # A flop whose logic lies beyond the reach of every leaf with room goes to the nearest point in reach.
        anchor_place = anchor(flop, new_names, estimates)

        candidates = []
        for leaf in leaves:
            if leaf["clock"] != clock or leaf["sinks"] >= sink_limit:
                continue
            low_x, high_x, low_y, high_y = region(leaf)
            if low_x > high_x or low_y > high_y:
                continue
            target = (clamp(anchor_place[0], low_x, high_x), clamp(anchor_place[1], low_y, high_y))
            candidates.append((distance(target, anchor_place), leaf["sinks"], leaf["inst"].getName(), leaf, target))
        if not candidates:
            fail(f"no {clock} leaf buffer has room for {name} within {sink_limit} sinks and its span")
        _, _, _, leaf, place = min(candidates, key=lambda entry: entry[:3])
        estimates[name] = place
        flop.findITerm("CLK").connect(leaf["net"])
        clear(leaf["net"])
        leaf["sinks"] += 1
        box = leaf["box"]
        leaf["box"] = [min(box[0], place[0]), max(box[1], place[0]), min(box[2], place[1]), max(box[3], place[1])]

        # Scan enable from the nearest scan flop of the same leaf, on the base's scan-enable tree
        neighbours = [iterm.getInst() for iterm in leaf["net"].getITerms()
                      if iterm.isInputSignal() and iterm.getInst().getName() != name
                      and iterm.getInst().findITerm("SE") is not None and iterm.getInst().findITerm("SE").getNet()]
        if not neighbours:
            fail(f"leaf {leaf['inst'].getName()} has no scan flop to lend {name} its scan enable")
        enable = min(neighbours, key=lambda inst: distance(centre(inst), place)).findITerm("SE").getNet()
        flop.findITerm("SE").connect(enable)
        clear(enable)

        # CHAIN
        # The flop goes between the two chain neighbours where it adds the least detour. The successor's scan
        # input (or the scan output's port buffer) keeps the hold buffers ahead of it for the new flop, and
        # reads the new flop instead.
        best = None
        for chain in chains:
            if chain["clock"] != clock:
                continue
            members = chain["flops"]
            number = chain["number"]
            points = [pin_centre(block.findBTerm(f"scan_in[{number}]"))] + [where(inst) for inst in members] + \
                [pin_centre(block.findBTerm(f"scan_out[{number}]"))]
            for position in range(len(members) + 1):
                if position == len(members) and sync_first.search(name):
                    continue
                before, after = points[position], points[position + 1]
                cost = distance(before, place) + distance(place, after) - distance(before, after)
                if best is None or cost < best[0]:
                    best = (cost, chain, position)
        if best is None:
            fail(f"no {clock} chain takes {name}")
        cost, chain, position = best
        members = chain["flops"]
        if position < len(members):
            cut = members[position].findITerm("SI")
            successor = members[position].getName()
        else:
            port = block.findBTerm(f"scan_out[{chain['number']}]")
            driver = port.getNet().getFirstOutput() if port.getNet() else None
            if driver is None:
                fail(f"scan_out[{chain['number']}] has no port buffer")
            cut = driver.getInst().findITerm("A")
            successor = f"scan_out[{chain['number']}]"
        feed = cut.getNet()
        output = flop.findITerm("QN").getNet()
        cut.disconnect()
        cut.connect(output)
        flop.findITerm("SI").connect(feed)
        clear(feed)
        clear(output)
        predecessor = members[position - 1].getName() if position else f"scan_in[{chain['number']}]"
        members.insert(position, flop)
        lines.append(f"{name}: clock {clock}, leaf {leaf['inst'].getName()} ({leaf['inst'].getMaster().getName()}, "
                     f"{leaf['sinks'] - 1} -> {leaf['sinks']} sinks, span {span(leaf['box']) / dbu:.1f} um), "
                     f"chain {chain['number']} at {position} between {predecessor} and {successor} "
                     f"(detour {cost / dbu:.1f} um), to be placed at ({place[0] / dbu:.2f}, {place[1] / dbu:.2f}) um, "
                     f"{distance(place, anchor_place) / dbu:.1f} um from the mean of its logic")
        targets.append((name, place))

    # CHAINS AFTER
    # Every chain must trace again from its scan input to its scan output, with one clock, and hold its new flops.
    problems = []
    with open(args.chains, "w") as handle:
        for chain in chains:
            number = chain["number"]
            try:
                members, inverters = trace_chain(block, number)
            except ChainError as error:
                problems.append(str(error))
                continue
            names = [inst.getName() for inst in members]
            if names != [inst.getName() for inst in chain["flops"]]:
                problems.append(f"chain {number} traces in another order than it was built")
            if {clock_port(inst.findITerm("CLK")) for inst in members} != {chain["clock"]}:
                problems.append(f"chain {number} mixes clocks")
            if sync_first.search(names[-1]):
                problems.append(f"chain {number} ends on {names[-1]}")
            chain["after"] = len(members)
            handle.write(f"chain {number} {DOMAINS[chain['clock']]} {len(members)} flops: scan_in[{number}] -> "
                         f"scan_out[{number}]\n")
            for inst in members:
                x, y = centre(inst)
                handle.write(f"  {inst.getName()} {x / dbu:.3f} {y / dbu:.3f}\n")
    if problems:
        fail("; ".join(problems))

    with open(args.report, "w") as out:
        out.write("new flops\n")
        for line in lines:
            out.write(f"  {line}\n")
        out.write("\nchains\n")
        for chain in chains:
            change = f"{chain['before']} -> {chain['after']}" if chain["after"] != chain["before"] else str(chain["after"])
            out.write(f"  chain {chain['number']:2d} {chain['clock']:4} {change}\n")
        out.write(f"\nnets with their wires removed: {len(cleared)} ({', '.join(sorted(cleared))})\n")
    with open(args.places, "w") as out:
        for name, (x, y) in targets:
            out.write(f"{name} {x / dbu:.3f} {y / dbu:.3f}\n")
    for line in lines:
        print(line)
    design.writeDb(args.target)


if __name__ == "__main__":
    main()
