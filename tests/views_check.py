#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import sys

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
POWER_LAYER = "M9"
FAST_RATIO = 0.8
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL: {text}")


def read(path):
    with open(path) as handle:
        return handle.read()


def bits(name, msb, lsb):
    low, high = sorted((msb, lsb))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# LEF ABSTRACT

def read_lef(path):
    text = read(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        pins[match.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "layers": layers,
            "shapes": sorted(re.findall(r"LAYER\s+\S+\s*;|RECT\s+[^;]+;", body)),
        }
    declared = len(re.findall(r"^  PIN ", text, re.M))
    return {"macros": macros, "size": size, "pins": pins, "declared": declared}


# GATE NETLIST

def read_netlist(path, design):
    text = read(path)
    module = re.search(r"^module\s+" + re.escape(design) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        return None
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            names_here = bits(name, int(msb), int(lsb)) if msb is not None else [name]
            for bit in names_here:
                ports[bit] = direction
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M))
    return {"ports": ports, "masters": masters}


# LIBERTY MODEL

def read_liberty(path):
    text = read(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    pins = {}
    supplies = {}
    clocks = set()
    clock_to_output = {}
    insertion = {}
    # Liberty groups are parsed by brace depth: pin groups may sit inside bus groups.
    stack = []
    for line in text.splitlines():
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2), "attributes": {}, "values": []})
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip()
            continue
        values = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
        if values and stack:
            stack[-1]["values"] = [float(value) for value in values.group(1).split(",")]
            continue
        if line.strip() == "}" and stack:
            closed = stack.pop()
            if closed["kind"] == "pin":
                pins[closed["name"]] = closed["attributes"].get("direction")
                if closed["attributes"].get("clock") == "true":
                    clocks.add(closed["name"])
            elif closed["kind"] == "pg_pin":
                supplies[closed["name"]] = closed["attributes"].get("pg_type")
            elif closed["kind"] in ("cell_rise", "cell_fall") and len(stack) >= 2:
                timing, pin = stack[-1], stack[-2]
                kind = timing["attributes"].get("timing_type")
                if kind == "rising_edge" and closed["values"]:
                    key = (pin["name"], timing["attributes"].get("related_pin"), closed["kind"])
                    clock_to_output[key] = closed["values"][0]
                if kind == "max_clock_tree_path" and closed["values"]:
                    insertion[(pin["name"], closed["kind"])] = closed["values"][0]
    if stack:
        return None
    return {"cells": cells, "pins": pins, "supplies": supplies, "clocks": clocks, "clock_to_output": clock_to_output,
            "insertion": insertion}


# SPEF

def spef_ports(path):
    names = {}
    ports = set()
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
                continue
            elif line.startswith("*PORTS"):
                section = "ports"
                continue
            elif line.startswith("*D_NET") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                break
            elif line.startswith("*") and section == "map" and not re.match(r"^\*\d+\s", line):
                section = None
            if section == "map" and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, name).replace("\\", ""))
    return design, ports


# SDC

def sdc_ports(path):
    text = read(path)
    named = set()
    for match in re.finditer(r"get_ports\s+\{([^}]*)\}", text):
        named.update(match.group(1).split())
    for match in re.finditer(r"get_ports\s+([^\s\[\]{}]+)\]", text):
        named.add(match.group(1))
    clocks = re.findall(r"create_clock\s.*\[get_ports\s+\{?([^}\]\s]+)", text)
    design = re.search(r"^current_design\s+(\S+)", text, re.M)
    return {"ports": named, "clocks": set(clocks), "design": design.group(1) if design else None,
            "sources": re.findall(r"^\s*source\s+(\S+)", text, re.M)}


def port_budgets(path):
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(-min|-max)"
                         r".*\[get_ports\s+\{([^}]+)\}\]\s*$")
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match:
            kind, value, clock, side, port = match.groups()
            budgets[(kind, port, side)] = (float(value), clock)
    return budgets


def other_constraints(path):
    lines = set()
    for line in read(path).splitlines():
        if line.strip() and not line.startswith(("#", "set_input_delay", "set_output_delay")):
            lines.add(line.strip())
    return lines


# GDS

def gds_outline(path, design):
    try:
        import klayout.db as db
    except ImportError:
        return None, "the klayout module is missing"
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return None, f"top cells {tops}, expected [{design}]"
    box = layout.top_cell().dbbox()
    return (box.left, box.bottom, box.right, box.top), None


# The second stepping may move the pins of the fill_ and dmd_ groups along the south edge, and may change the
# budgets of the dmd_ inputs and rsp_ outputs. Anything else that differs from the first stepping fails.
MOVED_PINS = re.compile(r"^(fill|dmd)_")
CHANGED_BUDGETS = (("input", re.compile(r"^dmd_")), ("output", re.compile(r"^rsp_")))


def compare(views, other, design, failures, unchanged=False):
    lef = read_lef(os.path.join(views, f"{design}.lef"))
    base = read_lef(os.path.join(other, f"{design}.lef"))
    if lef["size"] and base["size"] and lef["size"].groups() != base["size"].groups():
        failures.add(f"size {lef['size'].groups()} against {base['size'].groups()} in {other}")
    if set(lef["pins"]) != set(base["pins"]):
        failures.add(f"pins differ from {other}: {sorted(set(lef['pins']) ^ set(base['pins']))[:5]}")
    moved = sorted(name for name in set(lef["pins"]) & set(base["pins"])
                   if lef["pins"][name] != base["pins"][name])
    groups = {}
    for name in moved:
        groups.setdefault(name.split("_")[0] + "_", []).append(name)
    for group, names in sorted(groups.items()):
        print(f"against {other}: {len(names)} {group} pins moved")
    stray = [name for name in moved if unchanged or not MOVED_PINS.match(name)]
    if stray:
        where = "" if unchanged else " outside the fill_ and dmd_ groups"
        failures.add(f"{len(stray)} pins{where} moved, first {stray[:5]}")
    for mode in MODES:
        budgets = port_budgets(os.path.join(views, f"{design}_{mode}.sdc"))
        old = port_budgets(os.path.join(other, f"{design}_{mode}.sdc"))
        if not budgets or not old:
            failures.add(f"{mode} SDC: no port budgets read")
            continue
        changed = sorted(key for key in set(budgets) | set(old) if budgets.get(key) != old.get(key))
        summary = {}
        for kind, port, side in changed:
            summary.setdefault((kind, port.split("_")[0] + "_", side, old.get((kind, port, side)),
                                budgets.get((kind, port, side))), []).append(port)
        for (kind, group, side, before, after), ports in sorted(summary.items(), key=str):
            print(f"against {other}: {mode} {kind} {side} of {len(ports)} {group} ports {before} -> {after}")
        stray = [key for key in changed
                 if unchanged or not any(key[0] == kind and pattern.match(key[1]) for kind, pattern in CHANGED_BUDGETS)]
        if stray:
            where = "" if unchanged else " outside dmd_ inputs and rsp_ outputs"
            failures.add(f"{mode} SDC: {len(stray)} budgets{where} changed, "
                         f"first {stray[0]}")
        rest = [other_constraints(os.path.join(path, f"{design}_{mode}.sdc")) for path in (views, other)]
        if rest[0] != rest[1]:
            failures.add(f"{mode} SDC: {len(rest[0] ^ rest[1])} other constraints differ, "
                         f"first {sorted(rest[0] ^ rest[1])[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the views of one revision")
    parser.add_argument("--design", default="fandango")
    parser.add_argument("--against", help="the views of the first stepping, for the second stepping's views")
    parser.add_argument("--unchanged", action="store_true",
                        help="with --against: no pin may move and no budget change (the third revision against "
                             "the second stepping, which differ inside the block only)")
    args = parser.parse_args()
    design = args.design
    failures = Failures()

    files = {
        "gds": f"{design}.gds",
        "lef": f"{design}.lef",
        "netlist": f"{design}.v",
        "die": os.path.join("logs", "die.txt"),
    }
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{design}_{corner}.lib"
        files[f"spef_{corner}"] = f"{design}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{design}_{mode}.sdc"
    paths = {key: os.path.join(args.views, name) for key, name in files.items()}
    missing = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        failures.add(f"{path} is missing or empty")
    if missing:
        print(f"VIEWS CHECK FAIL: {len(failures.lines)} problems")
        return 1

    # Abstract
    lef = read_lef(paths["lef"])
    if lef["macros"] != [design]:
        failures.add(f"LEF macros {lef['macros']}, expected [{design}]")
    if lef["declared"] != len(lef["pins"]):
        failures.add(f"LEF declares {lef['declared']} pins, {len(lef['pins'])} of them parsed")
    signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    uses = sorted(pin["use"] for pin in supplies.values())
    if uses != ["GROUND", "POWER"]:
        failures.add(f"LEF supply pins {sorted(supplies)} with uses {uses}, expected one power and one ground")
    for name, pin in supplies.items():
        if pin["layers"] != {POWER_LAYER}:
            failures.add(f"LEF supply pin {name} on {sorted(pin['layers'])}, expected {POWER_LAYER} straps only")
    if not signals:
        failures.add("LEF has no signal pins")

    # Outline
    die = read(paths["die"]).split()
    if len(die) != 5 or die[0] != "die":
        failures.add(f"{paths['die']} does not read as 'die x0 y0 x1 y1'")
    elif not lef["size"]:
        failures.add("LEF has no SIZE")
    else:
        x0, y0, x1, y1 = (float(value) for value in die[1:])
        width, height = float(lef["size"].group(1)), float(lef["size"].group(2))
        if (x0, y0) != (0.0, 0.0) or abs(width - (x1 - x0)) > 5e-4 or abs(height - (y1 - y0)) > 5e-4:
            failures.add(f"LEF size {width} x {height} um, die ({x0}, {y0}) to ({x1}, {y1}) um")
        outline, problem = gds_outline(paths["gds"], design)
        if problem:
            failures.add(f"GDS: {problem}")
        elif outline[0] < -5e-4 or outline[1] < -5e-4 or outline[2] > width + 5e-4 or outline[3] > height + 5e-4:
            failures.add(f"GDS extends to {outline}, outside the macro of {width} x {height} um")

    # Netlist
    netlist = read_netlist(paths["netlist"], design)
    if netlist is None:
        failures.add(f"netlist has no module {design}")
    else:
        net_signals = {name: direction for name, direction in netlist["ports"].items() if name not in supplies}
        only_lef = sorted(set(signals) - set(net_signals))
        only_net = sorted(set(net_signals) - set(signals))
        if only_lef or only_net:
            failures.add(f"LEF and netlist ports differ: {len(only_lef)} only in the LEF {only_lef[:5]}, "
                         f"{len(only_net)} only in the netlist {only_net[:5]}")
        turned = sorted(name for name in set(signals) & set(net_signals) if signals[name] != net_signals[name])
        if turned:
            failures.add(f"{len(turned)} ports with other directions in LEF and netlist, first {turned[:5]}")
        absent = sorted(name for name in supplies if netlist["ports"].get(name) != "inout")
        if absent:
            failures.add(f"netlist lacks the supply ports {absent}")
        physical = sorted(master for master in netlist["masters"] if PHYSICAL_CELLS.match(master))
        if physical:
            failures.add(f"netlist holds fill or tap cells: {physical[:5]}")

    # Liberty
    models = {}
    for corner in CORNERS:
        model = read_liberty(paths[f"lib_{corner}"])
        if model is None:
            failures.add(f"{paths[f'lib_{corner}']}: unbalanced braces")
            continue
        models[corner] = model
        if model["cells"] != [design]:
            failures.add(f"{corner} Liberty cells {model['cells']}, expected [{design}]")
        only_lef = sorted(set(signals) - set(model["pins"]))
        only_lib = sorted(set(model["pins"]) - set(signals))
        if only_lef or only_lib:
            failures.add(f"LEF and {corner} Liberty pins differ: {len(only_lef)} only in the LEF {only_lef[:5]}, "
                         f"{len(only_lib)} only in the Liberty {only_lib[:5]}")
        turned = sorted(name for name in set(signals) & set(model["pins"]) if signals[name] != model["pins"][name])
        if turned:
            failures.add(f"{len(turned)} pins with other directions in LEF and {corner} Liberty, first {turned[:5]}")
        kinds = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                 for name, pin in supplies.items()}
        if model["supplies"] != kinds:
            failures.add(f"{corner} Liberty supply pins {model['supplies']}, the LEF's {kinds}")
        if not model["clock_to_output"]:
            failures.add(f"{corner} Liberty has no clock-to-output arc")
        if not model["clocks"]:
            failures.add(f"{corner} Liberty marks no clock pin")
    if len(models) == 2:
        slow, fast = models["ss"], models["ff"]
        if slow["clocks"] != fast["clocks"]:
            failures.add(f"clock pins differ between corners: {sorted(slow['clocks'])}, {sorted(fast['clocks'])}")
        # A fast view written with both corners loaded has the slow clock-to-output, within 2% on run r06. Written
        # alone, every arc was at most 64% of the slow one.
        shared = set(slow["clock_to_output"]) & set(fast["clock_to_output"])
        if len(shared) != len(slow["clock_to_output"]) or len(shared) != len(fast["clock_to_output"]):
            failures.add(f"clock-to-output arcs differ between corners: {len(slow['clock_to_output'])} at ss, "
                         f"{len(fast['clock_to_output'])} at ff")
        slower = sorted(key for key in shared
                        if fast["clock_to_output"][key] > FAST_RATIO * slow["clock_to_output"][key])
        if slower:
            key = slower[0]
            failures.add(f"{len(slower)} clock-to-output arcs at ff are over {FAST_RATIO:.0%} of those at ss, "
                         f"first {key}: {fast['clock_to_output'][key]} against {slow['clock_to_output'][key]} ps")
        for key, late in slow["insertion"].items():
            if key in fast["insertion"] and late > 0 and fast["insertion"][key] >= late:
                failures.add(f"clock insertion {key} is not shorter at ff ({fast['insertion'][key]} ps) than at "
                             f"ss ({late} ps)")

    # Parasitics
    for corner in CORNERS:
        spef_design, ports = spef_ports(paths[f"spef_{corner}"])
        if spef_design != design:
            failures.add(f"{corner} SPEF is of design {spef_design}")
        only_lef = sorted(set(signals) - ports)
        only_spef = sorted(ports - set(signals))
        if only_lef or only_spef:
            failures.add(f"LEF and {corner} SPEF ports differ: {len(only_lef)} only in the LEF {only_lef[:5]}, "
                         f"{len(only_spef)} only in the SPEF {only_spef[:5]}")
    if not filecmp.cmp(paths["spef_ss"], paths["spef_ff"], shallow=False):
        print("note: the ss and ff SPEF differ")

    # Constraints
    for mode in MODES:
        sdc = sdc_ports(paths[f"sdc_{mode}"])
        if sdc["design"] != design:
            failures.add(f"{mode} SDC is for design {sdc['design']}")
        unknown = sorted(sdc["ports"] - set(signals))
        if unknown:
            failures.add(f"{mode} SDC names {len(unknown)} ports that the LEF lacks, first {unknown[:5]}")
        if not sdc["clocks"] or not sdc["clocks"] <= set(models.get("ss", {"clocks": set()})["clocks"]):
            failures.add(f"{mode} SDC clocks {sorted(sdc['clocks'])} are not the Liberty's clock pins")
        if sdc["sources"]:
            failures.add(f"{mode} SDC sources other files: {sdc['sources']}")

    if args.against:
        compare(args.views, args.against, design, failures, args.unchanged)

    print(f"views: {design}, {len(signals)} signal pins, {len(supplies)} supply pins")
    if failures.lines:
        print(f"VIEWS CHECK FAIL: {len(failures.lines)} problems")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
