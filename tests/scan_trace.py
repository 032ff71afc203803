import re

DOMAINS = {"clk": "core", "hclk": "fabric"}


class ChainError(Exception):
    pass


# Follow a clock pin back through clock gates, buffers and inverters to a clock port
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


# Scan inputs and scan outputs reached from a net through buffers and inverters, with the inversions on the way
def scan_loads(net):
    loads = []
    nets = [(net, 0)]
    seen = set()
    while nets:
        net, inversions = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                loads.append((bterm.getName(), inversions))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                loads.append((inst, inversions))
            elif re.match(r"(BUF|INV|HB)", master):
                output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    nets.append((output.getNet(), inversions + int(master.startswith("INV"))))
    return loads


def load_name(load):
    return load if isinstance(load, str) else load.getName()


# The flops of chain NUMBER from scan_in to scan_out, and the inverters between them
def trace_chain(block, number):
    scan_in = block.findBTerm(f"scan_in[{number}]")
    if scan_in is None or scan_in.getNet() is None:
        raise ChainError(f"scan_in[{number}] is missing or unconnected")
    chain = []
    members = set()
    inverters = 0
    net = scan_in.getNet()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            where = chain[-1].getName() if chain else f"scan_in[{number}]"
            found = ", ".join(load_name(load) for load, _ in loads[:4])
            raise ChainError(f"chain {number} has {len(loads)} scan loads after {where}: {found or 'none'}")
        load, inversions = loads[0]
        inverters += inversions
        if isinstance(load, str):
            if load != f"scan_out[{number}]":
                raise ChainError(f"chain {number} ends on {load}")
            return chain, inverters
        if load.getId() in members:
            raise ChainError(f"chain {number} loops at {load.getName()}")
        chain.append(load)
        members.add(load.getId())
        output = load.findITerm("QN")
        if output is None or output.getNet() is None:
            raise ChainError(f"chain {number} stops at {load.getName()}, which has no QN net")
        net = output.getNet()
