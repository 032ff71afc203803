import argparse
import math
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--south", required=True, help="south pin file of the new stepping")
parser.add_argument("--west", required=True)
parser.add_argument("--move", nargs="+", required=True, metavar="GROUP", help="pin groups that may move")
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.source)
block = design.getBlock()
layers = [tech.getDB().getTech().findLayer(name) for name in ("M5", "M7")]
die = block.getDieArea()
microns = block.getDbUnitsPerMicron()


def fail(message):
    print(f"[ERROR FLW-0160] {message}")
    sys.exit(1)


# PIN POSITIONS OF THE NEW ORDER
# The same rules as the floorplan's pin script: a comment line of one word starts a group, each group gets a
# share of its edge in proportion to its pins, and the layers alternate along the edge.
def read_groups(path):
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                text = line.lstrip("#").split()
                if len(text) == 1:
                    groups.append((text[0], []))
                continue
            if len(words) != 1 or not groups:
                fail(f"{path} line {number}: expected one port bit under a group")
            groups[-1][1].append(words[0])
    return groups


def track(layer, along_x):
    grid = block.findTrackGrid(layer)
    origin, _, pitch = grid.getGridPatternX(0) if along_x else grid.getGridPatternY(0)
    return origin, pitch


def snap(value, origin, pitch):
    return origin + round((value - origin) / pitch) * pitch


def pin_length(layer):
    grid = tech.getDB().getTech().getManufacturingGrid()
    width = layer.getWidth()
    shortest = math.ceil(layer.getArea() * 1e6 / width / grid) * grid if layer.hasArea() else 0
    return max(shortest, 2 * layer.getPitch())


def south(layer, x):
    origin, pitch = track(layer, along_x=True)
    centre = snap(die.xMin() + x, origin, pitch)
    half = layer.getWidth() // 2
    return (centre - half, die.yMin(), centre + half, die.yMin() + pin_length(layer))


def west(layer, y):
    below = tech.getDB().getTech().findRoutingLayer(layer.getRoutingLevel() - 1)
    origin, pitch = track(below, along_x=False)
    centre = snap(die.yMin() + y, origin, pitch)
    length = pin_length(layer)
    return (die.xMin(), centre - length // 2, die.xMin() + 3 * layer.getWidth(), centre + length // 2)


def plan_edge(groups, edge_length, shape):
    total = sum(len(ports) for _, ports in groups)
    plan = {}
    start = 0.0
    number = 0
    for group, ports in groups:
        share = edge_length * len(ports) / total
        for position, name in enumerate(ports):
            layer = layers[number % 2]
            plan[name] = (group, layer.getName(), shape(layer, start + (position + 0.5) * share / len(ports)))
            number += 1
        start += share
    return plan


plan = plan_edge(read_groups(args.south), die.dx(), south)
plan.update(plan_edge(read_groups(args.west), die.dy(), west))

# COMPARISON WITH THE BASE
# Every pin outside the moving groups must land exactly where it stands now.
moves = []
problems = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if name not in plan:
        problems.append(f"{name} is in no pin file")
        continue
    group, layer, box = plan[name]
    shapes = [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
              for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if shapes == [(layer, box)]:
        continue
    if group not in args.move:
        problems.append(f"{name} ({group}) would move from {shapes} to {layer} {box}")
        continue
    if len(shapes) != 1 or shapes[0][0] != layer:
        problems.append(f"{name} has shapes {shapes}, expected one on {layer}")
        continue
    moves.append((bterm, group, layer, shapes[0][1], box))
if problems:
    for problem in problems[:10]:
        print(problem)
    fail(f"{len(problems)} pins outside the groups {' '.join(args.move)} differ from the new order")
if not moves:
    fail(f"no pin of the groups {' '.join(args.move)} moves")

# MOVE
# The wires and guides of the moved ports' nets lead to the old positions, so they are removed and the nets
# are routed again.
tech_layers = {layer.getName(): layer for layer in layers}
cleared = 0
for bterm, group, layer, old, new in moves:
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, tech_layers[layer], *new)
    bpin.setPlacementStatus("FIRM")
    net = bterm.getNet()
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        cleared += 1
    net.clearGuides()

with open(args.report, "w") as out:
    out.write(f"{'port':<24} {'group':<6} {'layer':<5} {'old x (um)':>10} {'new x (um)':>10} {'shift (um)':>10}\n")
    shifts = {}
    for bterm, group, layer, old, new in moves:
        before = (old[0] + old[2]) / 2 / microns
        after = (new[0] + new[2]) / 2 / microns
        shifts.setdefault(group, []).append(after - before)
        out.write(f"{bterm.getName():<24} {group:<6} {layer:<5} {before:10.3f} {after:10.3f} {after - before:10.3f}\n")
    for group, values in sorted(shifts.items()):
        out.write(f"group {group}: {len(values)} pins moved by {min(values):.3f} to {max(values):.3f} um\n")
    out.write(f"pins kept: {len(plan) - len(moves)}, equal to the new order's positions\n")
    out.write(f"nets unrouted: {cleared}\n")
print(f"moved {len(moves)} pins, {len(plan) - len(moves)} kept in place, wires of {cleared} nets removed")

design.writeDb(args.target)
