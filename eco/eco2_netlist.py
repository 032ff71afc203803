import hashlib
import re
import sys

sys.path.insert(0, "tests")
from scan_models import ModelError, read_cells, to_verilog  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")
WIDTH = 8192
MASK = (1 << WIDTH) - 1


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Register name without the suffix that Yosys gives the cell it mapped ($_SDFF_PN0_ and the like), which can
# change when only the reset or enable of the register changes. OpenDB escapes brackets in instance names.
def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


# Cell name without its flavour, so that every flavour takes the functions read from one (AO21x1_ASAP7_75t_SL -> AO21x1)
def flavourless(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^module\s", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, not one flat module")
        self._read(text)

    def _read(self, text):
        for direction, low, high, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
            name = clean(name)
            if low:
                bits = [f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        body = re.search(r"\);\s*$(.*)^endmodule", text, re.M | re.S)
        if body is None:
            raise NetlistError(f"{self.path}: no module body")
        if re.search(r"^\s*assign\s", body.group(1), re.M):
            raise NetlistError(f"{self.path} has assign statements, which this reader does not follow")
        cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in cell.findall(body.group(1)):
            if master in ("wire", "input", "output"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [clean(token) for token in TOKEN.findall(value[1:-1]) if token != ","]
                    for index, net in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net
                else:
                    pins[pin] = clean(value)
            self.cells[clean(name)] = (master, pins)

    # Drivers and loads, given the pin directions and kinds of the masters
    def connect(self, library):
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if library.kind(master) == "register":
                base = register_name(name)
                if base in self.registers:
                    raise NetlistError(f"{self.path}: register {base} appears twice")
                self.registers[base] = name

    def kind(self, name):
        return self.library.kind(self.cells[name][0])

    def inputs_of(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if not self.library.is_output(master, pin)]

    # Leaf of the cones: a port, a register or macro output, a constant, or an undriven net
    def leaf(self, net):
        if net in self.inputs:
            return ("port", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        master = self.cells[name][0]
        kind = self.library.kind(master)
        if kind == "register":
            return ("register", register_name(name), pin)
        if kind == "macro":
            return ("macro", name.replace("\\", ""), pin)
        if kind == "tie":
            return ("constant", 1 if master.startswith("TIEHI") else 0)
        if kind == "clock_gate":
            return ("clock gate", name, pin)
        return None


# Visits the cone behind each net once, inputs ahead of the cell that reads them; leaves and cell outputs are
# handed to the callbacks.
def walk(netlist, starts, done, on_leaf, on_cell):
    for start in starts:
        if start in done:
            continue
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in done:
                continue
            if not expanded:
                leaf = netlist.leaf(net)
                if leaf is not None:
                    done[net] = on_leaf(net, leaf)
                    continue
                name, _ = netlist.driver[net]
                open_nets.add(net)
                stack.append((net, True))
                for _, value in netlist.inputs_of(name):
                    if value in open_nets:
                        raise NetlistError(f"{netlist.path}: combinational loop through {name}")
                    if value not in done:
                        stack.append((value, False))
            else:
                open_nets.discard(net)
                done[net] = on_cell(net, netlist.driver[net])
    return done


def leaves(netlist, net, memo):
    def on_leaf(_, leaf):
        return frozenset([leaf[:2]])

    def on_cell(_, source):
        return frozenset().union(*(memo[value] for _, value in netlist.inputs_of(source[0])))

    return walk(netlist, [net], memo, on_leaf, on_cell)[net]


# FUNCTIONS
# Liberty's output functions, read and translated by the scan check's cell models and compiled to bitwise
# Python over WIDTH parallel patterns. One flavour serves every flavour of a cell.
class AnyFlavour(set):
    def __contains__(self, name):
        return True


class Functions:
    def __init__(self, paths):
        self.code = {}
        try:
            cells = read_cells(paths, AnyFlavour())
            for name, cell in cells.items():
                for pin, attributes in cell["pins"].items():
                    if attributes.get("direction") == "output" and "function" in attributes:
                        self.code.setdefault((flavourless(name), pin), self.compile(attributes["function"]))
        except ModelError as error:
            raise NetlistError(str(error))

    @staticmethod
    def compile(text):
        expression = re.sub(r"1'b([01])", lambda match: "(-1)" if match.group(1) == "1" else "(0)", to_verilog(text))
        expression = re.sub(r"[A-Za-z_][\w\[\]\.]*", lambda match: f"p[{match.group(0)!r}]", expression)
        return eval(f"lambda p, M: ({expression}) & M")

    def evaluate(self, master, pin, values):
        code = self.code.get((flavourless(master), pin))
        if code is None:
            raise NetlistError(f"no Liberty function for {master}/{pin}")
        return code(values, MASK)


# SIGNATURES
# Every leaf gets the same WIDTH random patterns in every netlist, keyed by its name, and every net the patterns
# that its cone computes from them. Equal signatures mean equal functions of the leaves with high likelihood;
# unequal ones mean different functions for certain.
def leaf_pattern(leaf, seed):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    if leaf[0] == "undriven":
        return 0
    digest = hashlib.shake_256(f"{seed}:{leaf}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


def signatures(netlist, functions, seed, starts=None, assigned=None):
    def on_leaf(_, leaf):
        if assigned is not None and leaf[0] not in ("constant", "undriven"):
            return assigned[leaf[:2]]
        return leaf_pattern(leaf, seed)

    def on_cell(_, source):
        name, pin = source
        master = netlist.cells[name][0]
        values = {other: found[value] for other, value in netlist.inputs_of(name)}
        return functions.evaluate(master, pin, values)

    found = {}
    starts = starts if starts is not None else list(netlist.driver) + sorted(netlist.inputs)
    return walk(netlist, starts, found, on_leaf, on_cell)


# ENDPOINTS
# Every place where a cone ends: the D pin of each register, the enable of each clock gate (named by the
# registers that it clocks), each macro input and each output port. The clock of each register comes with them.
def endpoints(netlist):
    library = netlist.library
    gates = {}
    for name, (master, pins) in netlist.cells.items():
        if library.kind(master) == "clock_gate":
            gates[name] = tuple(sorted(register_name(load) for load, _ in netlist.loads.get(pins.get("GCLK"), [])))
    ends = {}
    clocks = {}
    for name, (master, pins) in netlist.cells.items():
        kind = library.kind(master)
        if kind == "register":
            base = register_name(name)
            ends[("D", base)] = (name, "D", pins.get("D"))
            clock = pins.get("CLK")
            source = netlist.driver.get(clock)
            clocks[base] = ("gate", gates[source[0]]) if source and source[0] in gates else ("net", clock)
        elif kind == "clock_gate":
            ends[("ENA", gates[name])] = (name, "ENA", pins.get("ENA"))
        elif kind == "macro":
            for pin, net in pins.items():
                if not library.is_output(master, pin) and not library.is_clock(master, pin):
                    ends[("macro", name, pin)] = (name, pin, net)
    for port in netlist.outputs:
        ends[("port", port)] = (None, port, port)
    return ends, clocks


# Two cones are the same function when they read the same leaves and agree on every assignment of them, which
# is tried in full over a few leaves. Over more leaves, equal signatures have to do, unless the function is
# nearly constant: a decode of many bits is 0 on almost every random pattern, like any other such decode, so
# its equal signature proves nothing and the answer is "unproven".
EXHAUSTIVE_LEAVES = 13
RARE = WIDTH // 64


def column(index):
    period = 1 << (index + 1)
    unit = ((1 << (1 << index)) - 1) << (1 << index)
    value = 0
    for start in range(0, WIDTH, period):
        value |= unit << start
    return value


def compare_cones(first, first_net, second, second_net, functions, memos, first_signature, second_signature):
    if first_signature != second_signature:
        return "different"
    support = leaves(first, first_net, memos[0])
    if support != leaves(second, second_net, memos[1]):
        return "different"
    variables = sorted(leaf for leaf in support if leaf[0] not in ("constant", "undriven"))
    if len(variables) <= EXHAUSTIVE_LEAVES:
        assigned = {leaf: column(index) for index, leaf in enumerate(variables)}
        same = signatures(first, functions, 0, [first_net], assigned)[first_net] == \
            signatures(second, functions, 0, [second_net], assigned)[second_net]
        return "same" if same else "different"
    ones = bin(first_signature).count("1")
    return "unproven" if min(ones, WIDTH - ones) < RARE else "same"
