"""Detailed route of the nets without wires, with every routed net held as it is.

The detailed router routes every net that has guides, and it does not keep the wires of nets that it is not
asked to route: with all guides kept it routed the whole design over the old wires (1.56 million violations
at 70% of its first pass), and with the guides of routed nets cleared it broke their wires and crashed
(checkConnectivity break on an untouched net, then a segmentation fault). So each routed net is held for the
route: its cell pins are disconnected, its wire is detached, and its shapes are copied into special wires, which
the router reads as fixed shapes and never rips up. The pins must be disconnected because the router writes
access points back for every connected pin, and it stopped there (DRT-0300, then a segmentation fault in
dbITerm::setAccessPoint) on pins of special nets, which its pin access skips. After the route the special
wires are removed, and every held net gets its cell pins and its own wire back, so that held nets come out shape
for shape as they went in.

A held wire can stand where a new or moved cell now needs room, and the router then cannot clear the
violation. Each net that a remaining violation of the router or marker of its checker names, held or new,
loses its wire and is routed again in the next round, after a global route gives it fresh guides; a round
whose markers name no new net releases every non-clock net within 1 um of them. Clock nets are never
released, so a violation between a clock net and another net reroutes the other one. The rounds are bounded
by ECO_ROUTE_ROUNDS (default 6), and each route by ECO_ROUTE_ITERATIONS passes of the router (default 16):
with the held wires fixed, the count stood between 13 and 22 from the 7th to the 41st pass in the first trial.

The router does not hold its new wires to the corner-spacing and end-of-line rules against the special wires,
and sign-off found such markers between new and held wires (run r12). So once a round ends without router
violations, the router's checker runs over the die in a session of its own, where every net is a plain routed
net, and each marker that the base does not have sends its non-clock nets to another round. On r10's base the
count of such markers went from 165 to 120, 94 and 125 in three rounds, so this route does not converge and
does not sign off (run r12, fourth attempt).

With ECO_ROUTE_ALLOW_NONE=1, a database without unrouted nets is written unchanged; otherwise that is an
error.

Each round runs in an OpenROAD session of its own: in one session, the router's second run stopped on guides
that it found unconnected (DRT-0218) for nets that the first round had released.

Usage: python3 route_held.py IN.odb OUT.odb TAG
TAG names the reports (TAG_N_drc.rpt, TAG_N_fresh.rpt and TAG_N_violations.txt for round N, TAG_base_check.rpt,
TAG_antennas.txt, TAG_held.txt)
and the logs of the rounds (logs/TAG_N.log). The via-1 keepouts of BASE_KEEPOUTS are in place during the
route.
"""
import os
import re
import subprocess
import sys


def fail(message):
    print(f"[ERROR FLW-0160] {message}")
    sys.exit(1)


# DRIVER
# Each round reads the database that the round before it wrote; exit status 3 of a round or of a check asks for
# another round.
if "--round" not in sys.argv and "--check" not in sys.argv:
    if len(sys.argv) != 4:
        fail("usage: route_held.py IN.odb OUT.odb TAG")
    source, target, tag = sys.argv[1:4]
    build = os.environ["BUILD_DIR"]
    rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "6"))
    base = os.path.join(build, "0_base.odb")
    held_report = os.path.join(build, "reports", f"{tag}_held.txt")
    for stale in (held_report, os.path.join(build, f"{tag}_released.txt")):
        if os.path.exists(stale):
            os.remove(stale)

    def session(name, *arguments):
        log = os.path.join(build, "logs", f"{tag}_{name}.log")
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", os.environ["NUM_THREADS"], "-log", log,
                   sys.argv[0], *arguments]
        return subprocess.run(command).returncode, log

    # The checker's markers on the base, which passes sign-off, are the reference for every later check.
    base_markers = os.path.join(build, "reports", f"{tag}_base_check.rpt")
    code, log = session("base_check", "--check", "0", base, "-", "-", tag, base_markers)
    if code != 0:
        fail(f"the checker failed on the base {base} (exit status {code}), see {log}")
    current = source
    for number in range(1, rounds + 1):
        again = os.path.join(build, f"{tag}_round{number}.odb")
        code, log = session(str(number), "--round", str(number), current, target, again, tag)
        if code == 0:
            code, log = session(f"{number}_check", "--check", str(number), target, "-", again, tag, base_markers)
            if code == 0:
                sys.exit(0)
        if code != 3:
            fail(f"round {number} failed (exit status {code}), see {log}")
        current = again
    fail(f"routing violations remain after {rounds} rounds, see {held_report}")

# ONE ROUND
import odb
from openroad import Design, Tech

checking = sys.argv[1] == "--check"
number = int(sys.argv[2])
target, again, tag = sys.argv[4:7]
reports = os.path.join(os.environ["BUILD_DIR"], "reports")
rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "6"))
end_iteration = int(os.environ.get("ECO_ROUTE_ITERATIONS", "16"))
allow_none = os.environ.get("ECO_ROUTE_ALLOW_NONE", "0") == "1"
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[3])
block = design.getBlock()
design.evalTclString("source eco/common.tcl")
design.evalTclString("set_routing")


def signal_net(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def pin_count(net):
    return len(net.getITerms()) + len(net.getBTerms())


def unwired():
    return [net for net in block.getNets() if signal_net(net) and net.getWire() is None and pin_count(net) > 1]


def hold():
    """Take every routed signal net out of the route: its cell pins are disconnected, its wire is detached,
    and special wires of the same shapes stand in for it. Ports stay connected, since the router's reader
    crashed on a port without a net."""
    held = []
    for net in block.getNets():
        if not signal_net(net) or net.getWire() is None:
            continue
        wire = net.getWire()
        swire = odb.dbSWire_create(net, "ROUTED")
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(swire, via, path_shape.point.x(), path_shape.point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
        iterms = list(net.getITerms())
        for iterm in iterms:
            iterm.disconnect()
        wire.detach()
        net.clearGuides()
        net.setSpecial()
        held.append((net, wire, iterms))
    return held


def release(held):
    for net, wire, iterms in held:
        net.destroySWires()
        net.clearSpecial()
        for iterm in iterms:
            iterm.connect(net)
        wire.attach(net)


def keepouts():
    v1 = block.getDataBase().getTech().findLayer("V1")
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
    return made


def marker_nets(report):
    """Signal nets that the markers of the router's DRC report name."""
    names = set()
    with open(report) as handle:
        for line in handle:
            if "srcs:" not in line:
                continue
            for token in line.split("srcs:", 1)[1].split():
                name = re.sub(r"^net:", "", token)
                net = block.findNet(name)
                if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                    names.add(name)
    return sorted(names)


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


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


def route_again(names, boxes, violations):
    """Destroys the wires of the named non-clock nets for the next round, or of every non-clock net within
    1 um of the markers when the names repeat the last round's, and ends this session asking for a round."""
    names = sorted(set(find_net(name).getName() for name in names
                       if find_net(name) is not None and find_net(name).getSigType() not in ("POWER", "GROUND",
                                                                                            "CLOCK")))
    if not names:
        fail(f"routing violations ({violations}) name no signal net other than clock nets, whose wires stay")
    # A round that names no net beyond the last one's would only repeat it, so every non-clock net with a
    # wire within 1 um of a marker is released as well.
    previous = os.path.join(os.environ["BUILD_DIR"], f"{tag}_released.txt")
    if os.path.exists(previous):
        with open(previous) as handle:
            before = set(handle.read().split())
        if set(names) <= before:
            dbu = block.getDbUnitsPerMicron()
            areas = [((x1 - 1) * dbu, (y1 - 1) * dbu, (x2 + 1) * dbu, (y2 + 1) * dbu) for x1, y1, x2, y2 in boxes]
            widened = set(names)
            for net in block.getNets():
                if not signal_net(net) or net.getSigType() == "CLOCK" or net.getWire() is None:
                    continue
                path = odb.dbWirePath()
                path_shape = odb.dbWirePathShape()
                walker = odb.dbWirePathItr()
                walker.begin(net.getWire())
                near = False
                while not near and walker.getNextPath(path):
                    while walker.getNextShape(path_shape):
                        shape = path_shape.shape
                        if any(shape.xMin() <= x2 and shape.xMax() >= x1 and shape.yMin() <= y2 and shape.yMax() >= y1
                               for x1, y1, x2, y2 in areas):
                            near = True
                            break
                if near:
                    widened.add(net.getName())
            print(f"[INFO FLW-0169] the markers repeat, so {len(widened) - len(names)} more nets within 1 um are released")
            names = sorted(widened)
    with open(previous, "w") as out:
        out.write("\n".join(names) + "\n")
    if number == rounds:
        odb.write_db(block.getDataBase(), os.path.join(os.environ["BUILD_DIR"], f"{tag}_failed.odb"))
        fail(f"routing violations remain after {number} rounds: {violations}")
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    print(f"[INFO FLW-0166] {violations} violations name {len(names)} nets, which are routed again")
    odb.write_db(block.getDataBase(), again)
    sys.exit(3)


# CHECK IN A SESSION OF ITS OWN
# The router does not hold its new wires to the corner-spacing and end-of-line rules against the special wires
# that stand in for held nets, and its checker misses those markers too while the session still has the held
# nets in its memory (run r12). A session of its own reads every net as a plain routed net and finds them, but it
# also marks places that the base, which passes sign-off, has. A marker counts only where the base's check has
# none of the same type, layer and box.
if checking:
    report = sys.argv[7]
    if number > 0:
        report = os.path.join(reports, f"{tag}_{number}_fresh.rpt")
    die = block.getDieArea()
    design.evalTclString(f"drt::check_drc -output_file {report} -box "
                         f"{{{die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}}}")
    if not os.path.exists(report):
        fail(f"the router's checker wrote no report {report}")
    found = markers(report)
    if number == 0:
        print(f"[INFO FLW-0168] the base has {len(found)} checker markers")
        sys.exit(0)
    reference = set((kind, layer, box) for kind, layer, box, _ in markers(sys.argv[7]))
    new = [marker for marker in found if marker[:3] not in reference]
    with open(os.path.join(reports, f"{tag}_held.txt"), "a") as out:
        out.write(f"round {number} check in a session of its own: {len(found)} markers, {len(new)} not on the base\n")
        for kind, layer, box, names in new:
            out.write(f"  {kind} {layer} {box} {' '.join(names)}\n")
    if not new:
        sys.exit(0)
    route_again([name for marker in new for name in marker[3]], [marker[2] for marker in new],
                f"{len(new)} markers not on the base")


# ROUTE
# A round starts with a global route, which gives the nets without wires their guides.
to_route = unwired()
if not to_route:
    if number == 1 and allow_none:
        print("[INFO FLW-0167] no net without wires, the database is written unchanged")
        with open(os.path.join(reports, f"{tag}_held.txt"), "a") as out:
            out.write("round 1: no net to route, violations 0\n")
        odb.write_db(block.getDataBase(), target)
        sys.exit(0)
    fail("no net without wires, so there is nothing to route")
design.evalTclString(f"global_route_clean $::env(BUILD_DIR)/reports/{tag}_{number}_overflow.txt -verbose")
for net in to_route:
    if not net.getGuides():
        fail(f"net {net.getName()} got no global route")
held = hold()
if not held:
    fail("no routed net to hold")
made = keepouts()
print(f"[INFO FLW-0161] round {number}: {len(to_route)} nets to route, {len(held)} routed nets held, "
      f"{len(made)} via-1 keepouts")
# The result is the violation count, or "access" for the router's stop on a pin without access point.
result = design.evalTclString(f"route_counted {tag}_{number} {end_iteration}")
for keepout in made:
    odb.dbObstruction_destroy(keepout)
release(held)
if result == "access":
    violations = "DRT-0300, no preferred access point"
elif result.isdigit():
    violations = int(result)
else:
    fail(f"the detailed route returned {result!r}")
with open(os.path.join(reports, f"{tag}_held.txt"), "a") as out:
    out.write(f"round {number}: {len(to_route)} nets routed, {len(held)} held, router violations {violations}\n")
    for net in to_route:
        out.write(f"  routed {net.getName()}\n")

# NEXT ROUND
if violations != 0:
    report = os.path.join(reports, f"{tag}_{number}_drc.rpt")
    found = markers(report) if os.path.exists(report) else []
    route_again([name for marker in found for name in marker[3]], [marker[2] for marker in found], violations)

design.evalTclString(f"antennas_checked {tag}")
left = [net.getName() for net in unwired()]
if left:
    fail(f"{len(left)} nets are still without wires, the first {left[0]}")
odb.write_db(block.getDataBase(), target)
