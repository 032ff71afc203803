import argparse
import os
import re
import subprocess
import sys
import traceback

import odb
from openroad import Design, Tech
from scan_trace import DOMAINS, ChainError, clock_port, trace_chain

STARTING_UTILIZATION = 52.0
# The outline is fixed from the measured synthesis area, so the start may drift only by a couple of points.
UTILIZATION_TOLERANCE = 2.0
PIN_LAYERS = ("M5", "M7")
TOP_SIGNAL_LAYER = "M7"
FAULTS = ("outline", "pin_order", "macro_orient", "keepout", "scan_cut", "scan_domain", "scan_sync_end")

# West to east, each column from the top down. The first column of each facing pair is mirrored.
MACRO_COLUMNS = [
    ("MY", [r"u_pattern_table\.g_way\W*0\W", r"u_pattern_table\.g_way\W*1\W"]),
    ("R0", [r"u_pattern_table\.g_way\W*2\W", r"u_pattern_table\.g_way\W*3\W"]),
    ("MY", [r"u_prefetch_buffer\.g_data\W*0\W"]),
    ("R0", [r"u_prefetch_buffer\.g_data\W*1\W"]),
    ("MY", [r"u_prefetch_buffer\.g_data\W*2\W"]),
    ("R0", [r"u_prefetch_buffer\.g_data\W*3\W"]),
    ("MY", [r"u_footprint_tracker\.u_footprint_lo\.", r"u_footprint_tracker\.u_footprint_hi\.",
            r"u_footprint_tracker\.u_signature\."]),
    ("R0", [r"u_prefetch_buffer\.g_tag\W*0\W", r"u_prefetch_buffer\.g_tag\W*1\W"]),
    ("MY", [r"u_prefetch_buffer\.g_data\W*4\W"]),
    ("R0", [r"u_prefetch_buffer\.g_data\W*5\W"]),
    ("MY", [r"u_prefetch_buffer\.g_data\W*6\W"]),
    ("R0", [r"u_prefetch_buffer\.g_data\W*7\W"]),
]


class CheckFailed(Exception):
    pass


def read_settings(names):
    show = "show: ; @$(foreach name," + " ".join(names) + ",$(info $(name)=$($(name)))):"
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/config.mk", "--eval", show, "show"],
                         capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise CheckFailed(f"make could not read flow/config.mk: {run.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise CheckFailed(f"flow/config.mk does not set {', '.join(missing)}")
    return settings


def layer_settings():
    names = []
    with open("flow/config.mk") as handle:
        for line in handle:
            match = re.match(r"\s*(\w*LAYER\w*)\s*[:?]?=", line)
            if match:
                names.append(match.group(1))
    return names


# A comment line of one word starts a group, as in the flow's pin script.
def read_pin_file(path):
    ports = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise CheckFailed(f"{path} line {number} is not one port bit: {line.strip()}")
            ports.append(words[0])
    if not ports:
        raise CheckFailed(f"{path} lists no ports")
    return ports


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_physical(master):
    return master.getType().startswith(("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")) or \
        re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()) is not None


def is_flop(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC)", master.getName()) is not None


class Checker:
    def __init__(self, block, tech, settings, layer_names, synth_stat, south_file=None):
        self.block = block
        self.tech = tech
        self.settings = settings
        self.layer_names = layer_names
        self.synth_stat = synth_stat
        self.south_file = south_file or f"flow/pins/south_stepping{settings['PIN_STEPPING']}.txt"
        self.microns = block.getDbUnitsPerMicron()
        self.failures = 0
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.microns

    def report(self, name, problems, figures):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:8]:
                print(f"     {problem}")
            if len(problems) > 8:
                print(f"     and {len(problems) - 8} more")
        else:
            print(f"PASS {name}: {figures}")

    def run(self, name, check):
        try:
            problems, figures = check()
        except CheckFailed as error:
            problems, figures = [str(error)], ""
        except Exception:
            problems, figures = ["the check crashed", *traceback.format_exc().splitlines()[-3:]], ""
        self.report(name, problems, figures)

    # OUTLINE

    def outline(self):
        problems = []
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        if die.dx() != 2 * die.dy():
            problems.append(f"the die is {self.um(die.dx())} by {self.um(die.dy())} um, not 2:1")
        for size, setting in ((core.dx(), "CORE_WIDTH"), (core.dy(), "CORE_HEIGHT")):
            wanted = round(float(self.settings[setting]) * self.microns)
            if size != wanted:
                problems.append(f"the core is {self.um(size)} um where {setting} is {self.settings[setting]}")
        figures = (f"die {self.um(die.dx())} x {self.um(die.dy())} um, "
                   f"core {self.um(core.dx())} x {self.um(core.dy())} um")
        return problems, figures

    # UTILIZATION

    def utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        macro_area = {}
        macro_count = {}
        for inst in self.macros:
            master = inst.getMaster()
            macro_area[master.getName()] = self.um(master.getWidth()) * self.um(master.getHeight())
            macro_count[master.getName()] = macro_count.get(master.getName(), 0) + 1

        chip_area = None
        stat_count = {}
        with open(self.synth_stat) as handle:
            for line in handle:
                match = re.match(r"\s*Chip area for module '\\?(\S+)': ([0-9.]+)\s*$", line)
                if match:
                    chip_area = float(match.group(2))
                match = re.match(r"\s*(\d+)\s+\S+\s+(\S+)\s*$", line)
                if match and match.group(2) in macro_area:
                    stat_count[match.group(2)] = int(match.group(1))
        if chip_area is None:
            raise CheckFailed(f"{self.synth_stat} has no chip area line")
        if stat_count != macro_count:
            raise CheckFailed(f"synthesis counts macros {stat_count}, the database {macro_count}")

        all_macros = sum(macro_count[name] * macro_area[name] for name in macro_area)
        synth_cells = chip_area - all_macros
        starting = 100 * chip_area / core_area
        placed_cells = sum(self.um(inst.getMaster().getWidth()) * self.um(inst.getMaster().getHeight())
                           for inst in self.block.getInsts()
                           if not inst.getMaster().isBlock() and not is_physical(inst.getMaster()))
        placed = 100 * (placed_cells + all_macros) / core_area
        problems = []
        if abs(starting - STARTING_UTILIZATION) > UTILIZATION_TOLERANCE:
            problems.append(f"starting utilization is {starting:.1f}%, outside "
                            f"{STARTING_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%")
        figures = (f"starting {starting:.1f}% ({synth_cells:.0f} um2 of synthesized cells and "
                   f"{all_macros:.0f} um2 of macros on {core_area:.0f} um2), limit "
                   f"{STARTING_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%; placed {placed:.1f}% "
                   f"({placed_cells:.0f} um2 of cells without taps)")
        if problems:
            problems.append(figures)
        return problems, figures

    # MACROS

    def columns(self):
        by_x = sorted(self.macros, key=lambda inst: inst.getBBox().xMin())
        columns = []
        for inst in by_x:
            box = inst.getBBox()
            if columns and box.xMin() < max(other.getBBox().xMax() for other in columns[-1]):
                columns[-1].append(inst)
            else:
                columns.append([inst])
        return [sorted(column, key=lambda inst: -inst.getBBox().yMax()) for column in columns]

    def macro_row(self):
        problems = []
        core = self.block.getCoreArea()
        columns = self.columns()
        if len(columns) != len(MACRO_COLUMNS):
            problems.append(f"the macros stand in {len(columns)} columns, the floorplan has {len(MACRO_COLUMNS)}")
            return problems, ""
        m4 = self.tech.getDB().getTech().findLayer("M4")
        for number, (column, (orient, patterns)) in enumerate(zip(columns, MACRO_COLUMNS)):
            names = [inst.getName() for inst in column]
            expected = [next((name for name in names if re.search(pattern, name)), None) for pattern in patterns]
            if None in expected or len(names) != len(patterns):
                problems.append(f"column {number} holds {names}, expected {patterns}")
            for inst in column:
                if inst.getOrient() != orient:
                    problems.append(f"{inst.getName()} is {inst.getOrient()}, expected {orient} in column {number}")
            top = column[0].getBBox().yMax()
            if not 0 <= core.yMax() - top < m4.getPitch():
                problems.append(f"column {number} ends {self.um(core.yMax() - top)} um under the core's top edge")
            # Stacked macros stand at least one M4 pitch apart, so that the pins next to the gap stay
            # reachable, and less than two, the rest being the snap of the pins to their tracks.
            for upper, lower in zip(column, column[1:]):
                gap = upper.getBBox().yMin() - lower.getBBox().yMax()
                if not m4.getPitch() <= gap < 2 * m4.getPitch():
                    problems.append(f"{lower.getName()} does not stand one M4 pitch under {upper.getName()} "
                                    f"(gap {self.um(gap)} um)")
        height = core.yMax() - min(inst.getBBox().yMin() for inst in self.macros)
        figures = (f"{len(self.macros)} macros in {len(columns)} columns along the north edge, "
                   f"row {self.um(height)} um high, orientations as planned")
        return problems, figures

    # KEEP-OUTS

    def keepouts(self):
        problems = []
        columns = self.columns()
        if len(columns) % 2:
            raise CheckFailed(f"{len(columns)} macro columns do not form facing pairs")
        site = self.block.getRows()[0].getSite()
        hard = [blockage.getBBox() for blockage in self.block.getBlockages() if not blockage.isSoft()]
        top = self.block.getCoreArea().yMax()
        bottom = min(inst.getBBox().yMin() for inst in self.macros)
        for number in range(len(columns) // 2 - 1):
            west = max(inst.getBBox().xMax() for inst in columns[2 * number + 1])
            east = min(inst.getBBox().xMin() for inst in columns[2 * number + 2])
            covering = [box for box in hard
                        if box.xMin() - west < site.getWidth() and east - box.xMax() < site.getWidth()
                        and box.yMin() - bottom < site.getHeight() and top - box.yMax() < site.getHeight()]
            if not covering:
                problems.append(f"no hard blockage fills the {self.um(east - west)} um gap "
                                f"between macro backs at x = {self.um(west)} um")
        keepouts = [(inst.getName(), inst.getBBox()) for inst in self.macros] + \
            [(f"hard blockage at x = {self.um(box.xMin())} um", box) for box in hard]
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            for name, keepout in keepouts:
                if overlaps(box, keepout):
                    problems.append(f"{inst.getName()} at ({self.um(box.xMin())}, {self.um(box.yMin())}) "
                                    f"lies inside {name}")
        figures = (f"{len(hard)} hard blockages cover the {len(columns) // 2 - 1} gaps between macro backs, "
                   f"no standard cell inside a macro or a hard blockage")
        return problems, figures

    # PINS

    def pins(self):
        problems = []
        die = self.block.getDieArea()
        south_file = self.south_file
        edges = {"south": read_pin_file(south_file), "west": read_pin_file("flow/pins/west.txt")}
        listed = {}
        for edge, ports in edges.items():
            for port in ports:
                if port in listed:
                    problems.append(f"{port} is listed for the {listed[port]} and the {edge} edge")
                listed[port] = edge

        centres = {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if name not in listed:
                problems.append(f"{name} is in no pin file")
                continue
            if len(boxes) != 1:
                problems.append(f"{name} has {len(boxes)} pin shapes, expected one")
                continue
            box = boxes[0]
            layer = box.getTechLayer().getName()
            if layer not in PIN_LAYERS:
                problems.append(f"{name} is on {layer}")
            if listed[name] == "south" and not (box.yMin() == die.yMin() and box.yMax() < die.yMin() + die.dy() // 4):
                problems.append(f"{name} is not on the south edge: {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            if listed[name] == "west" and not (box.xMin() == die.xMin() and box.xMax() < die.xMin() + die.dx() // 4):
                problems.append(f"{name} is not on the west edge: {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            centres[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

        for port in listed:
            if self.block.findBTerm(port) is None:
                problems.append(f"{port} is in a pin file but not in the netlist")
        for edge, axis, direction in (("south", 0, "west to east"), ("west", 1, "south to north")):
            placed = [port for port in edges[edge] if port in centres]
            for first, second in zip(placed, placed[1:]):
                if centres[second][axis] <= centres[first][axis]:
                    problems.append(f"{second} comes before {first} on the {edge} edge, "
                                    f"against the order of the pin file ({direction})")
        figures = (f"{len(edges['south'])} south pins in the order of {south_file}, "
                   f"{len(edges['west'])} west pins, all on {' or '.join(PIN_LAYERS)}, none elsewhere")
        return problems, figures

    # SCAN CHAINS

    def scan_chains(self):
        problems = []
        count = int(self.settings["SCAN_CHAINS"])
        fabric_chains = int(self.settings["SCAN_FABRIC_CHAINS"])
        sync_first = re.compile(self.settings["SCAN_SYNC_FIRST"])
        if count != 16:
            problems.append(f"SCAN_CHAINS is {count}, the block has 16 chains")
        chained = {}
        lengths = []
        for number in range(count):
            try:
                chain, _ = trace_chain(self.block, number)
            except ChainError as error:
                problems.append(str(error))
                lengths.append("?")
                continue
            lengths.append(str(len(chain)))
            expected = "fabric" if number >= count - fabric_chains else "core"
            domains = {}
            for inst in chain:
                if inst.getName() in chained:
                    problems.append(f"{inst.getName()} is in chains {chained[inst.getName()]} and {number}")
                chained[inst.getName()] = number
                port = clock_port(inst.findITerm("CLK"))
                domains.setdefault(DOMAINS.get(port, f"clock {port}"), []).append(inst.getName())
            if set(domains) != {expected}:
                mixed = "; ".join(f"{domain}: {len(names)} such as {names[0]}" for domain, names in domains.items())
                problems.append(f"chain {number} should hold {expected} flops only, holds {mixed}")
            if not chain:
                problems.append(f"chain {number} holds no flops")
            elif sync_first.search(chain[-1].getName()):
                problems.append(f"chain {number} ends on the synchronizer stage {chain[-1].getName()}")

        if self.block.findBTerm(f"scan_in[{count}]") is not None:
            problems.append(f"the block has more than {count} scan inputs")
        resets = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not is_flop(master) or inst.getName() in chained:
                continue
            if master.getName().startswith("DFFASR"):
                resets.append(inst.getName())
            else:
                problems.append(f"{inst.getName()} ({master.getName()}) is in no chain")
        figures = (f"{count} chains of {', '.join(lengths)} flops, {len(chained)} flops in all, "
                   f"each of one domain; {len(resets)} reset synchronizer flops left out")
        return problems, figures

    # ROUTING LAYERS

    def routing_layers(self):
        problems = []
        tech = self.tech.getDB().getTech()
        top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
        if self.settings["MAX_ROUTING_LAYER"] != TOP_SIGNAL_LAYER:
            problems.append(f"MAX_ROUTING_LAYER is {self.settings['MAX_ROUTING_LAYER']}, not {TOP_SIGNAL_LAYER}")
        for name in self.layer_names:
            layer = tech.findLayer(self.settings[name])
            if layer is None or layer.getType() != "ROUTING":
                problems.append(f"{name} names {self.settings[name]}, which is no routing layer")
            elif layer.getRoutingLevel() > top:
                problems.append(f"{name} is {self.settings[name]}, above {TOP_SIGNAL_LAYER}")
        for what, level in (("signal", self.block.getMaxRoutingLayer()), ("clock", self.block.getMaxLayerForClock())):
            if not 0 < level <= top:
                problems.append(f"the database's top {what} routing level is {level}, expected 1 to {top}")
        figures = (", ".join(f"{name} {self.settings[name]}" for name in self.layer_names)
                   + f"; database routing levels {self.block.getMinRoutingLayer()} to "
                   + f"{self.block.getMaxRoutingLayer()}, clocks to {self.block.getMaxLayerForClock()}")
        return problems, figures


# FAULTS
# Each breaks one thing in the loaded copy, never in the file, so that the matching check must fail.
def inject(fault, block):
    if fault == "outline":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2160, die.yMax()))
    elif fault == "pin_order":
        first, second = (block.findBTerm(name).getBPins()[0] for name in ("pf_row[3]", "pf_row[9]"))
        shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in (first.getBoxes()[0], second.getBoxes()[0])]
        for bpin, shape in ((first, shapes[1]), (second, shapes[0])):
            odb.dbBox_destroy(bpin.getBoxes()[0])
            odb.dbBox_create(bpin, *shape)
    elif fault == "macro_orient":
        inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "MY")
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
    elif fault == "keepout":
        box = next(blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INV"))
        inst.setLocation(box.xMin(), box.yMin() + 10 * block.getRows()[0].getSite().getHeight())
    elif fault == "scan_cut":
        chain, _ = trace_chain(block, 4)
        chain[100].findITerm("SI").disconnect()
    elif fault == "scan_domain":
        chain, _ = trace_chain(block, 2)
        clock = chain[50].findITerm("CLK")
        clock.disconnect()
        clock.connect(block.findBTerm("hclk").getNet())
    elif fault == "scan_sync_end":
        chain, _ = trace_chain(block, 7)
        chain[-1].rename("u_fault_sync.stage1")
    print(f"fault injected: {fault}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/fandango/3_place.odb")
    parser.add_argument("--synth-stat", default="build/fandango/reports/synth_stat.txt")
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--pins", help="south pin file, default the one of PIN_STEPPING")
    args = parser.parse_args()

    for path in (args.odb, args.synth_stat, "flow/config.mk", *([args.pins] if args.pins else [])):
        if not os.path.isfile(path):
            raise CheckFailed(f"{path} is missing")
    layer_names = layer_settings()
    settings = read_settings(["CORE_WIDTH", "CORE_HEIGHT", "PIN_STEPPING", "SCAN_CHAINS",
                              "SCAN_FABRIC_CHAINS", "SCAN_SYNC_FIRST", *layer_names])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    print(f"database {args.odb}, synthesis report {args.synth_stat}")
    if args.fault:
        inject(args.fault, block)

    checker = Checker(block, tech, settings, layer_names, args.synth_stat, args.pins)
    checks = [("outline", checker.outline), ("utilization", checker.utilization), ("macro row", checker.macro_row),
              ("keep-outs", checker.keepouts), ("pins", checker.pins), ("scan chains", checker.scan_chains),
              ("routing layers", checker.routing_layers)]
    for name, check in checks:
        checker.run(name, check)
    if checker.failures:
        raise CheckFailed(f"{checker.failures} of {len(checks)} checks failed")
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"FLOORPLAN CHECK FAIL: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FLOORPLAN CHECK FAIL: the script crashed")
        sys.exit(1)
