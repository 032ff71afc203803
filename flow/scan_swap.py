import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = tech.getDB()


def fail(message):
    print(f"[ERROR FLW-0040] {message}")
    sys.exit(1)


scan_enable = block.findNet("scan_en")
if scan_enable is None or block.findBTerm("scan_en") is None:
    fail("the netlist has no scan_en port")

# SCAN FLOPS
# DFFHQNxN and SDFHxN (DFFL and SDFL alike) share the D, CLK and QN polarity, so the swap keeps function with SE low.
# The chain then inverts at every stage, which the pattern generator must know.
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    match = re.fullmatch(r"DFF([HL])QN(x\d)(_ASAP7_75t_\w+)", master)
    if not match:
        continue
    scan_master = database.findMaster(f"SDF{match.group(1)}{match.group(2)}{match.group(3)}")
    if scan_master is None:
        fail(f"no scan flop matches {master}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    name = inst.getName()
    inst.rename(name + "_unscanned")
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin in ("D", "CLK", "QN"):
        if pin in nets:
            scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(inst)
    swapped += 1

# Flops with an asynchronous reset have no scan twin and stay out of the chains.
left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith("DFF") and not inst.getMaster().getName().startswith("DFFASR")]
if left:
    fail(f"{len(left)} flops have no scan twin, such as {left[:3]}")

# CLOCK GATES
# Synthesis ties the test enable of every clock gate low. Scan shift must open them.
gates = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        enable = inst.findITerm("SE")
        tie = enable.getNet()
        enable.disconnect()
        enable.connect(scan_enable)
        gates += 1
        if tie is not None and not any(iterm.isInputSignal() for iterm in tie.getITerms()) and not tie.getBTerms():
            for iterm in list(tie.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(tie)

print(f"swapped {swapped} flops to scan flops, connected {gates} clock gates to scan_en")
design.writeDb(target)
