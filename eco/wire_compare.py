"""Wires of the second stepping against the base's, net by net and shape by shape.

Every signal and clock net of the ECO's database is compared with the net of the same name in the base's: the
shapes of its wire (each segment's layer and rectangle, with segments on one track merged, and each via's name
and rectangle), and its connections
(each instance pin with the instance's master and place, each port with its pin shapes). A net is

  unchanged   same connections and same shapes
  changed     its connections differ: a new net, a new, resized or moved cell on it, or a moved port
  rerouted    same connections, other shapes: the router moved it although the ECO did not change it

The report lists the counts, every clock net whose shapes differ and every rerouted net. With --keep-clock
(the second stepping's detailed route), the script stops with an error when any clock net of the base differs
in shapes or is missing; it also stops when it reads no net or no wire, and when the base has no clock net.

Usage: openroad -python wire_compare.py BASE.odb ECO.odb REPORT [--keep-clock]
"""
import sys

import odb


def fail(message):
    print(f"[ERROR FLW-0150] {message}")
    sys.exit(1)


args = [a for a in sys.argv[1:] if not a.startswith("--")]
flags = [a for a in sys.argv[1:] if a.startswith("--")]
if len(args) != 3 or any(f != "--keep-clock" for f in flags):
    fail("usage: wire_compare.py BASE.odb ECO.odb REPORT [--keep-clock]")
base_path, eco_path, report = args
keep_clock = "--keep-clock" in flags


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def shapes(net):
    """Sorted shapes of the net's wire: ('M3', box) for a segment, ('via:NAME', box) for a via."""
    wire = net.getWire()
    if wire is None:
        return ()
    items = []
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                kind = "via:" + via.getName()
            else:
                kind = shape.getTechLayer().getName()
            items.append((kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return merged(items)


def merged(items):
    """Segments of one layer on one track merged where they touch or overlap. The same wire can come back
    from the database split at other points (a branch read as a junction), which changes no metal."""
    kept = []
    runs = {}
    for kind, xlo, ylo, xhi, yhi in items:
        if kind.startswith("via:") or xhi - xlo == yhi - ylo:
            kept.append((kind, xlo, ylo, xhi, yhi))
        elif xhi - xlo > yhi - ylo:
            runs.setdefault((kind, "h", ylo, yhi), []).append((xlo, xhi))
        else:
            runs.setdefault((kind, "v", xlo, xhi), []).append((ylo, yhi))
    for (kind, direction, low, high), spans in runs.items():
        spans.sort()
        start, end = spans[0]
        for span_start, span_end in spans[1:] + [(None, None)]:
            if span_start is not None and span_start <= end:
                end = max(end, span_end)
                continue
            if direction == "h":
                kept.append((kind, start, low, end, high))
            else:
                kept.append((kind, low, start, high, end))
            start, end = span_start, span_end
    return tuple(sorted(kept))


def connections(net):
    items = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        items.append(("pin", inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(),
                      tuple(inst.getLocation()), inst.getOrient()))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        items.append(("port", bterm.getName(), tuple(sorted(boxes))))
    return tuple(sorted(items, key=repr))


def read_nets(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets[net.getName()] = (net.getSigType(), connections(net), shapes(net))
    return nets


base = read_nets(load(base_path))
eco = read_nets(load(eco_path))
if not base or not eco:
    fail("no signal net read")
if not any(entry[2] for entry in base.values()) or not any(entry[2] for entry in eco.values()):
    fail("a database holds no wires")
base_clocks = sorted(name for name, entry in base.items() if entry[0] == "CLOCK")
if not base_clocks:
    fail(f"{base_path} has no clock net")

changed, rerouted, unchanged = [], [], []
for name, (kind, conns, wire) in sorted(eco.items()):
    if name not in base or base[name][1] != conns:
        changed.append(name)
    elif base[name][2] != wire:
        rerouted.append(name)
    else:
        unchanged.append(name)
removed = sorted(set(base) - set(eco))
clock_moved = [name for name in base_clocks if name not in eco or eco[name][2] != base[name][2]]
changed_wired = [name for name in changed if name not in base or base[name][2] != eco[name][2]]

lines = [
    f"# wire_compare: {base_path} -> {eco_path}",
    f"nets compared        {len(eco)}",
    f"nets changed         {len(changed)}   (connections differ; {len(changed_wired)} of them with other shapes)",
    f"nets rerouted        {len(rerouted)}   (same connections, other shapes)",
    f"nets unchanged       {len(unchanged)}",
    f"nets removed         {len(removed)}",
    f"nets with other shapes {len(changed_wired) + len(rerouted)}",
    f"clock nets           {len(base_clocks)} in the base, {len(clock_moved)} with other shapes or missing",
]
for name in clock_moved:
    lines.append(f"clock_net_moved {name}")
for name in rerouted:
    lines.append(f"rerouted {name} {eco[name][0]}")
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines[:8 + min(20, len(clock_moved))]))
if keep_clock and clock_moved:
    fail(f"{len(clock_moved)} clock nets do not keep the base's wires, see {report}")
