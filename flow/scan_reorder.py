import re
import sys

import odb
import openroad

source, target, report = sys.argv[1:4]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

chain_count = 8
pass_cell = re.compile(r"^(BUF|HB|INV)")


def fail(message):
    sys.exit(f"scan reorder: {message}")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pass_output(inst):
    if not pass_cell.match(inst.getMaster().getName()) or single_input(inst) is None:
        return None
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def location(inst):
    return inst.getLocation()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def leaf(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        fail(f"{inst.getName()} has no clock net")
    return net.getName()


# CLOCK DOMAINS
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


flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
domain = {flop.getName(): clock_port(flop.findITerm("CLK").getNet()) for flop in flops}


# SYNCHRONIZER FIRST STAGES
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


# TRACE
# A link runs from a QN net to the next SI pin or scan output through buffers and inverters, which may be hold or
# repair cells. Exactly one such end must be reachable from each net of a chain.
scan_outputs = {f"scan_out[{chain}]": chain for chain in range(chain_count)}


def reach(net):
    found = []
    stack = [(net, ())]
    seen = set()
    while stack:
        net, cells = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() in scan_outputs:
                found.append((scan_outputs[bterm.getName()], cells))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append((inst, cells))
                continue
            output = pass_output(inst)
            if output is not None and output.getNet() is not None:
                stack.append((output.getNet(), cells + (inst,)))
    return found


def trace(chain):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    if bterm is None or bterm.getNet() is None:
        fail(f"scan_in[{chain}] is not connected")
    net = bterm.getNet()
    members = []
    links = []
    placed = set()
    while True:
        found = reach(net)
        if len(found) != 1:
            where = members[-1].getName() if members else f"scan_in[{chain}]"
            fail(f"chain {chain} breaks after {where}: {len(found)} scan inputs or outputs reached")
        end, cells = found[0]
        links.append(cells)
        if isinstance(end, int):
            if end != chain:
                fail(f"chain {chain} ends on scan_out[{end}]")
            return members, links
        if end.getName() in placed:
            fail(f"chain {chain} passes {end.getName()} twice")
        placed.add(end.getName())
        members.append(end)
        net = end.findITerm("QN").getNet()
        if net is None:
            fail(f"{end.getName()} on chain {chain} drives nothing from QN")


# PLACEMENT CHAIN REPORT
# The report that the stitch wrote may be given as a fourth argument, and each chain as traced must then match it.
def summary(members):
    clocks = " ".join(sorted({str(domain[flop.getName()]) for flop in members}))
    return clocks, len(members), members[0].getName(), members[-1].getName()


records = None
if len(sys.argv) > 4:
    placed_report = sys.argv[4]
    record_pattern = re.compile(r"^chain (\d+) (\S+) flops (\d+) length \d+ um first (\S+) last (\S+)$")
    records = {}
    recorded_first_stages = None
    try:
        lines = open(placed_report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {placed_report}: {error}")
    for line in lines:
        found = record_pattern.match(line)
        stages = re.match(r"^synchronizer first stages (\d+)$", line)
        if found:
            records[int(found.group(1))] = (found.group(2), int(found.group(3)), found.group(4), found.group(5))
        elif stages:
            recorded_first_stages = int(stages.group(1))
        else:
            fail(f"unparsed line in {placed_report}: {line}")
    if sorted(records) != list(range(chain_count)) or recorded_first_stages is None:
        fail(f"{placed_report} does not hold chains 0 to {chain_count - 1} and the synchronizer count")
    if recorded_first_stages != len(first_stages):
        fail(f"{len(first_stages)} synchronizer first stages found, {placed_report} holds {recorded_first_stages}")


before = {}
old_links = {}
for chain in range(chain_count):
    members, links = trace(chain)
    if records is not None and summary(members) != records[chain]:
        fail(f"chain {chain} traced as {summary(members)}, {placed_report} holds {records[chain]}")
    if summary(members)[0] not in ("core_clk", "apb_clk"):
        fail(f"chain {chain} is clocked by {summary(members)[0]}")
    if members[-1].getName() in first_stages:
        fail(f"chain {chain} ends on the synchronizer first stage {members[-1].getName()}")
    before[chain] = members
    old_links[chain] = links
on_chains = sum(len(members) for members in before.values())
if on_chains != len(flops):
    fail(f"{len(flops) - on_chains} scan flops are on no chain")


# ORDER
# The chain's flops are grouped by clock leaf. Leaves are visited nearest first by centroid from the first flop's
# leaf to the last flop's leaf, and the flops of a leaf nearest first from where the previous leaf ended.
def nearest(position, candidates, place, name):
    return min(candidates, key=lambda item: (distance(position, place(item)), name(item)))


def reorder(members):
    first, last = members[0], members[-1]
    groups = {}
    for flop in members:
        groups.setdefault(leaf(flop), []).append(flop)
    centroid = {name: (sum(location(flop)[0] for flop in group) / len(group),
                       sum(location(flop)[1] for flop in group) / len(group)) for name, group in groups.items()}
    ends = (first.getName(), last.getName())
    pool = {name: [flop for flop in group if flop.getName() not in ends] for name, group in groups.items()}
    start_leaf = leaf(first)
    end_leaf = leaf(last)

    order = [first]

    def visit(name):
        remaining = list(pool.pop(name, []))
        while remaining:
            flop = nearest(location(order[-1]), remaining, location, lambda inst: inst.getName())
            remaining.remove(flop)
            order.append(flop)

    visit(start_leaf)
    current = start_leaf
    middle = set(pool) - {end_leaf}
    while middle:
        current = nearest(centroid[current], middle, lambda name: centroid[name], str)
        middle.remove(current)
        visit(current)
    visit(end_leaf)
    order.append(last)
    return order


after = {chain: reorder(members) for chain, members in before.items()}
for chain in range(chain_count):
    if sorted(flop.getName() for flop in after[chain]) != sorted(flop.getName() for flop in before[chain]):
        fail(f"chain {chain} lost or gained flops in the new order")


# RELINK
# A flop whose predecessor changes leaves its old link. Buffers of that link that are left without loads go with
# their nets, back to the first net that still has a load or is driven by a flop, which keeps its functional loads.
def has_load(net):
    return any(iterm.isInputSignal() for iterm in net.getITerms()) or \
        any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms())


removed_cells = 0
removed_nets = 0
moved = []
for chain in range(chain_count):
    link_of = {flop.getName(): cells for flop, cells in zip(before[chain], old_links[chain])}
    previous = {flop.getName(): earlier.getName() for earlier, flop in zip(before[chain], before[chain][1:])}
    for earlier, flop in zip(after[chain], after[chain][1:]):
        if previous[flop.getName()] == earlier.getName():
            continue
        cells = {inst.getName() for inst in link_of[flop.getName()]}
        scan_input = flop.findITerm("SI")
        net = scan_input.getNet()
        scan_input.disconnect()
        while net is not None and not has_load(net):
            source_pin = driver(net)
            if source_pin is None or source_pin.getInst().getName() not in cells:
                if source_pin is None and not net.getITerms() and not net.getBTerms():
                    odb.dbNet_destroy(net)
                    removed_nets += 1
                break
            inst = source_pin.getInst()
            if inst.isDoNotTouch():
                fail(f"{inst.getName()} on the old link to {flop.getName()} is do-not-touch")
            upstream = single_input(inst).getNet()
            odb.dbInst_destroy(inst)
            removed_cells += 1
            if not net.getITerms() and not net.getBTerms():
                odb.dbNet_destroy(net)
                removed_nets += 1
            net = upstream
        moved.append((chain, flop, earlier))

for _, flop, earlier in moved:
    flop.findITerm("SI").connect(earlier.findITerm("QN").getNet())


# CHECKS
# Every scan input has exactly one driver, and each chain traces again from its port to its port in the new order.
for flop in flops:
    net = flop.findITerm("SI").getNet()
    drivers = 0 if net is None else len([iterm for iterm in net.getITerms() if iterm.isOutputSignal()]) + \
        len([bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"])
    if drivers != 1:
        fail(f"{flop.getName()} has {drivers} drivers on SI")

for chain in range(chain_count):
    members, _ = trace(chain)
    if summary(members) != summary(before[chain]):
        fail(f"chain {chain} traced as {summary(members)} after the reorder, {summary(before[chain])} before")
    if [flop.getName() for flop in members] != [flop.getName() for flop in after[chain]]:
        fail(f"chain {chain} does not trace in the new order")


# SUMMARY
def same_leaf_links(members):
    return sum(leaf(a) == leaf(b) for a, b in zip(members, members[1:]))


def length(members):
    return sum(distance(location(a), location(b)) for a, b in zip(members, members[1:])) / dbu


print(f"{'chain':>5} {'flops':>6} {'leaves':>6} {'same leaf before':>16} {'after':>6} {'length before um':>16} "
      f"{'after':>6} {'relinked':>8}")
for chain in range(chain_count):
    relinked = sum(1 for moved_chain, _, _ in moved if moved_chain == chain)
    print(f"{chain:>5} {len(after[chain]):>6} {len({leaf(flop) for flop in after[chain]}):>6} "
          f"{same_leaf_links(before[chain]):>16} {same_leaf_links(after[chain]):>6} "
          f"{length(before[chain]):>16.0f} {length(after[chain]):>6.0f} {relinked:>8}")
total_links = sum(len(members) - 1 for members in after.values())
print(f"links within one leaf: {sum(map(same_leaf_links, before.values()))} before, "
      f"{sum(map(same_leaf_links, after.values()))} after, of {total_links}")
print(f"links relinked: {len(moved)}, old link cells removed: {removed_cells}, nets removed: {removed_nets}")

design.writeDb(target)

with open(report, "w") as file:
    for chain, members in after.items():
        file.write(f"chain {chain} {domain[members[0].getName()]} flops {len(members)} "
                   f"length {length(members):.0f} um first {members[0].getName()} last {members[-1].getName()}\n")
    file.write(f"synchronizer first stages {len(first_stages)}\n")
print(open(report).read())
