import argparse
import math
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--placed", required=True)
parser.add_argument("--settings", default="flow/setup.tcl")
arguments = parser.parse_args()

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# UTILIZATION
# Standard cells and macros over the core less the keep-out, taps and end caps left out.
def utilization(block):
    core = block.getCoreArea()
    keepout = sum(b.getBBox().getDX() * b.getBBox().getDY() for b in block.getBlockages())
    used = sum(area(inst) for inst in block.getInsts() if inst.getMaster().getType() != "CORE_WELLTAP")
    return 100 * used / (core.dx() * core.dy() - keepout)


floorplan = load(arguments.floorplan)
value = utilization(floorplan)
check("utilization at floorplan", abs(value - 54) <= 1, f"{value:.2f}%, target 54 +- 1")

block = load(arguments.placed)
dbu = block.getDbUnitsPerMicron()
core = box_of(block.getCoreArea())
die = box_of(block.getDieArea())
width = core[2] - core[0]
height = core[3] - core[1]
print(f"INFO utilization after placement {utilization(block):.2f}%")

# KEEP-OUT
# The reserved box comes from the die, as the top sees it. The blockage must cover it and end on the next row edges
# at south and north. At west and east it ends on the first site edge at or beyond the reserved box from which the
# nearest M3 track outside that takes a wire (27 nm or more from the edge) lies at least 32 nm away, so that a via on
# that track lands on M2 clear of the blockage. M3 tracks lie at 9 nm plus multiples of 36 nm.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
reserved = (die[0] + 0.3 * die_width - die_width / 8, die[1] + die_height / 2 - die_height / 6,
            die[0] + 0.3 * die_width + die_width / 8, die[1] + die_height / 2 + die_height / 6)
site = 0.054 * dbu
row = 0.27 * dbu


def usable_track_nm(edge, outward):
    """Distance in nm from an edge (database units) to the nearest M3 track outside it that a wire can use."""
    distances = [abs(track - edge) * 1000 / dbu for track in
                 (round((9 + 36 * k) * dbu / 1000) for k in range(int(edge * 1000 / dbu) // 36 - 3,
                                                                   int(edge * 1000 / dbu) // 36 + 4))
                 if (track - edge) * outward > 0]
    return min(d for d in distances if d >= 27 - 1e-6)


def expected_edge(value, outward):
    edge = core[0] + (math.floor if outward < 0 else math.ceil)(round((value - core[0]) / site, 6)) * site
    while usable_track_nm(edge, outward) < 32 - 1e-6:
        edge += outward * site
    return round(edge)


blockages = [box_of(b.getBBox()) for b in block.getBlockages()]
expected = (expected_edge(reserved[0], -1), core[1] + math.floor(round((reserved[1] - core[1]) / row, 6)) * row,
            expected_edge(reserved[2], +1), core[1] + math.ceil(round((reserved[3] - core[1]) / row, 6)) * row)
covers = len(blockages) == 1 and all(blockages[0][i] <= reserved[i] for i in (0, 1)) and \
    all(blockages[0][i] >= reserved[i] for i in (2, 3))
tight = len(blockages) == 1 and all(abs(blockages[0][i] - expected[i]) < 1 for i in range(4))
check("keep-out placement blockage", covers and tight,
      f"{[tuple(round(v / dbu, 3) for v in b) for b in blockages]}, reserved {tuple(round(v / dbu, 3) for v in reserved)}, "
      f"expected {tuple(round(v / dbu, 3) for v in expected)}")
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if blockages and box_of(o.getBBox()) == blockages[0]}
layers = {f"M{index}" for index in range(1, 8)}
check("keep-out routing blockage", obstructed == layers, f"layers {sorted(obstructed)}")


def meets(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


inside = [row.getName() for row in block.getRows() if meets(box_of(row.getBBox()), reserved)]
inside += [inst.getName() for inst in block.getInsts() if meets(box_of(inst.getBBox()), reserved)]
check("nothing placed in the reserved box", not inside, f"{len(inside)} rows and cells {inside[:4]}")

# PINS
sides = [(r"post_", "west"), (r"res_", "east"), (r"apb_", "north"),
         (r"scan_|test_mode|core_clk|core_rst_n", "south")]
pin_layers = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next(s for pattern, s in sides if re.match(pattern, bterm.getName()))
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            edge = {"west": shape.xMin() == die[0], "east": shape.xMax() == die[2],
                    "south": shape.yMin() == die[1], "north": shape.yMax() == die[3]}[side]
            if not edge or shape.getTechLayer().getName() not in pin_layers[side]:
                wrong.append(f"{bterm.getName()} on {shape.getTechLayer().getName()}")
check("pin edges and layers", not wrong, f"{len(wrong)} misplaced {wrong[:5]}")

# MACROS
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: int(re.search(r"bank\\?\[?(\d+)", inst.getName()).group(1)))
problems = []
for index, inst in enumerate(macros):
    box = box_of(inst.getBBox())
    orientation = "MY" if index % 2 == 0 else "R0"
    flush = box[1] == core[1] if index < 4 else box[3] == core[3]
    if inst.getOrient() != orientation or not flush or inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        problems.append(f"{inst.getName()} {inst.getOrient()} at {tuple(v / dbu for v in box)}")
    if box[0] < blockages[0][2] or box[2] > core[2]:
        problems.append(f"{inst.getName()} outside the bank area")
    for other in macros[index + 1:]:
        second = box_of(other.getBBox())
        if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
            problems.append(f"{inst.getName()} overlaps {other.getName()}")
check("macros", len(macros) == 8 and not problems, f"{len(macros)} macros {problems[:4]}")

# SUPPLIES
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND")
               and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
check("supply pins", not unconnected, f"{len(unconnected)} unconnected {unconnected[:3]}")

# ROUTING LAYERS
top = {wire.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
       for swire in net.getSWires() for wire in swire.getWires() if wire.getTechLayer() is not None}
above = sorted(top - layers - {name for name in top if name.startswith("V")})
settings = open(arguments.settings).read()
signal = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", settings)
check("routing layers", signal is not None and signal.group(2) == "M7" and signal.group(4) == "M7" and not above,
      f"settings {signal.group(0) if signal else 'missing'}, grid layers above M7 {above}")


# SCAN CHAINS
def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_port(net):
    for _ in range(50):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        pin = driver(net)
        if pin is None:
            return None
        upstream = pin.getInst().findITerm("CLK") or next(
            (iterm for iterm in pin.getInst().getITerms() if iterm.isInputSignal()), None)
        net = upstream.getNet() if upstream is not None else None
    return None


def downstream(net):
    # Loads on the net and behind the buffers and inverters that placement inserted.
    loads, ports, frontier, seen = [], [], [net], set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            inputs = [i for i in inst.getITerms() if i.isInputSignal()]
            if iterm.getMTerm().getName() == "SI":
                loads.append(inst)
            elif len(inputs) == 1 and not inst.getMaster().isSequential():
                frontier += [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
    return loads, ports


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
chain_problems = []
for chain in range(8):
    members = []
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    while True:
        loads, ports = downstream(net)
        if len(loads) != 1:
            break
        members.append(loads[0])
        net = loads[0].findITerm("QN").getNet()
    reaches = f"scan_out[{chain}]" in ports
    domains = {clock_port(inst.findITerm("CLK").getNet()) for inst in members}
    if not members or len(domains) != 1 or not reaches:
        chain_problems.append(f"chain {chain}: {len(members)} flops, domains {sorted(map(str, domains))}")
    chained |= {inst.getName() for inst in members}
    print(f"INFO chain {chain}: {len(members)} flops on {sorted(map(str, domains))}")
missing = len(flops - chained)
check("scan chains", not chain_problems and missing == 0,
      f"8 chains, {len(chained)} of {len(flops)} scan flops chained {chain_problems[:3]}")

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
