import os
import re
import sys

import odb
from openroad import Design, Tech

source, target, report = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

chains = int(os.environ["SCAN_CHAINS"])
fabric_chains = int(os.environ["SCAN_FABRIC_CHAINS"])
sync_first = re.compile(os.environ["SCAN_SYNC_FIRST"])
domains = {"clk": "core", "hclk": "fabric"}


def fail(message):
    print(f"[ERROR FLW-0050] {message}")
    sys.exit(1)


# CLOCK DOMAINS
# Follow the clock pin back through clock gates, buffers and inverters to a clock port.
def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


flops = {"core": [], "fabric": []}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    port = clock_port(inst.findITerm("CLK"))
    if port not in domains:
        fail(f"{inst.getName()} is clocked from {port}, not from a known clock port")
    flops[domains[port]].append(inst)


# ORDER BY LOCATION
# Each chain takes a band of rows and runs east along its lower half and back west along its upper half,
# so that both of its ends lie near the scan pins on the west edge.
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def split(items, parts):
    size, extra = divmod(len(items), parts)
    start = 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        yield items[start:end]
        start = end


def serpentine(band):
    lower, upper = split(band, 2)
    return sorted(lower, key=lambda inst: centre(inst)[0]) + \
        sorted(upper, key=lambda inst: -centre(inst)[0])


def order(domain, count):
    if count == 0 or len(flops[domain]) < count:
        fail(f"{len(flops[domain])} {domain} flops cannot fill {count} chains")
    by_height = sorted(flops[domain], key=lambda inst: (centre(inst)[1], centre(inst)[0]))
    return [serpentine(band) for band in split(by_height, count)]


ordered = order("core", chains - fabric_chains) + order("fabric", fabric_chains)
names = ["core"] * (chains - fabric_chains) + ["fabric"] * fabric_chains

# A chain that ends on a synchronizer's first stage would let that stage drive a port as well as the second
# stage. Move such a flop back by one.
for chain in ordered:
    for _ in range(len(chain)):
        if not sync_first.search(chain[-1].getName()):
            break
        chain[-2], chain[-1] = chain[-1], chain[-2]
    else:
        fail("a chain holds only synchronizer first stages")


# STITCH
def output_net(inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan")
        iterm.connect(net)
    return iterm.getNet()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"the netlist has no port {name}")
    return bterm


for number, chain in enumerate(ordered):
    scan_in = port_net(f"scan_in[{number}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{number}]"))
    previous = scan_in.getNet()
    for inst in chain:
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = output_net(inst)

    # The RTL ties the scan outputs low. Take the port off the tie and onto the last flop.
    scan_out = port_net(f"scan_out[{number}]")
    tied = scan_out.getNet()
    if tied is not None:
        scan_out.disconnect()
        if not tied.getBTerms() and not any(iterm.isInputSignal() for iterm in tied.getITerms()):
            for iterm in list(tied.getITerms()):
                odb.dbInst_destroy(iterm.getInst())
            odb.dbNet_destroy(tied)
    scan_out.connect(previous)

with open(report, "w") as handle:
    for number, (domain, chain) in enumerate(zip(names, ordered)):
        handle.write(f"chain {number} {domain} {len(chain)} flops: scan_in[{number}] -> scan_out[{number}]\n")
        for inst in chain:
            x, y = centre(inst)
            handle.write(f"  {inst.getName()} {x / 1000:.3f} {y / 1000:.3f}\n")
print("chains: " + ", ".join(f"{number} {domain} {len(chain)}"
                             for number, (domain, chain) in enumerate(zip(names, ordered))))

design.writeDb(target)
