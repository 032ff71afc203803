"""Detailed route of the nets without wires in a scratch session read from a DEF, with every other net held,
and the new wires spliced into the database.

Usage: python3 route_def_held.py IN.odb OUT.odb TAG
The environment gives BUILD_DIR (with the base as 0_base.odb), NUM_THREADS, TECH_LEF, CELL_LEFS, MACRO_LEFS,
MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_LAYER and BASE_KEEPOUTS, as for eco/droute.tcl, and the script
runs from the checkout's top, since the route session sources eco/common.tcl. DEFHELD_HOLD chooses how the DEF
holds a net: fixed (default, its own wiring marked FIXED), routed (ROUTED, clock nets FIXED; the router may
then move held nets near its markers) or special (special wiring, as sign-off's notes give it; on ASAP7 the
router then misses corner spacing and end-of-line rules against held wires).
DEFHELD_MARGIN (um, default 3) widens the scratch window around the guides, DEFHELD_CHECK_STRIPS (default 8)
sets the strips of the checker, and DEFHELD_RESUME=1 starts again at the splice from the last route.
Scratch files go to BUILD_DIR/TAG_defheld/, reports to BUILD_DIR/reports/TAG_defheld*, logs to
BUILD_DIR/logs/TAG_defheld_*.log. The run ends with ROUTE DEF HELD PASS only when the checker in a session of
its own finds no marker that the base does not have, every net reaches all its pins and no net breaks an
antenna rule.
"""
import json
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"[ERROR FLW-0180] {message}", flush=True)
    sys.exit(1)


def build_paths(tag):
    build = os.environ["BUILD_DIR"]
    work = os.path.join(build, f"{tag}_defheld")
    reports = os.path.join(build, "reports")
    return build, work, reports


MARKER = re.compile(r"violation type: (.*?)\n\s*srcs:(.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                    r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def markers(report):
    """Markers of a checker report as (type, layer, box in um, net names)."""
    with open(report) as handle:
        text = handle.read()
    found = [(kind.strip(), layer, tuple(round(float(value), 3) for value in (x1, y1, x2, y2)),
              [re.sub(r"^net:", "", token) for token in sources.split()])
             for kind, sources, x1, y1, x2, y2, layer in MARKER.findall(text)]
    if text.count("violation type") != len(found):
        fail(f"{report}: {text.count('violation type')} markers, but {len(found)} read")
    return found


# DRIVER
# Every step runs in an OpenROAD session of its own and hands the next one files under the work folder.
if len(sys.argv) == 4 and not sys.argv[1].startswith("--"):
    source, target, tag = sys.argv[1:4]
    build, work, reports = build_paths(tag)
    os.makedirs(work, exist_ok=True)
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    os.makedirs(reports, exist_ok=True)
    summary_file = os.path.join(reports, f"{tag}_defheld.txt")
    summary = []

    def note(line):
        print(f"[INFO FLW-0181] {line}", flush=True)
        summary.append(line)
        with open(summary_file, "w") as out:
            out.write("\n".join(summary) + "\n")

    def session(name, *arguments):
        log = os.path.join(build, "logs", f"{tag}_defheld_{name}.log")
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["NUM_THREADS"],
                   os.path.abspath(sys.argv[0]), *arguments]
        start = time.time()
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
            _, status, usage = os.wait4(process.pid, 0)
        code = os.waitstatus_to_exitcode(status)
        note(f"{name}: {time.time() - start:.0f} s, peak {usage.ru_maxrss / 1e6:.2f} GB, exit status {code}")
        if code != 0:
            fail(f"step {name} failed (exit status {code}), see {log}")

    def result(name):
        with open(os.path.join(work, name)) as handle:
            return json.load(handle)

    started = time.time()
    routed = os.path.join(work, "routed.odb")
    pins_file = os.path.join(work, "release_pins.txt")
    base = os.path.join(build, "0_base.odb")
    # DEFHELD_RESUME=1 starts at the splice from the last route's files.
    resume = os.environ.get("DEFHELD_RESUME") == "1" and os.path.exists(routed) \
        and os.path.exists(os.path.join(work, "route.json"))
    for stale in (target,) if resume else (routed, target, os.path.join(work, "held.def"), pins_file):
        if os.path.exists(stale):
            os.remove(stale)

    # A pin without access point stops the router (DRT-1231, or DRT-0300 as it writes back), also on nets
    # that the ECO did not touch; the net of that pin is then routed too, in a new split, at most twice.
    for attempt in range(0 if resume else 3):
        session("split", "--split", source, base, tag)
        split = result("split.json")
        note(f"nets to route {len(split['route'])} (clock nets {len(split['route_clock'])}), held {split['held']} "
             f"(clock nets {split['held_clock']}); wired nets that reach not all their pins {len(split['open'])}, "
             f"released over {split['changed_cells']} changed cells {len(split['released'])}, released for pin "
             f"access {len(split['pin_released'])}, clock nets held over changed cells "
             f"{len(split['clock_over_changed'])}")
        note(f"scratch window: {split['window_tiles']} tiles, {split['window_cells']} cells, "
             f"{split['window_held']} held nets")
        try:
            session("route", "--route", tag)
            break
        except SystemExit:
            with open(os.path.join(build, "logs", f"{tag}_defheld_route.log")) as handle:
                pins = re.findall(r"(?:DRT-1231\] Pin|DRT-0300\].*?pin) (\S+)", handle.read())
            if not pins or attempt == 2:
                raise
            note(f"pins without access point: {' '.join(sorted(set(pins)))}")
            with open(pins_file, "a") as out:
                out.write("\n".join(pins) + "\n")
    if resume:
        note(f"resumed at the splice from {routed}")
        split = result("split.json")
    route = result("route.json")
    note(f"global route overflow {split['overflow']}, router violations {route['violations']}, "
         f"via-1 keepouts {route['keepouts']}")
    if route["violations"] != 0:
        fail(f"the detailed router left {route['violations']} violations, see "
             f"{os.path.join(reports, tag + '_defheld_drc.rpt')}")
    session("splice", "--splice", source, routed, target, tag)
    splice = result("splice.json")
    note(f"wires spliced {splice['spliced']}: {len(split['route'])} routed, {len(splice['moved'])} held nets that the "
         f"router moved ({len(splice['moved_clock'])} clock nets); other held nets whose shapes changed "
         f"{splice['held_changed']}")
    route_seconds = time.time() - started

    # CHECKS IN SESSIONS OF THEIR OWN
    # The base's markers are kept while the base is older than its report.
    base_report = os.path.join(reports, f"{tag}_defheld_base.rpt")
    if os.path.exists(base_report) and os.path.getmtime(base_report) > os.path.getmtime(base):
        note(f"base check: markers of {base_report} reused")
    else:
        session("base_check", "--check", base, base_report, tag, "base")
    fresh_report = os.path.join(reports, f"{tag}_defheld_fresh.rpt")
    session("check", "--check", target, fresh_report, tag, "out")
    check = result("check_out.json")
    reference = set((kind, layer, box) for kind, layer, box, _ in markers(base_report))
    found = list({(kind, layer, box, tuple(sorted(names))): (kind, layer, box, names)
                  for kind, layer, box, names in markers(fresh_report)}.values())
    new = [marker for marker in found if marker[:3] not in reference]
    routed_names = set(split["route"]) | set(splice["moved"])
    between = [marker for marker in new if len(set(marker[3])) > 1]
    note(f"checker markers: base {len(reference)} places, result {len(found)}, not on the base {len(new)}: "
         f"{len(between)} between two nets, {len(new) - len(between)} on one net; "
         f"{sum(1 for m in new if routed_names & set(m[3]))} name a routed net")
    note(f"nets open {len(check['open'])}, antenna nets {check['antennas']}")
    note(f"steps before the checks: {route_seconds:.0f} s; with the checks: {time.time() - started:.0f} s")
    with open(os.path.join(reports, f"{tag}_defheld_new_markers.txt"), "w") as out:
        for kind, layer, box, names in new:
            out.write(f"{kind} {layer} {box} {' '.join(names)}\n")
    if new or check["open"] or check["antennas"]:
        fail(f"the route is not clean, see {summary_file}")
    print("ROUTE DEF HELD PASS", flush=True)
    sys.exit(0)

# SESSION
import odb
from openroad import Design, Tech

mode = sys.argv[1]
tag = sys.argv[-1] if mode != "--check" else sys.argv[4]
build, work, reports = build_paths(tag)


def write_result(name, content):
    with open(os.path.join(work, name), "w") as out:
        json.dump(content, out, indent=1)


def signal_net(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def terminal_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


# WIRE DECODING
# The Python interface has neither dbWireShapeItr nor the rectangles of dbWireDecoder, and dbWirePathItr
# skips the router's patches, so the raw opcodes are read here as dbWireShapeItr reads them.
OPCODE, VIA_EXIT_TOP, EXTENSION = 0x1F, 0x80, 0x80
PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR, VIA, TECH_VIA, ITERM, BTERM = range(11)
VWIRE, RECT = 13, 14
WIRE_TYPES = {0x00: "NONE", 0x20: "COVER", 0x40: "FIXED", 0x60: "ROUTED", 0x80: "NOSHIELD"}


def raw(wire):
    return [wire.getOpcode(i) for i in range(wire.length())], [wire.getData(i) for i in range(wire.length())]


def rule_of(block, opcode, operand):
    owner = block if opcode & 0x80 else block.getTech()
    return odb.dbTechLayerRule_getTechLayerRule(owner, operand)


def via_of(block, opcode, operand):
    if opcode & OPCODE == VIA:
        return odb.dbVia_getVia(block, operand)
    return odb.dbTechVia_getTechVia(block.getTech(), operand)


def point_before(block, opcodes, data, index):
    """Point and layer that a junction names, walking back as getPrevPoint does."""
    tech = block.getTech()
    x = y = layer = None
    while True:
        code = opcodes[index] & OPCODE
        if code in (PATH, SHORT):
            if layer is None:
                layer = odb.dbTechLayer_getTechLayer(tech, data[index])
        elif code == JUNCTION:
            index = data[index]
            continue
        elif code == X and x is None:
            x = data[index]
        elif code == Y and y is None:
            y = data[index]
        elif code in (VIA, TECH_VIA) and layer is None:
            via = via_of(block, opcodes[index], data[index])
            layer = via.getTopLayer() if opcodes[index] & VIA_EXIT_TOP else via.getBottomLayer()
        if x is not None and y is not None and layer is not None:
            return x, y, layer
        index -= 1
        if index < 0:
            fail("a junction points before the start of its wire")


def segment(layer, x0, y0, ext0, x1, y1, ext1, half, default_ext):
    ext0 = default_ext if ext0 is None else ext0
    ext1 = default_ext if ext1 is None else ext1
    if x0 == x1:
        low, high = (y0 - ext0, y1 + ext1) if y1 > y0 else (y1 - ext1, y0 + ext0) if y1 < y0 else (y0 - half, y0 + half)
        return (layer.getName(), x0 - half, low, x0 + half, high)
    low, high = (x0 - ext0, x1 + ext1) if x1 > x0 else (x1 - ext1, x0 + ext0)
    return (layer.getName(), low, y0 - half, high, y0 + half)


def wire_shapes(block, wire):
    """Metal of a wire as ('rect', layer, x1, y1, x2, y2) and ('via', via, x, y), as dbWireShapeItr gives it."""
    opcodes, data = raw(wire)
    tech = block.getTech()
    shapes = []
    layer = None
    x0 = y0 = 0
    ext0 = None
    half = 0
    points = 0
    has_width = False
    index = 0
    while index < len(opcodes):
        opcode, operand = opcodes[index], data[index]
        code = opcode & OPCODE
        index += 1
        if code in (PATH, SHORT, VWIRE):
            layer = odb.dbTechLayer_getTechLayer(tech, operand)
            points = 0
            half = layer.getWidth() >> 1
        elif code == JUNCTION:
            x0, y0, layer = point_before(block, opcodes, data, operand)
            ext0 = None
            points = 0
            half = layer.getWidth() >> 1
        elif code == RULE:
            half = rule_of(block, opcode, operand).getWidth() >> 1
            has_width = True
        elif code == X:
            x1 = operand
            if points == 0:
                opcode, y1 = opcodes[index], data[index]
                index += 1
            else:
                y1 = y0
            ext1 = None
            if opcode & EXTENSION:
                ext1 = data[index]
                index += 1
            points += 1
            if points > 1:
                width = half
                if not has_width and layer.getDirection() == "VERTICAL":
                    width = layer.getWrongWayWidth() // 2
                shapes.append(("rect",) + segment(layer, x0, y0, ext0, x1, y1, ext1, width, half))
            x0, y0, ext0 = x1, y1, ext1
        elif code == Y:
            y1 = operand
            ext1 = None
            if opcode & EXTENSION:
                ext1 = data[index]
                index += 1
            points += 1
            width = half
            if not has_width and layer.getDirection() == "HORIZONTAL":
                width = layer.getWrongWayWidth() // 2
            shapes.append(("rect",) + segment(layer, x0, y0, ext0, x0, y1, ext1, width, half))
            y0, ext0 = y1, ext1
        elif code == COLINEAR:
            points += 1
            if opcode & EXTENSION:
                ext0 = operand
            elif ext0 is not None:
                ext0 = None
            elif points > 1:
                shapes.append(("rect",) + segment(layer, x0, y0, None, x0, y0, None, half, half))
        elif code in (VIA, TECH_VIA):
            via = via_of(block, opcode, operand)
            layer = via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()
            if not has_width:
                half = layer.getWidth() >> 1
            ext0 = None
            shapes.append(("via", via, x0, y0))
        elif code == RECT:
            dx1, dy1, dx2, dy2 = operand, data[index], data[index + 1], data[index + 2]
            index += 3
            shapes.append(("rect", layer.getName(), x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2))
    return shapes


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def flat_shapes(block, wire):
    """Every box of a wire, vias resolved into their layers, as a sorted list."""
    boxes = []
    for shape in wire_shapes(block, wire):
        if shape[0] == "rect":
            boxes.append(shape[1:])
        else:
            boxes.extend(via_boxes(*shape[1:]))
    return sorted(boxes)


def merged_shapes(block, wire):
    """Metal of a wire per layer as the union of its boxes, in slabs along x; equal for equal metal however the
    writer split its paths."""
    by_layer = {}
    for layer, x1, y1, x2, y2 in flat_shapes(block, wire):
        by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
    merged = {}
    for layer, boxes in by_layer.items():
        edges = sorted(set(x for box in boxes for x in (box[0], box[2])))
        slabs = []
        for left, right in zip(edges, edges[1:]):
            spans = sorted((y1, y2) for x1, y1, x2, y2 in boxes if x1 <= left and x2 >= right)
            joined = []
            for low, high in spans:
                if joined and low <= joined[-1][1]:
                    joined[-1][1] = max(joined[-1][1], high)
                else:
                    joined.append([low, high])
            spans = tuple(tuple(span) for span in joined)
            if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
                slabs[-1][1] = right
            elif spans:
                slabs.append([left, right, spans])
        merged[layer] = [(left, right, spans) for left, right, spans in slabs]
    return merged


# CONNECTIVITY
def open_terminals(block, net):
    """Terminals of a net that its wire does not join to the first one, by touching boxes on each layer."""
    groups = []
    terminals = []
    for iterm in net.getITerms():
        boxes = [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                 for layer, rect in iterm.getGeometries()]
        terminals.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", len(groups)))
        groups.append(boxes)
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for pin in bterm.getBPins() for box in pin.getBoxes()]
        terminals.append((bterm.getName(), len(groups)))
        groups.append(boxes)
    if len(terminals) < 2:
        return []
    if net.getWire() is not None:
        for shape in wire_shapes(block, net.getWire()):
            groups.append([shape[1:]] if shape[0] == "rect" else via_boxes(*shape[1:]))
    parent = list(range(len(groups)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_layer = {}
    for number, boxes in enumerate(groups):
        for box in boxes:
            by_layer.setdefault(box[0], []).append((box[1], box[2], box[3], box[4], number))
    for boxes in by_layer.values():
        boxes.sort()
        active = []
        for x1, y1, x2, y2, number in boxes:
            active = [item for item in active if item[2] >= x1]
            for _, other_y1, _, other_y2, other in active:
                if other_y1 <= y2 and y1 <= other_y2:
                    parent[find(number)] = find(other)
            active.append((x1, y1, x2, y2, number))
    root = find(terminals[0][1])
    return [name for name, number in terminals if find(number) != root]


# SPLIT
# The nets without wires, and wired nets that do not reach all their pins, are routed. So is each non-clock
# net with metal on the pin layers (up to the lowest routing layer) over a cell that is new, resized or moved
# against the base: there a held wire covers the cell's pin access, and the router cannot clear the short
# (gcd trial: 64 passes on one short against a held M2 wire over a new buffer's output). Every other net with a
# wire is held. By default it keeps its wiring in the scratch DEF, marked FIXED: the router then reads it as
# initial routing, leaves it in place and checks its own wires against it by every rule. As special wiring
# (each segment and patch a rectangle, each via at its place) it is a fixed shape to the router, whose checker
# then skips corner spacing and end-of-line rules against it (gcd trial: 9 corner-spacing markers between new
# and held wires in a session of its own, none in the router's).
if mode == "--split":
    source, base = sys.argv[2:4]
    hold = os.environ.get("DEFHELD_HOLD", "fixed")
    if hold not in ("fixed", "routed", "special"):
        fail(f"DEFHELD_HOLD is {hold}, not fixed, routed or special")
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, base)
    base_block = base_db.getChip().getBlock()
    changed = []
    for inst in block.getInsts():
        before = base_block.findInst(inst.getName())
        if before is None or before.getMaster().getName() != inst.getMaster().getName() \
                or before.getLocation() != inst.getLocation() or before.getOrient() != inst.getOrient():
            box = inst.getBBox()
            changed.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    lowest = block.getTech().findLayer(os.environ["MIN_ROUTING_LAYER"]).getNumber()
    pin_layers = set(layer.getName() for layer in block.getTech().getLayers() if layer.getNumber() <= lowest)
    bins = {}
    for number, (x1, y1, x2, y2) in enumerate(changed):
        for column in range(x1 // 1000, x2 // 1000 + 1):
            for row in range(y1 // 1000, y2 // 1000 + 1):
                bins.setdefault((column, row), []).append(number)

    def over_changed(boxes):
        for layer, x1, y1, x2, y2 in boxes:
            if layer not in pin_layers:
                continue
            for column in range(x1 // 1000, x2 // 1000 + 1):
                for row in range(y1 // 1000, y2 // 1000 + 1):
                    for number in bins.get((column, row), ()):
                        cx1, cy1, cx2, cy2 = changed[number]
                        if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                            return True
        return False

    access_nets = set()
    pins_file = os.path.join(work, "release_pins.txt")
    if os.path.exists(pins_file):
        with open(pins_file) as handle:
            for pin in handle.read().split():
                inst_name, _, term = pin.rpartition("/")
                inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
                iterm = inst.findITerm(term) if inst else None
                if iterm is None or iterm.getNet() is None:
                    fail(f"pin {pin} without access point is not in {source}")
                if iterm.getNet().getSigType() == "CLOCK":
                    fail(f"pin {pin} without access point is on clock net {iterm.getNet().getName()}, which stays")
                access_nets.add(iterm.getNet().getName())
    route = []
    opened = []
    released = []
    pin_released = []
    clock_over = []
    held = {}
    for net in block.getNets():
        if not signal_net(net):
            continue
        if net.getWire() is None:
            if terminal_count(net) > 1:
                route.append(net.getName())
            continue
        missing = open_terminals(block, net)
        if missing:
            opened.append(net.getName())
            route.append(net.getName())
            continue
        if net.getName() in access_nets:
            pin_released.append(net.getName())
            route.append(net.getName())
            continue
        if over_changed(flat_shapes(block, net.getWire())):
            if net.getSigType() != "CLOCK":
                released.append(net.getName())
                route.append(net.getName())
                continue
            clock_over.append(net.getName())
        held[net.getName()] = net
    patched = os.path.join(work, "patched.def")
    odb.write_def(block, patched)

    def special_wiring(net):
        lines = []
        for shape in wire_shapes(block, net.getWire()):
            if shape[0] == "rect":
                _, layer, x1, y1, x2, y2 = shape
                lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            else:
                _, via, x, y = shape
                lines.append(f"      + ROUTED {via.getBottomLayer().getName()} 0 ( {x} {y} ) {via.getName()}")
        return lines

    def def_net(name):
        return block.findNet(name) or block.findNet(name.replace("\\", ""))

    # The NETS section loses the held nets, and SPECIALNETS gains them with the connections and use that the
    # writer gave them. Names are taken from the DEF text, so that its escapes stay as written.
    wired_routes = set(opened + released + pin_released)
    net_keywords = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "FREQUENCY", "ORIGINAL",
                    "PATTERN", "ESTCAP", "VPIN", "SUBNET", "XTALK", "SHIELDNET", "NOSHIELD"}

    def unwired_entry(tokens):
        """A net entry without its wiring, for a routed net that had a wire."""
        kept = []
        wiring = False
        for position, token in enumerate(tokens):
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if token == "+" and following in ("ROUTED", "FIXED", "COVER"):
                wiring = True
            elif token == "+" and following in net_keywords or token == ";":
                wiring = False
            if not wiring:
                kept.append(token)
        return kept

    specials = os.path.join(work, "held_specials.part")
    held_count = 0
    kept_count = 0
    seen = set()
    held_def = os.path.join(work, "held.def")
    section = None
    entry = []
    with open(patched) as handle, open(specials, "w") as special_out, open(held_def + ".nets", "w") as nets_out:
        for line in handle:
            stripped = line.strip()
            if section is None and re.match(r"^NETS \d+ ;", stripped):
                section = "nets"
                continue
            if section == "nets":
                if stripped == "END NETS":
                    section = None
                    continue
                entry.append(line)
                if not stripped.endswith(";"):
                    continue
                tokens = " ".join(entry).split()
                if tokens[0] != "-":
                    fail(f"unreadable net entry in {patched}: {entry[0].strip()}")
                name = tokens[1]
                net = def_net(name)
                if net is None:
                    fail(f"net {name} of {patched} is not in {source}")
                if net.getName() in held and hold != "special":
                    seen.add(net.getName())
                    text = "".join(entry)
                    if hold == "fixed" or net.getSigType() == "CLOCK":
                        text = re.sub(r"\+ ROUTED ", "+ FIXED ", text)
                    nets_out.write(text)
                    kept_count += 1
                elif net.getName() in held:
                    seen.add(net.getName())
                    connections = []
                    position = 2
                    while position < len(tokens) and tokens[position] == "(":
                        connections.append(" ".join(tokens[position:position + 4]))
                        position += 4
                    use = re.search(r"\+ USE (\w+)", " ".join(tokens))
                    special_out.write(f"    - {name} {' '.join(connections)}\n")
                    special_out.write("\n".join(special_wiring(net)) + "\n")
                    special_out.write(f"      + USE {use.group(1) if use else 'SIGNAL'} ;\n")
                    held_count += 1
                elif net.getName() in wired_routes:
                    nets_out.write(f"    - {' '.join(unwired_entry(tokens[1:]))}\n")
                    kept_count += 1
                else:
                    nets_out.write("".join(entry))
                    kept_count += 1
                entry = []
    if seen != set(held):
        fail(f"{len(set(held) - seen)} held nets are not in the NETS section of {patched}")
    with open(patched) as handle, open(held_def, "w") as out:
        section = None
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^SPECIALNETS (\d+) ;", stripped)
            if match:
                out.write(f"SPECIALNETS {int(match.group(1)) + held_count} ;\n")
                section = "special"
                continue
            if section == "special" and stripped == "END SPECIALNETS":
                with open(specials) as part:
                    for special_line in part:
                        out.write(special_line)
                out.write(line)
                section = None
                continue
            if re.match(r"^NETS \d+ ;", stripped):
                out.write(f"NETS {kept_count} ;\n")
                with open(held_def + ".nets") as part:
                    for net_line in part:
                        out.write(net_line)
                section = "nets"
                continue
            if section == "nets":
                if stripped == "END NETS":
                    out.write(line)
                    section = None
                continue
            out.write(line)
    os.remove(specials)
    os.remove(held_def + ".nets")

    # GLOBAL ROUTE AND WINDOW
    # The global route runs here, on the whole database, and its guides go to the scratch session. The scratch
    # design keeps only the cells and held nets in 2 um tiles within DEFHELD_MARGIN (um) of those guides or
    # of the cells of a net to route: on the whole die the router's pin access took 11 minutes and each of its
    # passes 17, at two threads and 11 GB (40 buffers on the release's base). The splice then requires every
    # new wire to stay a tile inside the window, where no dropped wire can come near it.
    for name in route:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    design.evalTclString("source eco/common.tcl")
    design.evalTclString("set_routing")
    design.evalTclString("utl::teeStringBegin")
    design.evalTclString("global_route -verbose -allow_congestion")
    text = design.evalTclString("utl::teeStringEnd")
    with open(os.path.join(reports, f"{tag}_defheld_overflow.txt"), "w") as out:
        out.write(text)
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.MULTILINE)
    if not totals:
        fail("no congestion table in the global router's output")
    dbu = block.getDbUnitsPerMicron()
    tile = 2 * dbu
    margin = int(float(os.environ.get("DEFHELD_MARGIN", "3")) * dbu)
    window = set()

    def add_window(x1, y1, x2, y2):
        for column in range(max(x1 - margin, 0) // tile, (x2 + margin) // tile + 1):
            for row in range(max(y1 - margin, 0) // tile, (y2 + margin) // tile + 1):
                window.add((column, row))

    with open(os.path.join(work, "guides.txt"), "w") as out:
        for name in route:
            net = block.findNet(name)
            guides = list(net.getGuides())
            if not guides:
                fail(f"net {name} got no global route")
            out.write(f"{name}\n(\n")
            for guide in guides:
                box = guide.getBox()
                out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
                add_window(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            out.write(")\n")
            for iterm in net.getITerms():
                box = iterm.getInst().getBBox()
                add_window(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                add_window(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def in_window(x1, y1, x2, y2):
        return any((column, row) in window for column in range(x1 // tile, x2 // tile + 1)
                   for row in range(y1 // tile, y2 // tile + 1))

    def def_inst(name):
        return block.findInst(name) or block.findInst(name.replace("\\", ""))

    kept_insts = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if in_window(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            kept_insts.add(inst.getName())
    kept_nets = set(route)
    for name, net in held.items():
        if any(in_window(*box[1:]) for box in flat_shapes(block, net.getWire())):
            kept_nets.add(name)

    def kept_connections(tokens):
        """An entry without the connections to dropped cells; connections come before the first option."""
        kept = []
        position = 0
        end = tokens.index("+") if "+" in tokens else len(tokens)
        while position < end:
            if tokens[position] == "(" and position + 3 < len(tokens) and tokens[position + 3] == ")":
                inst_name = tokens[position + 1]
                if def_inst(inst_name) is None and inst_name not in ("*", "PIN"):
                    fail(f"component {inst_name} of the DEF is not in {source}")
                if inst_name in ("*", "PIN") or def_inst(inst_name).getName() in kept_insts:
                    kept.extend(tokens[position:position + 4])
                position += 4
            else:
                kept.append(tokens[position])
                position += 1
        return kept + tokens[end:]

    full_def = held_def + ".full"
    os.replace(held_def, full_def)
    with open(full_def) as handle, open(held_def + ".body", "w") as out:
        section = None
        entry = []
        counts = {}
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;", stripped)
            if match:
                section = match.group(1)
                counts[section] = 0
                out.write(f"@{section}@\n")
                continue
            if section and stripped == f"END {section}":
                section = None
                out.write(line)
                continue
            if section is None:
                out.write(line)
                continue
            entry.append(line)
            if not stripped.endswith(";"):
                continue
            tokens = " ".join(entry).split()
            entry = []
            if section == "COMPONENTS":
                if def_inst(tokens[1]).getName() not in kept_insts:
                    continue
                out.write(" ".join(tokens) + "\n")
            elif section == "SPECIALNETS":
                out.write(" ".join(kept_connections(tokens)) + "\n")
            else:
                if def_net(tokens[1]).getName() not in kept_nets:
                    continue
                out.write(" ".join(kept_connections(tokens)) + "\n")
            counts[section] += 1
    with open(held_def + ".body") as handle, open(held_def, "w") as out:
        for line in handle:
            match = re.match(r"^@(\w+)@$", line.strip())
            out.write(f"{match.group(1)} {counts[match.group(1)]} ;\n" if match else line)
    os.remove(held_def + ".body")
    os.remove(full_def)
    die = block.getDieArea()
    die_tiles = [die.xMin() // tile, die.yMin() // tile, die.xMax() // tile, die.yMax() // tile]
    write_result("window.json", {"tile": tile, "tiles": sorted(window), "nets": sorted(kept_nets), "die": die_tiles})

    clock = [name for name in route if block.findNet(name).getSigType() == "CLOCK"]
    write_result("split.json", {"hold": hold, "overflow": int(totals[-1][2]), "route": route, "route_clock": clock,
                                "open": opened, "released": released, "pin_released": pin_released,
                                "changed_cells": len(changed), "clock_over_changed": clock_over, "held": len(held),
                                "window_tiles": len(window), "window_cells": len(kept_insts),
                                "window_held": len(kept_nets) - len(route),
                                "held_clock": sum(1 for net in held.values() if net.getSigType() == "CLOCK")})
    with open(os.path.join(reports, f"{tag}_defheld_nets.txt"), "w") as out:
        for name in route:
            reason = " (wired, open)" if name in opened else " (over a changed cell)" if name in released \
                else " (pin access)" if name in pin_released else ""
            out.write(f"{name}{reason}\n")
    sys.exit(0)

# ROUTE
# A session read from the DEF alone: in one that read the database, the held nets' pins crashed the router.
if mode == "--route":
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_lef {os.environ['TECH_LEF']}")
    for lef in (os.environ["CELL_LEFS"] + " " + os.environ.get("MACRO_LEFS", "")).split():
        design.evalTclString(f"read_lef {lef}")
    design.evalTclString(f"read_def {os.path.join(work, 'held.def')}")
    block = design.getBlock()
    design.evalTclString("source eco/common.tcl")
    design.evalTclString("set_routing")
    with open(os.path.join(work, "split.json")) as handle:
        to_route = json.load(handle)["route"]
    for name in to_route:
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getWire() is not None:
            fail(f"net {name} does not stand in the scratch design as a net to route")

    design.evalTclString(f"read_guides {os.path.join(work, 'guides.txt')}")
    for name in to_route:
        if not block.findNet(name).getGuides():
            fail(f"net {name} has no guide in the scratch design")

    # VIA-1 KEEPOUTS
    v1 = block.getTech().findLayer("V1")
    dbu = block.getDbUnitsPerMicron()
    made = []
    with open(os.environ["BASE_KEEPOUTS"]) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                fail(f"unreadable keepout line in {os.environ['BASE_KEEPOUTS']}: {line.strip()}")
            xlo, ylo, xhi, yhi = (int(round(float(value) * dbu)) for value in fields)
            made.append(odb.dbObstruction_create(block, v1, xlo, ylo, xhi, yhi))

    # DETAILED ROUTE
    design.evalTclString("utl::teeStringBegin")
    design.evalTclString(f"detailed_route -output_drc {os.path.join(reports, tag + '_defheld_drc.rpt')} -verbose 1")
    text = design.evalTclString("utl::teeStringEnd")
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        fail("the detailed router reported no violation count")
    for keepout in made:
        odb.dbObstruction_destroy(keepout)
    left = [name for name in to_route if block.findNet(name).getWire() is None]
    if left:
        fail(f"{len(left)} nets are still without wires, the first {left[0]}")
    odb.write_db(block.getDataBase(), os.path.join(work, "routed.odb"))
    write_result("route.json", {"violations": int(counts[-1]),
                                "keepouts": len(made)})
    sys.exit(0)

# SPLICE
# Each routed net's wire is encoded again into the patched database, op for op, with layers, vias, rules and
# terminals found by name; a block via that the patched database lacks is copied. Held nets are not touched.
if mode == "--splice":
    source, routed_db, target = sys.argv[2:5]
    session_tech = Tech()
    design = Design(session_tech)
    design.readDb(source)
    block = design.getBlock()
    tech = block.getTech()
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, routed_db)
    scratch = scratch_db.getChip().getBlock()
    with open(os.path.join(work, "split.json")) as handle:
        to_route = json.load(handle)["route"]
    # Without special wiring the router may have moved held nets too, and it writes every wire back in its own
    # order, so a held net counts as moved only where its merged metal differs.
    with open(os.path.join(work, "window.json")) as handle:
        window_data = json.load(handle)
    in_scratch = set(window_data["nets"])
    moved = []
    for net in block.getNets():
        if net.getWire() is None or net.getName() in to_route or net.getName() not in in_scratch \
                or not signal_net(net):
            continue
        routed_net = scratch.findNet(net.getName())
        if routed_net is None or routed_net.isSpecial():
            continue
        if routed_net.getWire() is None \
                or merged_shapes(scratch, routed_net.getWire()) != merged_shapes(block, net.getWire()):
            moved.append(net.getName())
    moved_clock = [name for name in moved if block.findNet(name).getSigType() == "CLOCK"]

    # Every new wire must lie a tile inside the window.
    tile = window_data["tile"]
    window = set(tuple(item) for item in window_data["tiles"])
    low_column, low_row, high_column, high_row = window_data["die"]

    def covered(column, row):
        return (column, row) in window or not (low_column <= column <= high_column and low_row <= row <= high_row)

    inside = set((column, row) for column, row in window
                 if all(covered(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)))
    outside = []
    for name in to_route + moved:
        for layer, x1, y1, x2, y2 in flat_shapes(scratch, scratch.findNet(name).getWire()):
            if any((column, row) not in inside for column in range(x1 // tile, x2 // tile + 1)
                   for row in range(y1 // tile, y2 // tile + 1)):
                outside.append(name)
                break
    if outside:
        fail(f"{len(outside)} routed nets leave the window's interior, the first {outside[0]}; "
             f"raise DEFHELD_MARGIN")
    held_before = {net.getName(): flat_shapes(block, net.getWire()) for net in block.getNets()
                   if net.getWire() is not None and net.getName() not in to_route and net.getName() not in moved}

    def target_via(via):
        if isinstance(via, odb.dbTechVia):
            found = tech.findVia(via.getName())
        else:
            found = block.findVia(via.getName()) or odb.dbVia_copy(block, via)
        if found is None:
            fail(f"via {via.getName()} is not in {source}")
        return found

    def target_rule(rule):
        ndr = rule.getNonDefaultRule()
        owner = block.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
        found = owner.getLayerRule(tech.findLayer(rule.getLayer().getName())) if owner else None
        if found is None:
            fail(f"rule {ndr.getName()} is not in {source}")
        return found

    for name in to_route + moved:
        net = block.findNet(name)
        wire_from = scratch.findNet(name).getWire()
        if wire_from is None:
            fail(f"net {name} has no wire after the route")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        opcodes, data = raw(wire_from)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        junctions = {}
        index = 0
        while index < len(opcodes):
            opcode, operand = opcodes[index], data[index]
            code = opcode & OPCODE
            start = index
            index += 1
            kind = WIRE_TYPES[opcode & 0xE0] if code in (PATH, JUNCTION) else None
            rule = None
            if code in (PATH, JUNCTION) and index < len(opcodes) and opcodes[index] & OPCODE == RULE:
                rule = target_rule(rule_of(scratch, opcodes[index], data[index]))
                index += 1
            if code == PATH:
                layer = tech.findLayer(odb.dbTechLayer_getTechLayer(scratch.getTech(), operand).getName())
                encoder.newPath(layer, kind, rule) if rule else encoder.newPath(layer, kind)
                previous = None
            elif code == JUNCTION:
                if operand not in junctions:
                    fail(f"net {name}: a junction names an index that is not a point")
                encoder.newPath(junctions[operand], kind, rule) if rule else encoder.newPath(junctions[operand], kind)
                previous = None
            elif code in (X, Y, COLINEAR):
                if code == X and previous is None:
                    x, y = operand, data[index]
                    opcode = opcodes[index]
                    index += 1
                elif code == X:
                    x, y = operand, previous[1]
                elif code == Y:
                    x, y = previous[0], operand
                else:
                    x, y = previous
                ext = None
                if code == COLINEAR and opcode & EXTENSION:
                    ext = operand
                elif code != COLINEAR and opcode & EXTENSION:
                    ext = data[index]
                    index += 1
                # With three integers the interface takes the overload whose third argument is a property.
                made = encoder.addPoint(x, y, ext, 0) if ext is not None else encoder.addPoint(x, y)
                for position in range(start, index):
                    junctions[position] = made
                previous = (x, y)
            elif code in (VIA, TECH_VIA):
                via = target_via(via_of(scratch, opcode, operand))
                made = encoder.addTechVia(via) if code == TECH_VIA else encoder.addVia(via)
                junctions[start] = made
            elif code == RECT:
                encoder.addRect(operand, data[index], data[index + 1], data[index + 2])
                index += 3
            elif code == ITERM:
                iterm_from = odb.dbITerm_getITerm(scratch, operand)
                inst = block.findInst(iterm_from.getInst().getName())
                encoder.addITerm(inst.findITerm(iterm_from.getMTerm().getName()))
            elif code == BTERM:
                encoder.addBTerm(block.findBTerm(odb.dbBTerm_getBTerm(scratch, operand).getName()))
            elif code in (SHORT, VWIRE, RULE):
                fail(f"net {name}: opcode {code} of the router's wire is not handled")
        encoder.end()
        if flat_shapes(block, net.getWire()) != flat_shapes(scratch, wire_from):
            fail(f"net {name}: the spliced wire differs from the routed one")
    held_changed = [name for name, shapes in held_before.items() if block.findNet(name).getWire() is None
                    or flat_shapes(block, block.findNet(name).getWire()) != shapes]
    odb.write_db(block.getDataBase(), target)
    write_result("splice.json", {"spliced": len(to_route) + len(moved), "moved": moved, "moved_clock": moved_clock,
                                 "held_changed": len(held_changed)})
    sys.exit(0)

# CHECK
# The router's checker over the die in a session of its own; on the result, also every signal net's
# connection of all its pins and the antenna check.
if mode == "--check":
    database, report, _, kind = sys.argv[2:6]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    die = block.getDieArea()
    if os.path.exists(report):
        os.remove(report)

    # Over the whole die at once the checker took 14 GB on the release's base, at two threads as at four, so
    # it runs over DEFHELD_CHECK_STRIPS upright strips in turn (5.8 GB); a marker on a strip's edge may come
    # twice and counts once.
    strips = int(os.environ.get("DEFHELD_CHECK_STRIPS", "8"))
    width = (die.xMax() - die.xMin()) // strips
    with open(report, "w") as out:
        for number in range(strips):
            x1 = die.xMin() + number * width
            x2 = die.xMax() if number == strips - 1 else x1 + width
            part = f"{report}.{number}"
            design.evalTclString(f"drt::check_drc -output_file {part} -box {{{x1} {die.yMin()} {x2} {die.yMax()}}}")
            if not os.path.exists(part):
                fail(f"the router's checker wrote no report {part}")
            with open(part) as handle:
                out.write(handle.read())
            os.remove(part)
    content = {"markers": len(markers(report))}
    if kind == "out":
        opened = {}
        for net in block.getNets():
            if signal_net(net) and terminal_count(net) > 1:
                missing = open_terminals(block, net)
                if missing:
                    opened[net.getName()] = missing
        content["open"] = opened
        antenna_report = os.path.join(reports, f"{tag}_defheld_antennas.txt")
        content["antennas"] = int(design.evalTclString(f"check_antennas -report_file {antenna_report}"))
    write_result(f"check_{kind}.json", content)
    sys.exit(0)

fail(f"unknown mode {mode}")
