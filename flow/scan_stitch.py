import os
import sys

import odb
import openroad

source, target, report = sys.argv[1:4]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

core_chains = 7
apb_chain = 7
band = 2.16 * dbu


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its CLK pin through clock gates and buffers.
def clock_port(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        upstream = inst.findITerm("CLK") or single_input(inst)
        net = upstream.getNet() if upstream is not None else None
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domain = {}
for flop in flops:
    port = clock_port(flop.findITerm("CLK").getNet())
    if port not in ("core_clk", "apb_clk"):
        sys.exit(f"{flop.getName()} is clocked from {port}")
    domain[flop.getName()] = port


# SYNCHRONIZER FIRST STAGES
# A first stage takes its D straight from a flop of the other domain, through buffers or inverters at most. A chain
# never ends on one, because the scan output would become a second load of the synchronizer.
def source_flop(net):
    while net is not None:
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        if inst.getMaster().isSequential():
            return inst
        upstream = single_input(inst)
        net = upstream.getNet() if upstream is not None else None
    return None


first_stages = set()
for flop in flops:
    upstream = source_flop(flop.findITerm("D").getNet())
    if upstream is not None and domain.get(upstream.getName(), domain[flop.getName()]) != domain[flop.getName()]:
        first_stages.add(flop.getName())


# ORDER
# Each chain runs north through the west half of its stripe and back south through the east half, in bands that
# alternate direction, so that both ends lie near its ports on the south edge.
def location(inst):
    return inst.getLocation()


def serpentine(members, upward):
    bands = {}
    for inst in members:
        bands.setdefault(int(location(inst)[1] // band), []).append(inst)
    ordered = []
    for rank, key in enumerate(sorted(bands, reverse=not upward)):
        ordered += sorted(bands[key], key=lambda inst: location(inst)[0], reverse=rank % 2 == 1)
    return ordered


def route(members):
    members = sorted(members, key=lambda inst: location(inst)[0])
    half = len(members) // 2
    chain = serpentine(members[:half], True) + serpentine(members[half:], False)
    for index in range(len(chain) - 1, -1, -1):
        if chain[index].getName() not in first_stages:
            chain.append(chain.pop(index))
            return chain
    sys.exit("a chain holds only synchronizer first stages")


core_flops = sorted((flop for flop in flops if domain[flop.getName()] == "core_clk"), key=lambda inst: location(inst)[0])
apb_flops = [flop for flop in flops if domain[flop.getName()] == "apb_clk"]
chains = {}
for chain in range(core_chains):
    chains[chain] = route(core_flops[chain * len(core_flops) // core_chains:(chain + 1) * len(core_flops) // core_chains])
chains[apb_chain] = route(apb_flops)


# STITCH
# The RTL ties every scan output low. The tie cells go, and the last flop of each chain drives the port instead.
def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm, net


for chain, members in chains.items():
    _, net = port_net(f"scan_in[{chain}]")
    for flop in members:
        flop.findITerm("SI").connect(net)
        net = flop.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(net)

    bterm, tied = port_net(f"scan_out[{chain}]")
    for iterm in list(tied.getITerms()):
        inst = iterm.getInst()
        if not inst.getMaster().getName().startswith("TIELO"):
            sys.exit(f"scan_out[{chain}] is driven by {inst.getName()}, not by a tie cell")
        odb.dbInst_destroy(inst)
    bterm.disconnect()
    odb.dbNet_destroy(tied)
    bterm.connect(net)

# REPORT
with open(report, "w") as file:
    for chain, members in chains.items():
        length = sum(abs(location(a)[0] - location(b)[0]) + abs(location(a)[1] - location(b)[1])
                     for a, b in zip(members, members[1:])) / dbu
        file.write(f"chain {chain} {domain[members[0].getName()]} flops {len(members)} "
                   f"length {length:.0f} um first {members[0].getName()} last {members[-1].getName()}\n")
    file.write(f"synchronizer first stages {len(first_stages)}\n")
print(open(report).read())

design.writeDb(target)
