import math
import sys

import odb
from openroad import Design, Tech

source, target, south_file, west_file = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = [tech.getDB().getTech().findLayer(name) for name in ("M5", "M7")]


def fail(message):
    print(f"[ERROR FLW-0030] {message}")
    sys.exit(1)


# A comment line of one word starts a group. Other comments are notes.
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


def make_pin(name, layer, box):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"the netlist has no port {name}")
    if bterm.getBPins():
        fail(f"{name} is listed twice")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, *box)
    bpin.setPlacementStatus("FIRM")


# Positions are spread evenly over each group's share of the edge, and the layers alternate.
def place_edge(groups, edge_length, place):
    total = sum(len(ports) for _, ports in groups)
    start = 0.0
    number = 0
    used = set()
    for _, ports in groups:
        share = edge_length * len(ports) / total
        for position, name in enumerate(ports):
            layer = layers[number % 2]
            centre = place(name, layer, start + (position + 0.5) * share / len(ports))
            if (layer.getName(), centre) in used:
                fail(f"{name} lands on a track already taken on {layer.getName()}")
            used.add((layer.getName(), centre))
            number += 1
        start += share


die = block.getDieArea()


def south(name, layer, x):
    origin, pitch = track(layer, along_x=True)
    centre = snap(die.xMin() + x, origin, pitch)
    half = layer.getWidth() // 2
    make_pin(name, layer, (centre - half, die.yMin(), centre + half, die.yMin() + pin_length(layer)))
    return centre


# A vertical layer on the west edge is wrong-way. The pin reaches three widths into the die, over the first two
# tracks, and is centred on a track of the horizontal layer below, so that the router can land a via on it away
# from the edge. Pins of one width on the first track left the router no path to 15 of these ports (DRT-0255).
# The width across must be an odd multiple of the layer's width (M5.W.3 and M7.W.3 in the platform's deck).
def west(name, layer, y):
    below = tech.getDB().getTech().findRoutingLayer(layer.getRoutingLevel() - 1)
    origin, pitch = track(below, along_x=False)
    centre = snap(die.yMin() + y, origin, pitch)
    length = pin_length(layer)
    make_pin(name, layer,
             (die.xMin(), centre - length // 2, die.xMin() + 3 * layer.getWidth(), centre + length // 2))
    return centre


south_groups = read_groups(south_file)
west_groups = read_groups(west_file)
place_edge(south_groups, die.dx(), south)
place_edge(west_groups, die.dy(), west)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
if unplaced:
    fail(f"{len(unplaced)} ports are in no pin file, such as {unplaced[:5]}")
print(f"placed {sum(len(p) for _, p in south_groups)} south and {sum(len(p) for _, p in west_groups)} west pins")

design.writeDb(target)
