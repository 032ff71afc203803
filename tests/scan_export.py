import json
import re
import sys

from openroad import Design, Tech
from scan_trace import DOMAINS, ChainError, clock_port, trace_chain

source, folder, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# CHAINS
chains = []
for number in range(count):
    try:
        flops, inverters = trace_chain(block, number)
    except ChainError as error:
        print(f"SCAN EXPORT FAIL: {error}")
        sys.exit(1)
    ports = {clock_port(flop.findITerm("CLK")) for flop in flops}
    if len(ports) != 1 or next(iter(ports)) not in DOMAINS:
        print(f"SCAN EXPORT FAIL: chain {number} is clocked from {sorted(map(str, ports))}")
        sys.exit(1)
    chains.append({"number": number, "clock": ports.pop(), "length": len(flops), "inverters": inverters,
                   "flops": [flop.getName() for flop in flops]})

# PORTS AND MASTERS
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    name, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), -1)
    port = ports.setdefault(name, {"direction": bterm.getIoType(), "width": 0})
    port["width"] = max(port["width"], bit + 1)
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in masters:
        signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        masters[master.getName()] = {"block": master.isBlock(), "signal_pins": len(signals)}

# NETLIST
design.evalTclString(f"write_verilog {folder}/netlist.v")
with open(f"{folder}/design.json", "w") as handle:
    json.dump({"chains": chains, "ports": ports, "masters": masters}, handle, indent=1)
print(f"wrote {folder}/netlist.v, {len(chains)} chains")
