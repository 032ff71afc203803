import argparse
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

from eco2_netlist import (Functions, Netlist, NetlistError, compare_cones, endpoints, flavourless, leaves,
                          register_name, signatures)

SEED = "fandango_eco2"


def fail(message):
    print(f"[ERROR FLW-0170] {message}")
    sys.exit(1)


class Library:
    def __init__(self, database):
        self.database = database
        self.kinds = {}

    def master(self, name):
        master = self.database.findMaster(name)
        if master is None:
            raise NetlistError(f"no master {name} in the database's libraries")
        return master

    def kind(self, name):
        if name not in self.kinds:
            master = self.master(name)
            signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
            if master.isBlock():
                kind = "macro"
            elif not signals:
                kind = "physical"
            elif re.match(r"ICG", name):
                kind = "clock_gate"
            elif re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", name):
                kind = "register"
            elif re.match(r"TIE", name):
                kind = "tie"
            elif re.match(r"(BUF|HB)", name):
                kind = "buffer"
            else:
                kind = "logic"
            self.kinds[name] = kind
        return self.kinds[name]

    def mterm(self, master, pin):
        mterm = self.master(master).findMTerm(pin)
        if mterm is None:
            raise NetlistError(f"{master} has no pin {pin}")
        return mterm

    def is_output(self, master, pin):
        return self.mterm(master, pin).getIoType() == "OUTPUT"

    def is_clock(self, master, pin):
        return self.mterm(master, pin).getSigType() == "CLOCK" or pin.lower() == "clk"


def cell_kind(master, kind):
    if kind in ("register", "clock_gate", "tie"):
        return {"register": "flop", "clock_gate": "clock gate", "tie": "tie"}[kind]
    for prefix, name in (("HB", "delay cell"), ("BUF", "buffer"), ("INV", "inverter")):
        if master.startswith(prefix):
            return name
    return "logic"


def read_netlists(database, paths):
    library = Library(database)
    netlists = []
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        netlist = Netlist(path)
        netlist.connect(library)
        netlists.append(netlist)
    return library, netlists


# Input ports reach the logic through the port buffer that the base flow placed, often behind hold buffers.
# New loads go on the net after that chain, which the existing logic reads, so that every port keeps its
# single buffer.
def port_logic_net(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {port} is missing or unconnected in the database")
    net = bterm.getNet()
    for _ in range(16):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
            break
        output = loads[0].getInst().getFirstOutput()
        if output is None or output.getNet() is None:
            break
        net = output.getNet()
    return net


# OpenDB escapes the brackets of instance names, a netlist escapes the whole name.
def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Gate function without drive strength and flavour (AO21x1_ASAP7_75t_L -> AO21)
def gate_function(master):
    return re.sub(r"x(p?\d).*$", "", flavourless(master))


# New gates and nets take the patched netlist's name behind eco2 (_79493_ -> eco2_79493_).
def eco_name(name):
    return "eco2" + (name if name.startswith("_") else "_" + re.sub(r"\W", "_", name))


class Patch:
    def __init__(self, block, library, functions, frozen, patched, frozen_signatures, patched_signatures):
        self.block = block
        self.library = library
        self.functions = functions
        self.frozen = frozen
        self.patched = patched
        self.frozen_signatures = frozen_signatures
        self.patched_signatures = patched_signatures
        self.memos = ({}, {})
        self.realized = {}
        self.added = []
        self.touched = {}
        self.reused = 0
        self.registers = {}
        for inst in block.getInsts():
            if library.kind(inst.getMaster().getName()) == "register":
                self.registers[register_name(inst.getName())] = inst
        # Frozen nets by signature, without the outputs of buffers and clock gates
        self.sources = collections.defaultdict(list)
        for net, signature in frozen_signatures.items():
            source = frozen.driver.get(net)
            if source is None and net not in frozen.inputs:
                continue
            if source is not None and frozen.kind(source[0]) in ("buffer", "clock_gate"):
                continue
            self.sources[signature].append(net)

    def touch(self, net):
        if net is not None:
            self.touched[net.getId()] = net

    def new_net(self, name):
        base = eco_name(name)
        candidate, count = base, 0
        while self.block.findNet(candidate) is not None:
            count += 1
            candidate = f"{base}_{count}"
        return odb.dbNet_create(self.block, candidate)

    def new_inst(self, master, name):
        if self.block.findInst(name) is not None:
            fail(f"an instance named {name} is already in the database")
        inst = odb.dbInst_create(self.block, self.library.master(master), name)
        self.added.append(inst)
        return inst

    # The database net that carries a frozen net's function, if the cell that drives it is still there
    def frozen_net(self, net):
        if net in self.frozen.inputs:
            return port_logic_net(self.block, net)
        name, pin = self.frozen.driver[net]
        master = self.frozen.cells[name][0]
        kind = self.library.kind(master)
        if kind == "register":
            inst = self.registers.get(register_name(name))
        else:
            inst = self.block.findInst(database_name(name))
            if inst is not None and gate_function(inst.getMaster().getName()) != gate_function(master):
                inst = None
        if inst is None or inst.findITerm(pin) is None:
            return None
        return inst.findITerm(pin).getNet()

    def same(self, frozen_net, patched_net):
        return compare_cones(self.frozen, frozen_net, self.patched, patched_net, self.functions, self.memos,
                             self.frozen_signatures[frozen_net], self.patched_signatures[patched_net]) == "same"

    # The database net for a net of the patched netlist: an existing one of the same function where the frozen
    # netlist has it, else a copy of the patched gate
    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        found = None
        if net in self.patched.inputs:
            found = port_logic_net(self.block, net)
        else:
            name, pin = self.patched.driver[net]
            master, pins = self.patched.cells[name]
            kind = self.library.kind(master)
            if kind == "buffer":
                found = self.realize(pins["A"])
            elif kind == "register":
                inst = self.registers.get(register_name(name))
                if inst is None:
                    fail(f"register {name} has no flop in the database")
                found = inst.findITerm(pin).getNet()
                if found is None:
                    found = self.new_net(net)
                    inst.findITerm(pin).connect(found)
            elif kind == "macro":
                inst = self.block.findInst(database_name(name))
                if inst is None:
                    fail(f"macro {name} is not in the database")
                found = inst.findITerm(pin).getNet()
            elif kind in ("logic", "tie"):
                for source in self.sources.get(self.patched_signatures[net], []):
                    if self.same(source, net):
                        found = self.frozen_net(source)
                        if found is not None:
                            self.reused += 1
                            break
                if found is None:
                    found = self.copy_gate(name, net)
            else:
                fail(f"{name} ({master}) drives {net} inside a cone, which this ECO does not copy")
        self.realized[net] = found
        return found

    # Inputs are realized first. A gate whose function one of its inputs already carries (a redundant gate of
    # the patched netlist) is not copied.
    def copy_gate(self, name, net):
        master, pins = self.patched.cells[name]
        inputs = self.patched.inputs_of(name)
        sources = [(pin, self.realize(value)) for pin, value in inputs]
        for (_, value), (_, source) in zip(inputs, sources):
            if compare_cones(self.patched, value, self.patched, net, self.functions, (self.memos[1], self.memos[1]),
                             self.patched_signatures[value], self.patched_signatures[net]) == "same":
                return source
        inst = self.new_inst(master, eco_name(name))
        for pin, source in sources:
            inst.findITerm(pin).connect(source)
            self.touch(source)
        result = None
        for pin, value in sorted(pins.items()):
            if self.library.is_output(master, pin):
                created = self.new_net(value)
                inst.findITerm(pin).connect(created)
                self.realized[value] = created
                if value == net:
                    result = created
        return result

    def rewire(self, iterm, net):
        old = iterm.getNet()
        if old is not None and old.getId() == net.getId():
            return False
        if old is not None:
            iterm.disconnect()
            self.touch(old)
        iterm.connect(net)
        self.touch(net)
        return True


# DEAD LOGIC
# A combinational cell whose outputs no longer reach any pin or port is removed, and so, in turn, are the cells
# that fed only it. Only nets that the patch touched are followed, so unrelated logic stays as it is.
def sweep(block, library, nets, touched):
    removed = collections.Counter()
    names = []
    queue = [(net.getId(), net) for net in nets if net is not None]
    destroyed = set()
    while queue:
        number, net = queue.pop()
        if number in destroyed:
            continue
        if net.getBTerms() or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.isSpecial():
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            touched.pop(number, None)
            destroyed.add(number)
            odb.dbNet_destroy(net)
            continue
        inst = drivers[0]
        master = inst.getMaster().getName()
        kind = library.kind(master)
        if kind not in ("logic", "buffer", "tie") or inst.isDoNotTouch():
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if any(any(load.isInputSignal() for load in output.getITerms()) or output.getBTerms() for output in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        removed[cell_kind(master, kind)] += 1
        names.append(inst.getName())
        odb.dbInst_destroy(inst)
        for output in outputs:
            touched.pop(output.getId(), None)
            destroyed.add(output.getId())
            odb.dbNet_destroy(output)
        for source in inputs:
            touched[source.getId()] = source
            queue.append((source.getId(), source))
    return removed, names


def endpoint_label(key, ends):
    if key[0] == "ENA":
        return f"ENA of clock gate {ends[key][0]} ({len(key[1])} registers)"
    if key[0] == "macro":
        return f"macro input {key[1]}/{key[2]}"
    return f"{key[0]} {key[1]}"


def apply(args):
    tech = Tech()
    design = Design(tech)
    design.readDb(args.base)
    block = design.getBlock()
    library, (frozen, patched) = read_netlists(tech.getDB(), [args.frozen, args.patched])

    # LOGIC DIFFERENCE
    # An endpoint has changed when its cone reads other leaves or computes another function of them. Nearly
    # constant functions of many leaves are taken as unchanged and listed, and sign-off's equivalence check
    # proves the whole netlist afterwards.
    functions = Functions(os.environ["SYNTH_LIBS"].split())
    frozen_signatures = signatures(frozen, functions, SEED)
    patched_signatures = signatures(patched, functions, SEED)
    frozen_ends, frozen_clocks = endpoints(frozen)
    patched_ends, patched_clocks = endpoints(patched)
    added = sorted(key for key in patched_ends if key not in frozen_ends)
    removed = sorted(key for key in frozen_ends if key not in patched_ends)
    memos = ({}, {})
    verdicts = {}
    for key in patched_ends:
        if key not in frozen_ends:
            continue
        frozen_net, patched_net = frozen_ends[key][2], patched_ends[key][2]
        if frozen_net is None or patched_net is None:
            verdicts[key] = "same" if frozen_net == patched_net else "different"
            continue
        verdicts[key] = compare_cones(frozen, frozen_net, patched, patched_net, functions, memos,
                                      frozen_signatures[frozen_net], patched_signatures[patched_net])
    changed = sorted(key for key, verdict in verdicts.items() if verdict == "different")
    unproven = sorted(key for key, verdict in verdicts.items() if verdict == "unproven")
    if removed:
        fail(f"endpoints of the frozen netlist are gone in the patched one, such as {removed[:3]}")
    for key in added:
        if key[0] != "D":
            fail(f"the patched netlist adds {key}, which this ECO does not build")
    for register, clock in patched_clocks.items():
        if register in frozen_clocks and frozen_clocks[register] != clock:
            fail(f"register {register} changes its clock from {frozen_clocks[register]} to {clock}")
        if register not in frozen_clocks and clock not in (("net", "clk"), ("net", "hclk")):
            fail(f"new register {register} is clocked by {clock}, and only the ungated clk and hclk are served")
    print(f"logic difference: {len(changed)} endpoints changed, {len(added)} added, {len(unproven)} taken as "
          f"unchanged on signatures of nearly constant functions")

    patch = Patch(block, library, functions, frozen, patched, frozen_signatures, patched_signatures)

    # NEW REGISTERS
    # Each is the scan twin of its synthesized flop, as the base's scan swap made them, named as in the
    # patched netlist. Clock, scan enable and scan input are connected by the scan step.
    flops = []
    for key in added:
        name = patched_ends[key][0]
        master = patched.cells[name][0]
        match = re.fullmatch(r"DFF([HL])QN(x\d)(_ASAP7_75t_\w+)", master)
        if not match:
            fail(f"new register {name} is a {master}, which has no scan twin")
        flop = patch.new_inst(f"SDF{match.group(1)}{match.group(2)}{match.group(3)}", name)
        output = patched.cells[name][1].get("QN")
        net = patch.new_net(output or name + "_QN")
        flop.findITerm("QN").connect(net)
        patch.registers[key[1]] = flop
        flops.append((flop, patched_clocks[key[1]][1]))

    # CONES
    rewired = []
    old_nets = []
    for key in added + changed:
        name, pin, net = patched_ends[key]
        if key[0] == "D":
            iterms = [patch.registers[key[1]].findITerm("D")]
        elif key[0] == "ENA":
            # A clock gate's clones take their enable from the gate, so they change with it.
            gate = frozen_ends[key][0]
            iterms = [inst.findITerm("ENA") for inst in block.getInsts()
                      if inst.getName() == gate or inst.getName().startswith(gate + "_clone")]
        elif key[0] == "macro":
            iterms = [block.findInst(database_name(name)).findITerm(pin)]
        else:
            bterm = block.findBTerm(key[1])
            driver = bterm.getNet().getFirstOutput() if bterm and bterm.getNet() else None
            if driver is None or not re.match(r"BUF", driver.getInst().getMaster().getName()):
                fail(f"output {key[1]} has no port buffer to take its new cone")
            iterms = [driver.getInst().findITerm("A")]
        if not iterms or None in iterms:
            fail(f"endpoint {key} has no pin in the database")
        target = patch.realize(net)
        for iterm in iterms:
            old = iterm.getNet()
            if patch.rewire(iterm, target):
                old_nets.append(old)
                if iterm.getInst() not in patch.added:
                    rewired.append((iterm.getInst(), iterm.getMTerm().getName()))

    # DEAD LOGIC
    removed_cells, removed_names = sweep(block, library, old_nets, patch.touched)

    # WIRES
    # Every net whose pins changed loses its wires, so that the route gives it new ones.
    cleared = 0
    for net in patch.touched.values():
        if block.findNet(net.getName()) is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            cleared += 1

    # REPORT
    counts = collections.Counter(cell_kind(inst.getMaster().getName(), library.kind(inst.getMaster().getName()))
                                 for inst in patch.added)
    with open(args.report, "w") as out:
        out.write(f"frozen netlist   {args.frozen}\npatched netlist  {args.patched}\nbase database    {args.base}\n\n")
        out.write("endpoints\n")
        for key in added:
            out.write(f"  added    {endpoint_label(key, patched_ends)}\n")
        for key in changed:
            out.write(f"  changed  {endpoint_label(key, frozen_ends)}\n")
        out.write(f"  {len(unproven)} endpoints taken as unchanged on equal signatures of nearly constant functions\n")
        for key in unproven:
            out.write(f"    {endpoint_label(key, frozen_ends)}\n")
        out.write(f"\n{'change':<24} {'cells':>6}\n")
        for kind, count in sorted(counts.items()):
            out.write(f"{'added ' + kind:<24} {count:6d}\n")
        for kind, count in sorted(removed_cells.items()):
            out.write(f"{'removed ' + kind:<24} {count:6d}\n")
        rewired_kinds = collections.Counter(cell_kind(inst.getMaster().getName(), library.kind(inst.getMaster().getName()))
                                            for inst, _ in rewired)
        for kind, count in sorted(rewired_kinds.items()):
            out.write(f"{'rewired ' + kind:<24} {count:6d}\n")
        out.write(f"{'total':<24} {len(patch.added):6d} added, {sum(removed_cells.values())} removed, "
                  f"{len(rewired)} pins rewired\n")
        out.write(f"\nexisting nets reused in the new cones: {patch.reused}\n")
        out.write(f"nets with their wires removed: {cleared}\n\n")
        out.write("added cells\n")
        for inst in patch.added:
            out.write(f"  {inst.getName()} {inst.getMaster().getName()}\n")
        out.write("removed cells\n")
        for name in removed_names:
            out.write(f"  {name}\n")
        out.write("rewired pins\n")
        for inst, pin in rewired:
            out.write(f"  {inst.getName()}/{pin}\n")
    with open(args.scope, "w") as out:
        for flop, clock in flops:
            out.write(f"flop {flop.getName()} {clock}\n")
        for inst in patch.added:
            if library.kind(inst.getMaster().getName()) != "register":
                out.write(f"cell {inst.getName()}\n")
        for inst, pin in rewired:
            out.write(f"endpoint {inst.getName()} {pin}\n")
    print(f"added {len(patch.added)} cells ({dict(counts)}), removed {sum(removed_cells.values())} "
          f"({dict(removed_cells)}), rewired {len(rewired)} pins, wires of {cleared} nets removed")
    design.writeDb(args.output)


# CHECK
# The database's netlist, as OpenROAD writes it, against a synthesized netlist: the same registers, each with
# the same leaves behind its D pin (registers, ports, macro outputs, constants) and the same clock port, and the
# same leaves behind the enable of each register's clock gate. Buffers, sizes and scan pins do not count.
def clock_root(netlist, net):
    for _ in range(64):
        if net in netlist.inputs:
            return net
        source = netlist.driver.get(net)
        if source is None:
            return None
        name, _ = source
        master, pins = netlist.cells[name]
        kind = netlist.library.kind(master)
        if kind == "clock_gate":
            net = pins.get("CLK")
        elif kind == "buffer" or master.startswith("INV"):
            net = pins.get("A")
        else:
            return None
    return None


def gate_of(netlist, register):
    clock = netlist.cells[register][1].get("CLK")
    for _ in range(64):
        source = netlist.driver.get(clock)
        if source is None:
            return None
        master, pins = netlist.cells[source[0]]
        if netlist.library.kind(master) == "clock_gate":
            return source[0]
        if netlist.library.kind(master) != "buffer":
            return None
        clock = pins.get("A")
    return None


def check(args):
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    exported = os.path.join(os.path.dirname(os.path.abspath(args.report)), "eco2_check_netlist.v")
    design.evalTclString(f"write_verilog {exported}")
    try:
        library, (layout, reference) = read_netlists(tech.getDB(), [exported, args.netlist])
        functions = Functions(os.environ["SYNTH_LIBS"].split())
        layout_signatures = signatures(layout, functions, SEED + "_check")
        reference_signatures = signatures(reference, functions, SEED + "_check")
    except NetlistError as error:
        fail(str(error))
    layout_memo, reference_memo = {}, {}
    problems = []

    def compare(label, reference_net, layout_net):
        if leaves(reference, reference_net, reference_memo) != leaves(layout, layout_net, layout_memo):
            expected = leaves(reference, reference_net, reference_memo)
            found = leaves(layout, layout_net, layout_memo)
            missing = sorted(map(str, expected - found))[:3]
            extra = sorted(map(str, found - expected))[:3]
            problems.append(f"{label}: other leaves, missing {missing}, extra {extra}")
        elif reference_signatures[reference_net] != layout_signatures[layout_net]:
            problems.append(f"{label}: same leaves, other function")

    for register, name in sorted(reference.registers.items()):
        if register not in layout.registers:
            problems.append(f"register {register} is not in the database")
            continue
        cell = layout.registers[register]
        compare(f"register {register}", reference.cells[name][1].get("D"), layout.cells[cell][1].get("D"))
        if clock_root(reference, reference.cells[name][1].get("CLK")) != \
                clock_root(layout, layout.cells[cell][1].get("CLK")):
            problems.append(f"register {register}: clocked from another port")
        reference_gate, layout_gate = gate_of(reference, name), gate_of(layout, cell)
        if (reference_gate is None) != (layout_gate is None):
            problems.append(f"register {register}: clock gate in one netlist only")
        elif reference_gate is not None:
            compare(f"register {register}, enable of clock gate {layout_gate}",
                    reference.cells[reference_gate][1].get("ENA"), layout.cells[layout_gate][1].get("ENA"))
    for register in sorted(set(layout.registers) - set(reference.registers)):
        problems.append(f"register {register} is in the database only")
    # Scan outputs are tied low in the synthesized netlist and driven by the chains in the database.
    for port in sorted(reference.outputs):
        if not port.startswith("scan_out"):
            compare(f"output {port}", port, port)
    macros = 0
    for name, (master, pins) in reference.cells.items():
        if library.kind(master) != "macro":
            continue
        macros += 1
        cell = name.replace("\\", "")
        if cell not in layout.cells:
            problems.append(f"macro {name} is not in the database")
            continue
        for pin, net in pins.items():
            if not library.is_output(master, pin) and not library.is_clock(master, pin):
                compare(f"macro {name}/{pin}", net, layout.cells[cell][1].get(pin))
    with open(args.report, "w") as out:
        out.write(f"database {args.odb} against {args.netlist}: {len(reference.registers)} registers, "
                  f"{macros} macros, {len(reference.outputs)} outputs\n")
        for problem in problems:
            out.write(problem + "\n")
    os.remove(exported)
    if problems:
        for problem in problems[:10]:
            print(problem)
        print(f"LOGIC CHECK FAIL: {len(problems)} differences, see {args.report}")
        sys.exit(1)
    print(f"LOGIC CHECK PASS: {len(reference.registers)} registers, {macros} macros and the outputs have the same "
          f"cone leaves and signatures as {args.netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("apply")
    patch.add_argument("base")
    patch.add_argument("frozen")
    patch.add_argument("patched")
    patch.add_argument("output")
    patch.add_argument("--report", required=True)
    patch.add_argument("--scope", required=True)
    compare = commands.add_parser("check")
    compare.add_argument("odb")
    compare.add_argument("netlist")
    compare.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)
    try:
        apply(args) if args.command == "apply" else check(args)
    except NetlistError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
