"""Via-1 cuts that the router placed too close to a cell's own via-1 shapes, and their repair.

Many ASAP7 cells (flops, latches, clock gates, some wide gates) carry via-1 cuts and metal-2 in their pins. The
router's technology LEF gives via 1 one spacing, 18 nm, but the flow's KLayout deck wants 23 nm corner to corner
between two via-1 cuts that both have a 5 nm metal-2 end-cap (rule V1.S.2). Router cuts sit on the routing grid,
where diagonal neighbours stand 25.5 nm apart; a cell's cuts sit off it, so a router cut on a pin beside one can
come closer (run r08: 18.4 nm at the clock pin of an ICGx8DC clock gate, the one V1.S.2 marker of sign-off).

  mark   find every router via-1 cut under 23 nm, corner to corner, from a via-1 cut of a cell or of another
         net, put a via-1 routing obstruction 5 nm wider than that cell cut around it, so that the router's own
         18 nm keeps 23 nm from the cut, and remove every signal wire; the detailed router then routes the
         design again from the guides of the last global route (flow/cut_route.tcl). With no pair, nothing
         changes.
  clear  remove the obstructions again and stop with an error if any router cut is still under 23 nm

Both modes stop with an error when they read no router via-1 cut or no via-1 cut of a cell, since no pair
would then be found for want of input.

The stricter corner rules for cuts without end-caps (V1.S.3, 30 nm; V1.S.4, 27 nm) are not looked at: the
25.5 nm diagonal pairs of the routing grid (1,911 of them in r08's base, read with this script) have end-caps,
and the deck marked none of them in the windows that sign-off sampled. A pair whose cuts overlap in x or y is
left to the router, which keeps 18 nm there. Pairs of two cells' own cuts are no routing matter and are not
looked at.

Usage: openroad -python cut_keepout.py mark IN.odb OUT.odb REPORT KEEPOUTS [--pair-nets]
       openroad -python cut_keepout.py clear IN.odb OUT.odb REPORT
KEEPOUTS lists the obstructions (um), so that a later route of the same cells (the second stepping's) can start
with them.
"""
import math
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

REACH_NM = 23          # corner-to-corner rule of via 1 with end-caps (V1.S.2)
ROUTER_SPACING_NM = 18 # via-1 spacing in the router's technology LEF
BIN = 1000             # spatial bins of 1 um


def fail(message):
    print(f"[ERROR FLW-0140] {message}")
    sys.exit(1)


arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
options = [a for a in sys.argv[1:] if a.startswith("--")]
if len(arguments) < 4 or arguments[0] not in ("mark", "clear"):
    fail("usage: cut_keepout.py mark IN.odb OUT.odb REPORT KEEPOUTS [--pair-nets] | clear IN.odb OUT.odb REPORT")
mode, source, target, report = arguments[:4]
if len(arguments) != (5 if mode == "mark" else 4) or any(o != "--pair-nets" for o in options) \
        or (options and mode != "mark"):
    fail("usage: cut_keepout.py mark IN.odb OUT.odb REPORT KEEPOUTS [--pair-nets] | clear IN.odb OUT.odb REPORT")
keepout_file = arguments[4] if mode == "mark" else None
pair_nets_only = "--pair-nets" in options
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = tech.getDB()
v1 = database.getTech().findLayer("V1")
if v1 is None:
    fail("the technology has no layer V1")
nm = block.getDbUnitsPerMicron() / 1000.0
reach = REACH_NM * nm
bloat = int(round((REACH_NM - ROUTER_SPACING_NM) * nm))


def v1_obstructions():
    return [o for o in block.getObstructions() if o.getBBox().getTechLayer() == v1]


# CELL CUTS
# Every via-1 shape of every instance's master, pins and obstructions, in die coordinates.
master_cuts = {}
cell_cuts = defaultdict(list)  # bin -> [(xlo, ylo, xhi, yhi, instance name)]
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in master_cuts:
        rects = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() == v1:
                        rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for box in master.getObstructions():
            if box.getTechLayer() == v1:
                rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        master_cuts[name] = rects
    if not master_cuts[name]:
        continue
    transform = inst.getTransform()
    for rect in master_cuts[name]:
        # dbTransform.apply takes points here (its rectangle form is not bound in this Python session).
        corners = [odb.Point(rect[0], rect[1]), odb.Point(rect[2], rect[3])]
        for point in corners:
            transform.apply(point)
        xs = sorted(p.x() for p in corners)
        ys = sorted(p.y() for p in corners)
        cell_cuts[(xs[0] // BIN, ys[0] // BIN)].append((xs[0], ys[0], xs[1], ys[1], inst.getName()))


# ROUTER CUTS
via_cut_boxes = {}


def cut_boxes(via):
    """Via-1 boxes of a technology or block via, relative to its origin."""
    key = via.getName()
    if key not in via_cut_boxes:
        via_cut_boxes[key] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax())
                              for b in via.getBoxes() if b.getTechLayer() == v1]
    return via_cut_boxes[key]


router_cuts = defaultdict(list)  # bin -> [(xlo, ylo, xhi, yhi, net name)]
count = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = path_shape.point.x(), path_shape.point.y()
            for xlo, ylo, xhi, yhi in cut_boxes(via):
                cut = (x + xlo, y + ylo, x + xhi, y + yhi, net.getName())
                router_cuts[(cut[0] // BIN, cut[1] // BIN)].append(cut)
                count += 1


def near(bins, cut):
    bx, by = cut[0] // BIN, cut[1] // BIN
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            yield from bins.get((bx + dx, by + dy), ())


def gap(a, b):
    """Gaps in x and y between two rectangles, zero where they overlap in that axis."""
    gx = max(b[0] - a[2], a[0] - b[2], 0)
    gy = max(b[1] - a[3], a[1] - b[3], 0)
    return gx, gy


def close_pairs():
    """Router cuts whose corner distance to another cut is under the reach, and what they face."""
    pairs = []
    for cuts in router_cuts.values():
        for cut in cuts:
            for other in near(cell_cuts, cut):
                gx, gy = gap(cut, other)
                if gx > 0 and gy > 0 and math.hypot(gx, gy) < reach:
                    pairs.append((cut, other, "cell", math.hypot(gx, gy) / nm))
            for other in near(router_cuts, cut):
                if other is cut or other[:4] == cut[:4]:
                    continue
                gx, gy = gap(cut, other)
                if gx > 0 and gy > 0 and math.hypot(gx, gy) < reach and cut < other:
                    pairs.append((cut, other, "router", math.hypot(gx, gy) / nm))
    return pairs


def um(value):
    return f"{value / block.getDbUnitsPerMicron():.4f}"


# A database without router cuts (not routed) or without cell cuts (no cells with via-1 pins read) gives no
# pairs for want of input, not because the layout is clean, so either count of zero stops the stage.
cell_count = sum(len(cuts) for cuts in cell_cuts.values())
if count == 0:
    fail(f"no router via-1 cut read in {source}; the stage needs a routed database")
if cell_count == 0:
    fail(f"no via-1 cut of a cell read in {source}; the masters' pin and obstruction shapes gave none")

pairs = close_pairs()
lines = [f"# {mode}: {count} router via-1 cuts and {cell_count} cell via-1 cuts read; pairs under {REACH_NM} nm corner to corner: {len(pairs)}",
         "# router_net  router_cut_um(xlo ylo xhi yhi)  facing  other(xlo ylo xhi yhi)  owner  distance_nm"]
for cut, other, kind, distance in sorted(pairs, key=lambda p: (p[0][1], p[0][0])):
    lines.append(f"{cut[4]} {um(cut[0])} {um(cut[1])} {um(cut[2])} {um(cut[3])} {kind} "
                 f"{um(other[0])} {um(other[1])} {um(other[2])} {um(other[3])} {other[4]} {distance:.1f}")

if mode == "mark":
    if v1_obstructions():
        fail("the database already holds via-1 obstructions")
    keepouts = set()
    for cut, other, kind, _ in pairs:
        if kind == "cell":
            keepouts.add(other[:4])
    for xlo, ylo, xhi, yhi in sorted(keepouts):
        odb.dbObstruction_create(block, v1, xlo - bloat, ylo - bloat, xhi + bloat, yhi + bloat)
    # Every signal wire goes, as in the repair stage: routing only the nets at the pairs stopped the router
    # with DRT-1231 on an untouched pin (trial on r08's database). The nets keep their guides. The second
    # stepping routes with every other net held (eco/route_held.py), so there only the router nets at the
    # pairs lose their wires, and a clock net among them stops the script, since its wires must stay.
    removed = 0
    if pairs and pair_nets_only:
        names = set()
        for cut, other, kind, _ in pairs:
            names.add(cut[4])
            if kind == "router":
                names.add(other[4])
        for name in sorted(names):
            net = block.findNet(name)
            if net.getSigType() == "CLOCK":
                fail(f"clock net {name} has a router cut in a close pair, and its wires must stay")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                removed += 1
    elif pairs:
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            odb.dbWire_destroy(net.getWire())
            removed += 1
    lines.append(f"# keepouts {len(keepouts)}, nets whose wires were removed {removed}")
    with open(keepout_file, "w") as out:
        out.write("# via-1 keepouts (um): xlo ylo xhi yhi, written by flow/cut_keepout.py\n")
        for xlo, ylo, xhi, yhi in sorted(keepouts):
            out.write(f"{um(xlo - bloat)} {um(ylo - bloat)} {um(xhi + bloat)} {um(yhi + bloat)}\n")
else:
    removed = v1_obstructions()
    for obstruction in removed:
        odb.dbObstruction_destroy(obstruction)
    lines.append(f"# keepouts removed {len(removed)}")

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:40]))
if mode == "clear" and pairs:
    fail(f"{len(pairs)} router via-1 cuts are still within {REACH_NM} nm of another cut, see {report}")
odb.write_db(block.getChip().getDb(), target)
