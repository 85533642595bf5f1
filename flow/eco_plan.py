import argparse
import math
import os
import re
import subprocess
import sys

import odb

KIND_PINS = {
    "inv": ({"A"}, "Y"), "nand": ({"A", "B"}, "Y"), "nor": ({"A", "B"}, "Y"), "xor": ({"A", "B"}, "Y"),
    "aoi": ({"A1", "A2", "B1", "B2"}, "Y"), "oai": ({"A1", "A2", "B1", "B2"}, "Y"), "buf": ({"A"}, "Y"),
    "dff": ({"D"}, "QN"),
}
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
PREFIX = "eco1_"

parser = argparse.ArgumentParser(description="Edit plan of a netlist patch on spare cells.")
parser.add_argument("database")
parser.add_argument("patch")
parser.add_argument("--chains", required=True, help="chain record of the start block")
parser.add_argument("--out", required=True, help="folder for plan.txt, spares.txt, scan_chains.txt and taps.txt")
parser.add_argument("--within", type=float, default=40.0, help="largest spare distance in um (40)")
arguments = parser.parse_args()


def stop(message):
    sys.exit(f"eco_plan: {message}")


def plain(name):
    return name.replace("\\", "")


# PATCH FILE
taps = {}
cells = {}
moves = []
chain = None
with open(arguments.patch) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{arguments.patch}:{number}"
        if fields[0] == "tap" and len(fields) == 5 and fields[2] in ("pin", "reset"):
            taps[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "cell" and len(fields) >= 4 and fields[2] in KIND_PINS:
            inputs, output = KIND_PINS[fields[2]]
            pins = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
            if len(pins) != len(fields) - 3 or set(pins) != inputs | {output} or fields[1] in cells:
                stop(f"{where}: a {fields[2]} cell names each of {' '.join(sorted(inputs | {output}))} once")
            cells[fields[1]] = (fields[2], pins)
        elif fields[0] == "move" and len(fields) == 4:
            moves.append(tuple(fields[1:]))
        elif fields[0] == "chain" and len(fields) == 4 and chain is None:
            chain = tuple(fields[1:])
        else:
            stop(f"{where}: not understood: {line.strip()}")

# Every patch net has exactly one driver, a tap or a cell output, and at least one load.
drivers = {name: ("tap", name) for name in taps}
loads = {}
for name, (kind, pins) in cells.items():
    output = KIND_PINS[kind][1]
    for pin, net in pins.items():
        if pin == output:
            if net in drivers:
                stop(f"net {net} has two drivers")
            drivers[net] = ("cell", name)
        else:
            loads.setdefault(net, []).append((name, pin))
for register, pin, net in moves:
    loads.setdefault(net, []).append((register, pin))
if chain is not None:
    if chain[0] not in cells or cells[chain[0]][0] != "dff" or chain[1] not in cells:
        stop("chain names a flop cell and a cell of the patch")
    scan_net = cells[chain[1]][1].get(chain[2])
    if scan_net is None or scan_net in drivers:
        stop(f"the scan input {chain[1]}/{chain[2]} must be on a net that nothing in the patch drives")
    drivers[scan_net] = ("scan", chain[1])
undriven = sorted(set(loads) - set(drivers))
unused = sorted(net for net, (kind, _) in drivers.items() if kind != "scan" and net not in loads)
if undriven or unused:
    stop(f"undriven nets {undriven}, nets without loads {unused}")

# DATABASE
if not os.path.isfile(arguments.database):
    stop(f"no database {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


# Registers are found by their RTL name. Synthesis appends a cell type after '$', and the database escapes brackets.
registers = {}
for inst in block.getInsts():
    registers.setdefault(plain(inst.getName()).split("$", 1)[0], []).append(inst)


def register(name):
    found = registers.get(name, [])
    if len(found) != 1:
        stop(f"register {name} matches {len(found)} instances")
    return found[0]


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


# TAPS
tap_nets = {}
tap_points = {}
tap_notes = []
for name, (kind, first, second) in taps.items():
    inst = register(first)
    if kind == "pin":
        iterm = inst.findITerm(second)
        if iterm is None or iterm.getNet() is None:
            stop(f"tap {name}: {first} has no connected pin {second}")
        net = iterm.getNet()
        tap_points[name] = [centre(inst)]
        tap_notes.append(f"{name} {net.getName()} on {inst.getName()}/{second}")
    else:
        # Walk the buffer tree behind the register's QN. QN is the inverted register, so nets after an odd number
        # of inverters carry its true level.
        start = inst.findITerm("QN")
        if start is None or start.getNet() is None:
            stop(f"tap {name}: {first} has no connected QN")
        candidates = []
        stack = [(start.getNet(), 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            unit_loads = [iterm.getInst() for iterm in net.getITerms()
                          if iterm.isInputSignal() and plain(iterm.getInst().getName()).startswith(second + ".")]
            if inversions % 2 == 1 and unit_loads:
                loads_all = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
                candidates.append((loads_all, net.getName(), net, unit_loads))
            for iterm in net.getITerms():
                load = iterm.getInst()
                if iterm.isInputSignal() and PASS_CELL.match(load.getMaster().getName()) and output_net(load):
                    stack.append((output_net(load), inversions + load.getMaster().getName().startswith("INV")))
        if not candidates:
            stop(f"tap {name}: no net behind {first} with the true level reaches {second}")
        count, _, net, unit_loads = min(candidates)
        tap_points[name] = [centre(load) for load in unit_loads]
        tap_notes.append(f"{name} {net.getName()} behind {inst.getName()}, {count} loads, {len(unit_loads)} in {second}")
    tap_nets[name] = net
for register_name, pin, net in moves:
    inst = register(register_name)
    if inst.findITerm(pin) is None:
        stop(f"move: {register_name} has no pin {pin}")

# TARGET POINTS
# Each cell starts at the centre of all taps and moves to the mean of its neighbours, taps and registers that take
# its output included, until the points settle.
fixed = {}
for name, points in tap_points.items():
    fixed[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for register_name, pin, net in moves:
    fixed.setdefault(f"move:{net}", centre(register(register_name)))
neighbours = {name: [] for name in cells}
for name, (kind, pins) in cells.items():
    for pin, net in pins.items():
        source = drivers.get(net)
        if source and source[0] == "tap":
            neighbours[name].append(("tap", net))
        elif source and source[0] == "cell" and source[1] != name:
            neighbours[name].append(("cell", source[1]))
        for load, _ in loads.get(net, []):
            if load in cells and load != name:
                neighbours[name].append(("cell", load))
            elif load not in cells:
                neighbours[name].append(("move", f"move:{net}"))
middle = (sum(x for x, _ in fixed.values()) / len(fixed), sum(y for _, y in fixed.values()) / len(fixed))
points = {name: middle for name in cells}
for _ in range(50):
    for name in cells:
        around = [fixed[key] if kind != "cell" else points[key] for kind, key in neighbours[name]]
        if around:
            points[name] = (sum(x for x, _ in around) / len(around), sum(y for _, y in around) / len(around))

# SPARES
# scripts/find_spares.py serves the requests in order, the flop first, since the chain link is chosen near it.
requests = os.path.join(arguments.out, "requests.txt")
order = sorted(cells, key=lambda name: cells[name][0] != "dff")
with open(requests, "w") as handle:
    for name in order:
        handle.write(f"{name} {cells[name][0]} {points[name][0]:.3f} {points[name][1]:.3f}\n")
result = subprocess.run(["openroad", "-python", "-exit", "scripts/find_spares.py", "assign", arguments.database, requests,
                         "--within", str(arguments.within)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(arguments.out, "spares.txt"), "w") as handle:
    handle.write(result.stdout)
if result.returncode != 0:
    stop(f"spare assignment failed:\n{result.stdout[-2000:]}")
spares = {}
for line in result.stdout.splitlines():
    fields = line.split()
    if len(fields) == 6 and fields[0] in cells and fields[2].startswith("spare_"):
        spares[fields[0]] = block.findInst(fields[2])
if set(spares) != set(cells) or any(inst is None for inst in spares.values()):
    stop("the spare assignment does not name one spare for every cell")

# SCAN CHAIN LINK
# Chains are traced from scan_in through SI pins, buffers and inverters. The flop goes between two consecutive
# core_clk flops whose link is a plain net, where it adds the least wire.
record_pattern = re.compile(r"^chain (\d+) (\S+) flops (\d+) length (\d+) um first (\S+) last (\S+)$")
records = {}
record_lines = open(arguments.chains).read().splitlines()
for line in record_lines:
    found = record_pattern.match(line)
    if found:
        records[int(found.group(1))] = found
    elif not line.startswith("synchronizer first stages"):
        stop(f"unparsed line in {arguments.chains}: {line}")
links = []
if chain is not None:
    for number, record in sorted(records.items()):
        port = block.findBTerm(f"scan_in[{number}]")
        if port is None or port.getNet() is None:
            stop(f"no connected port scan_in[{number}]")
        net = port.getNet()
        members = []
        while True:
            following = None
            stack = [net]
            seen = set()
            while stack and following is None:
                current = stack.pop()
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                for iterm in current.getITerms():
                    if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
                        following = (iterm.getInst(), current)
                        break
                    inst = iterm.getInst()
                    if iterm.isInputSignal() and PASS_CELL.match(inst.getMaster().getName()) and output_net(inst):
                        stack.append(output_net(inst))
            if following is None:
                break
            inst, through = following
            if members and through.getName() == members[-1][0].findITerm("QN").getNet().getName():
                links.append((number, members[-1][0], inst, through))
            members.append((inst, through))
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if len(members) != int(record.group(3)):
            stop(f"chain {number} traced with {len(members)} flops, the record has {record.group(3)}")
    flop_point = centre(spares[chain[0]])
    best = None
    for number, previous, following, net in links:
        if records[number].group(2) != "core_clk":
            continue
        a, b = centre(previous), centre(following)
        detour = math.dist(a, flop_point) + math.dist(flop_point, b) - math.dist(a, b)
        if best is None or detour < best[0]:
            best = (detour, number, previous, following, net)
    if best is None:
        stop("no core_clk chain link with a plain net")
    detour, chain_number, previous, following, link_net = best

# PLAN
# Nets of the patch are created, every used spare pin is moved off its tie net, taps gain loads, and moved pins
# leave their nets. Each net whose pins change is listed, so that its wire is destroyed and routed again.
plan = []
touched = []


def touch(net_name):
    if net_name not in touched:
        touched.append(net_name)


net_names = {}
for name in taps:
    net_names[name] = tap_nets[name].getName()
    plan.append(f"tap {name} {tap_nets[name].getName()}")
for net in drivers:
    if net not in taps and drivers[net][0] == "cell":
        net_names[net] = PREFIX + net
        if block.findNet(PREFIX + net) is not None:
            stop(f"net {PREFIX + net} exists already")
        plan.append(f"net {PREFIX + net}")
if chain is not None:
    net_names[scan_net] = link_net.getName()
for name in cells:
    spare = spares[name]
    plan.append(f"spare {spare.getName()} {name}")
    for pin, net in sorted(cells[name][1].items()):
        iterm = spare.findITerm(pin)
        if iterm is None:
            stop(f"{spare.getName()} has no pin {pin}")
        if iterm.getNet() is not None:
            touch(iterm.getNet().getName())
        plan.append(f"connect {spare.getName()} {pin} {net_names[net]}")
        touch(net_names[net])
for register_name, pin, net in moves:
    inst = register(register_name)
    touch(inst.findITerm(pin).getNet().getName())
    plan.append(f"connect {inst.getName()} {pin} {net_names[net]}")
if chain is not None:
    flop = spares[chain[0]]
    plan.append(f"connect {following.getName()} SI {net_names[cells[chain[0]][1]['QN']]}")
    touch(link_net.getName())
for net_name in touched:
    plan.append(f"touch {net_name}")

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "plan.txt"), "w") as handle:
    handle.write("\n".join(plan) + "\n")
with open(os.path.join(arguments.out, "taps.txt"), "w") as handle:
    handle.write("\n".join(tap_notes) + "\n")

# CHAIN RECORD
if chain is not None:
    with open(os.path.join(arguments.out, "scan_chains.txt"), "w") as handle:
        for line in record_lines:
            found = record_pattern.match(line)
            if found and int(found.group(1)) == chain_number:
                line = (f"chain {chain_number} {found.group(2)} flops {int(found.group(3)) + 1} length "
                        f"{int(found.group(4)) + round(detour)} um first {found.group(5)} last {found.group(6)}")
            handle.write(line + "\n")
    print(f"scan: {flop.getName()} joins chain {chain_number} between {previous.getName()} and {following.getName()}, "
          f"{detour:.1f} um more wire")

# REPORT
groups = sorted({re.match(r"spare_(\d+_\d+)_", inst.getName()).group(1) for inst in spares.values()})
distances = [math.dist(points[name], centre(spares[name])) for name in cells]
print(f"patch: {len(cells)} cells in {len(groups)} groups ({' '.join(groups)}), {len(taps)} taps, {len(moves)} moved "
      f"pins, {len(touched)} nets touched, largest distance from a cell's point to its spare {max(distances):.1f} um")
for line in tap_notes:
    print(f"tap: {line}")
for name in cells:
    x, y = centre(spares[name])
    print(f"cell: {name} {cells[name][0]} {spares[name].getName()} at {x:.3f} {y:.3f}")
