import gzip
import re

# Flops update a little after their clock edge. A flop behind a clock gate then still takes the old value of
# a neighbour on the ungated clock, whatever order the simulator evaluates the zero-delay clock network in.
CLOCK_TO_Q_NS = 0.01
ZERO = "1'b0"


class ModelError(Exception):
    pass


# LIBERTY
# Only the groups that describe function are kept. Braces are counted line by line, which suits the kit's
# files, where no line opens or closes more than one group besides its tables.
def read_cells(paths, wanted):
    cells = {}
    group = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "groups": {}} if name in wanted and name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                            cell["name"] = name
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"][name] = {}
                            cell["current"] = cell["pins"][name]
                        elif kind in ("ff", "latch", "statetable"):
                            cell["groups"][kind] = {"variables": name}
                            cell["current"] = cell["groups"][kind]
                        else:
                            cell["current"] = None
                    stack_change = line.count("{") - 1 - line.count("}")
                else:
                    stack_change = line.count("{") - line.count("}")
                    if cell is not None and 2 <= len(stack) <= 3:
                        found = attribute.match(line)
                        if found:
                            target = cell if len(stack) == 2 else cell.get("current")
                            if target is not None:
                                target[found.group(1)] = found.group(2).strip()
                for _ in range(-stack_change):
                    if not stack:
                        raise ModelError(f"{path}: unbalanced braces")
                    stack.pop()
                for _ in range(stack_change):
                    stack.append("?")
    for cell in cells.values():
        cell.pop("current", None)
    return cells


# FUNCTIONS
# Liberty's operators: ! and ' (not), * & and a blank (and), + | (or), ^ (xor), constants 0 and 1.
def to_verilog(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take() if peek() is not None else None
        if token == "!":
            value = f"~{operand()}"
        elif token == "(":
            value = f"({either()})"
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ModelError(f"cannot read '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        value = operand()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {operand()}"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"{value} ^ {product()}"
        return value

    def either():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {xor()}"
        return value

    result = either()
    if position != len(tokens):
        raise ModelError(f"cannot read '{text}'")
    return result


def edge(text):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", text)
    if not match:
        raise ModelError(f"clock '{text}' is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# MODELS

def cell_model(cell):
    name = cell["name"]
    pins = {pin: attributes for pin, attributes in cell["pins"].items() if attributes.get("direction")}
    inputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    lines.append(f"  output {', '.join(outputs)};")
    groups = cell["groups"]

    if "clock_gating_integrated_cell" in cell:
        if cell["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate type {cell['clock_gating_integrated_cell']}")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{name}: clock gate pins {role}")
        clock, enable, test, out = (role[key] for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                           "clock_gate_test_pin", "clock_gate_out_pin"))
        lines += ["  reg enabled;",
                  f"  always @({clock} or {enable} or {test}) if (!{clock}) enabled <= {enable} | {test};",
                  f"  assign {out} = {clock} & enabled;"]
    elif "ff" in groups:
        ff = groups["ff"]
        state, inverse = (variable.strip() for variable in ff["variables"].split(","))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [edge(ff["clocked_on"])]
        body = f"{state} <= #{CLOCK_TO_Q_NS} {to_verilog(ff['next_state'])};"
        if "clear" in ff or "preset" in ff:
            lines.append(f"  wire clear = {to_verilog(ff['clear']) if 'clear' in ff else ZERO};")
            lines.append(f"  wire preset = {to_verilog(ff['preset']) if 'preset' in ff else ZERO};")
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.get("clear_preset_var1"), "1'bx")
            events += ["posedge clear", "posedge preset"]
            body = (f"if (clear && preset) {state} <= {both}; else if (clear) {state} <= 1'b0; "
                    f"else if (preset) {state} <= 1'b1; else {body}")
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif groups:
        raise ModelError(f"{name}: no model for a {', '.join(groups)} group")

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if "clock_gating_integrated_cell" in cell and pins[pin].get("clock_gate_out_pin") == "true":
            continue
        if not function:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, libraries, masters):
    wanted = {name for name, master in masters.items() if not master["block"] and master["signal_pins"]}
    cells = read_cells(libraries, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing[:5])}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for name in sorted(masters):
            if masters[name]["block"]:
                continue
            if name in cells:
                handle.write(cell_model(cells[name]) + "\n\n")
            else:
                handle.write(f"module {name} ();\nendmodule\n\n")
    return len(cells)
