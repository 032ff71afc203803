#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
import traceback

from scan_models import ModelError, write_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = "build/checks/scan"
STAGES = ("build/fandango/6_final.odb", "build/fandango/3_place.odb")
PERIOD_NS = 10
SEQUENCE_CYCLES = 104
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")
CLOCKS = ("clk", "hclk")
TIMEOUT = 1800


class ShiftFailed(Exception):
    pass


def read_settings(names):
    show = "show: ; @$(foreach name," + " ".join(names) + ",$(info $(name)=$($(name)))):"
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/config.mk", "--eval", show, "show"],
                         capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise ShiftFailed(f"make could not read flow/config.mk: {run.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not settings.get(name)]
    if missing:
        raise ShiftFailed(f"flow/config.mk does not set {', '.join(missing)}")
    return settings


def run_step(name, command, log, timeout=TIMEOUT):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ShiftFailed(f"{name} did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise ShiftFailed(f"{name} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    print(f"{name}: {time.time() - started:.0f} s")
    return result.stdout


# BROKEN NETLISTS
# A database name escapes brackets, the netlist escapes the whole name instead.
def netlist_name(name):
    return "\\" + name.replace("\\", "") + " "


def scan_input(text, name):
    match = re.search(r"\s" + re.escape(netlist_name(name)) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise ShiftFailed(f"{name} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        raise ShiftFailed(f"{name} has no SI connection in the netlist")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


def break_netlist(path, chains, fault):
    with open(path) as handle:
        text = handle.read()
    if fault == "swap":
        first, second = chains[2]["flops"][10], chains[5]["flops"][20]
        (start1, end1), (start2, end2) = scan_input(text, first), scan_input(text, second)
        net1, net2 = text[start1:end1], text[start2:end2]
        if start1 > start2:
            start1, end1, start2, end2, net1, net2 = start2, end2, start1, end1, net2, net1
        text = text[:start1] + net2 + text[end1:start2] + net1 + text[end2:]
        print(f"broken netlist: the scan inputs of {first} (chain 2) and {second} (chain 5) are swapped")
    elif fault == "cut":
        flop = chains[9]["flops"][100]
        start, end = scan_input(text, flop)
        text = text[:start] + text[end:]
        print(f"broken netlist: the scan input of {flop} (chain 9) is left open")
    with open(path, "w") as handle:
        handle.write(text)


# PATTERNS
# Every chain gets 0011 0101, a walking one and random bits of its own, then zeros.
def make_patterns(chains, cycles):
    bits = []
    for chain in chains:
        generator = random.Random(chain["number"])
        sequence = [0, 0, 1, 1, 0, 1, 0, 1] + [1] + [0] * 31
        sequence += [generator.randint(0, 1) for _ in range(SEQUENCE_CYCLES - len(sequence))]
        bits.append(sequence + [0] * (cycles - len(sequence)))
    return bits



def write_testbench(path, ports, count, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             "  reg clock = 1'b0;",
             f"  reg [{count - 1}:0] scan_in = {count}'d0;",
             f"  wire [{count - 1}:0] scan_out;",
             f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;", ""]
    connections = []
    for name, port in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif port["direction"] == "INPUT":
            width = max(port["width"], 1)
            connections.append(f".{name}({width}'{'d1' if name in HELD_HIGH else 'd0'})")
        else:
            connections.append(f".{name}()")
    lines.append("  fandango dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #{PERIOD_NS / 4};",
              "      $display(\"SCAN %0d %b\", cycle, scan_out);",
              "      scan_in = pattern[cycle];",
              f"      #{PERIOD_NS / 4} clock = 1'b1;",
              f"      #{PERIOD_NS / 2} clock = 1'b0;",
              "    end",
              "    $display(\"SCAN DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# CHECK

def read_outputs(text, count, cycles):
    outputs = []
    done = False
    for line in text.splitlines():
        match = re.fullmatch(r"SCAN (\d+) ([01xz]{%d})" % count, line.strip())
        if match and int(match.group(1)) == len(outputs):
            outputs.append(match.group(2)[::-1])
        elif line.strip() == "SCAN DONE":
            done = True
        elif not re.search(r"\$finish called", line):
            raise ShiftFailed(f"unexpected simulator output: {line.strip()}")
    if not done or len(outputs) != cycles:
        raise ShiftFailed(f"the simulation gave {len(outputs)} of {cycles} cycles")
    return outputs


# SDFH flops have QN only, so every stage inverts, and so does any inverter between stages.
def inverted(chain):
    return (chain["length"] + chain["inverters"]) % 2


def judge(chain, bits, outputs):
    number, length = chain["number"], chain["length"]
    flip = inverted(chain)
    column = [cycle[number] for cycle in outputs]
    wrong = [cycle for cycle in range(length, len(column))
             if column[cycle] != str(bits[number][cycle - length] ^ flip)]
    if not wrong:
        return None
    shown = "".join(column[wrong[0]:wrong[0] + 16])
    message = f"{len(wrong)} wrong bits from cycle {wrong[0]} on (scan_out[{number}] gave {shown}...)"

    # Where the pattern went, in either polarity
    def carries(source, delay):
        values = column[delay:]
        return all(value in "01" for value in values) and \
            len({int(value) ^ bit for value, bit in zip(values, bits[source])}) == 1

    for source in range(len(bits)):
        seen = next((delay for delay in range(1, len(column) - 40) if carries(source, delay)), None)
        if seen is not None:
            return message + f", the pattern of scan_in[{source}] comes out after {seen} cycles"
    return message


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="default: the final database, else the placed one")
    parser.add_argument("--break", dest="fault", choices=("swap", "cut"),
                        help="break the written netlist, so that the run must fail")
    parser.add_argument("--folder", default=BUILD, help="working folder under the repository")
    args = parser.parse_args()
    os.chdir(ROOT)
    folder = args.folder + ("_" + args.fault if args.fault else "")
    os.makedirs(folder, exist_ok=True)

    source = args.odb or next((stage for stage in STAGES if os.path.isfile(stage)), STAGES[-1])
    if not os.path.isfile(source):
        raise ShiftFailed(f"{source} is missing")
    settings = read_settings(["SLOW_LIBS", "SCAN_CHAINS"])
    count = int(settings["SCAN_CHAINS"])
    macro_models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
    if not macro_models:
        raise ShiftFailed("tb/models holds no macro models")
    print(f"netlist from {source}")

    # NETLIST AND CHAINS
    run_step("export", ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", "tests/scan_export.py",
                        source, folder, str(count)], f"{folder}/export.log", timeout=600)
    with open(f"{folder}/design.json") as handle:
        design = json.load(handle)
    chains = design["chains"]
    if args.fault:
        break_netlist(f"{folder}/netlist.v", chains, args.fault)

    # CELL MODELS
    started = time.time()
    cells = write_models(f"{folder}/cells.v", settings["SLOW_LIBS"].split(), design["masters"])
    print(f"models of {cells} cells from Liberty: {time.time() - started:.0f} s")

    # SIMULATION
    cycles = max(chain["length"] for chain in chains) + SEQUENCE_CYCLES + 8
    bits = make_patterns(chains, cycles)
    with open(f"{folder}/patterns.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[number][cycle]) for number in reversed(range(count))) + "\n")
    write_testbench(f"{folder}/scan_shift_tb.sv", design["ports"], count, cycles, f"{folder}/patterns.txt")
    run_step("compile", ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", f"{folder}/scan_shift.vvp",
                         f"{folder}/cells.v", *macro_models, f"{folder}/netlist.v", f"{folder}/scan_shift_tb.sv"],
             f"{folder}/compile.log")
    text = run_step("simulation", ["vvp", "-n", f"{folder}/scan_shift.vvp"], f"{folder}/simulation.log")
    outputs = read_outputs(text, count, cycles)

    # RESULTS
    failures = 0
    for chain in chains:
        problem = judge(chain, bits, outputs)
        polarity = "inverted" if inverted(chain) else "true"
        head = f"chain {chain['number']} ({chain['clock']}): {chain['length']} flops, {polarity} at scan_out"
        if problem:
            failures += 1
            print(f"FAIL {head}: {problem}")
        else:
            print(f"PASS {head}, pattern out after {chain['length']} cycles")
    if failures:
        raise ShiftFailed(f"{failures} of {len(chains)} chains do not shift")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {cycles} shift cycles")


if __name__ == "__main__":
    try:
        main()
    except (ShiftFailed, ModelError, OSError, subprocess.SubprocessError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAIL: the script crashed")
        sys.exit(1)
