import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()

channel = round(float(os.environ["MACRO_CHANNEL"]) * to_dbu)
back_gap = round(float(os.environ["MACRO_BACK_GAP"]) * to_dbu)


def fail(message):
    print(f"[ERROR FLW-0020] {message}")
    sys.exit(1)


# FIND MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find(master, pattern):
    found = [inst for inst in macros
             if inst.getMaster().getName() == master and re.search(pattern, inst.getName())]
    if len(found) != 1:
        fail(f"{len(found)} instances of {master} match {pattern}, expected one")
    return found[0]


def index(name, way):
    return rf"{name}\W*{way}\W"


pattern_way = [find("fakeram_256x64", r"u_pattern_table.*" + index("g_way", way)) for way in range(4)]
buffer_tag = [find("fakeram7_256x34", r"u_prefetch_buffer.*" + index("g_tag", way)) for way in range(2)]
buffer_data = [find("fakeram_256x128", r"u_prefetch_buffer.*" + index("g_data", slot)) for slot in range(8)]
footprint = [find("fakeregfile_64x64", r"u_footprint_tracker.*" + name + r"\W")
             for name in ("u_footprint_lo", "u_footprint_hi", "u_signature")]
if len(macros) != 17:
    fail(f"the netlist holds {len(macros)} macros, the floorplan places 17")


def data(quarter, way):
    return buffer_data[quarter * 2 + way]


# ROW OF MACROS
# Facing pairs share a pin channel. The west column of a pair is mirrored so that its pins face east.
# Each column is listed from the top down.
pairs = [
    ([pattern_way[0], pattern_way[1]], [pattern_way[2], pattern_way[3]]),
    ([data(0, 0)], [data(0, 1)]),
    ([data(1, 0)], [data(1, 1)]),
    (footprint, buffer_tag),
    ([data(2, 0)], [data(2, 1)]),
    ([data(3, 0)], [data(3, 1)]),
]


def column_width(column):
    return max(inst.getMaster().getWidth() for inst in column)


row_width = sum(column_width(west) + channel + column_width(east) for west, east in pairs)
row_width += back_gap * (len(pairs) - 1)

core = block.getCoreArea()
if row_width > core.dx():
    fail(f"the macro row is {row_width / to_dbu:.2f} um wide, the core {core.dx() / to_dbu:.2f} um")

# Pins are on M4 at the macro's edge: align them with the M4 tracks in y and the M5 tracks in x.
m4_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
m5_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M5"))
m4_origin, _, m4_pitch = m4_grid.getGridPatternY(0)
m5_origin, _, m5_pitch = m5_grid.getGridPatternX(0)


def snap(value, origin, pitch, down=False):
    steps = (value - origin) / pitch
    steps = int(steps // 1) if down else round(steps)
    return origin + steps * pitch


def first_pin(master):
    lowest = None
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                if lowest is None or centre[1] < lowest[1]:
                    lowest = centre
    return lowest


# Macros stacked in a column stand one M4 pitch apart. Abutted, the lowest pin of the upper macro lies 48 nm from
# the metal of the macro below, which the wide-metal rule wants 72 nm from any wire, so the router could not reach
# that pin (fakeram7_256x34, M4 spacing). One pitch keeps every pin on its track.
stack_gap = m4_pitch


def place_column(column, pin_edge, mirrored):
    top = core.yMax()
    for inst in column:
        master = inst.getMaster()
        pin_x, pin_y = first_pin(master)
        if mirrored:
            pin_x = master.getWidth() - pin_x
        y = snap(top - master.getHeight() + pin_y, m4_origin, m4_pitch, down=True) - pin_y
        left = pin_edge - master.getWidth() if mirrored else pin_edge
        x = snap(left + pin_x, m5_origin, m5_pitch) - pin_x
        inst.setOrient("MY" if mirrored else "R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("LOCKED")
        top = y - stack_gap


row_bottom = core.yMax() - max(sum(inst.getMaster().getHeight() for inst in column)
                               for pair in pairs for column in pair)
x = core.xMin() + (core.dx() - row_width) // 2
for number, (west, east) in enumerate(pairs):
    west_width = column_width(west)
    east_width = column_width(east)
    place_column(west, x + west_width, mirrored=True)
    place_column(east, x + west_width + channel, mirrored=False)
    west_edge = max(inst.getBBox().xMax() for inst in west)
    east_edge = min(inst.getBBox().xMin() for inst in east)
    # Logic that crowds a pin channel blocks the wires into it: keep global placement out, buffers may go in.
    soft = odb.dbBlockage_create(block, west_edge, row_bottom, east_edge, core.yMax())
    soft.setSoft()
    x += west_width + channel + east_width
    if number < len(pairs) - 1:
        right = max(inst.getBBox().xMax() for inst in west + east)
        odb.dbBlockage_create(block, right, row_bottom, right + back_gap, core.yMax())
        x += back_gap

# CHECKS
grid = tech.getDB().getTech().getManufacturingGrid()
die = block.getDieArea()
for inst in macros:
    box = inst.getBBox()
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        fail(f"{inst.getName()} leaves the core")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{macros[first].getName()} overlaps {macros[second].getName()}")

for west, east in pairs:
    for inst in west + east:
        box = inst.getBBox()
        print(f"{inst.getName():48} {inst.getMaster().getName():18} {inst.getOrient():3} "
              f"{box.xMin() / to_dbu:9.3f} {box.yMin() / to_dbu:9.3f} {box.xMax() / to_dbu:9.3f} {box.yMax() / to_dbu:9.3f}")

design.writeDb(target)
