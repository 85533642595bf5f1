import argparse
import math
import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)")
KINDS = ("inv", "nand", "nor", "aoi", "oai", "xor", "buf", "dff")
SKIPPED_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
SKIPPED_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

parser = argparse.ArgumentParser(description="Free spare cells for metal-only ECOs, and their coverage.")
commands = parser.add_subparsers(dest="command", required=True)
listing = commands.add_parser("list", help="free spares of one kind, nearest first")
listing.add_argument("database")
listing.add_argument("--kind", required=True, help=f"{' '.join(KINDS)}, or a spare master such as BUFx4")
origin = listing.add_mutually_exclusive_group(required=True)
origin.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
origin.add_argument("--instance", help="instance whose centre is the point")
listing.add_argument("--within", type=float, help="largest distance in um")
listing.add_argument("--count", type=int, default=10, help="spares listed (10)")
listing.add_argument("--clock", default="core_clk", help="clock port of the spare flops (core_clk)")
coverage = commands.add_parser("coverage", help="distance from every logic cell to the nearest spare group")
coverage.add_argument("database")
coverage.add_argument("--limit", type=float, required=True, help="largest allowed distance in um")
coverage.add_argument("--free", action="store_true", help="count only groups that still hold a free spare")
coverage.add_argument("--clock", default="core_clk", help="clock port of the spare flops (core_clk)")
assign = commands.add_parser("assign", help="one free spare for each requested cell, nearest first, none twice")
assign.add_argument("database")
assign.add_argument("requests", help="lines of: cell kind x y (um)")
assign.add_argument("--within", type=float, default=40.0, help="largest distance in um (40)")
assign.add_argument("--clock", default="core_clk", help="clock port of the spare flops (core_clk)")
arguments = parser.parse_args()


def stop(message):
    sys.exit(f"find_spares: {message}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def short_master(name):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)


# DATABASE AND SPARES
# Every instance named spare_ must parse, since a renamed or extra cell would otherwise be counted as logic.
if not os.path.isfile(arguments.database):
    stop(f"no database {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
if database.getChip() is None or database.getChip().getBlock() is None:
    stop(f"no block in {arguments.database}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

spares = []
for inst in block.getInsts():
    if not inst.getName().startswith("spare_"):
        continue
    match = SPARE_NAME.fullmatch(inst.getName())
    if match is None:
        stop(f"spare cell {inst.getName()} does not follow spare_<column>_<row>_<kind><n>")
    spares.append((inst, f"{match[1]}_{match[2]}", match[3]))
if not spares:
    stop(f"{arguments.database} holds no spare cells (spare_<column>_<row>_<kind><n>)")


# FREE SPARES
def is_clock(mterm):
    return mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK"


def has_load(net):
    if any(iterm.isInputSignal() for iterm in net.getITerms()):
        return True
    return any(bterm.getIoType() in ("OUTPUT", "INOUT") for bterm in net.getBTerms())


def on_clock_tree(net, port):
    """Follows single drivers back through tree buffers, inverters and clock gates to the clock port."""
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == port and bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        clocks = [iterm for iterm in inputs if is_clock(iterm.getMTerm())]
        if len(clocks) == 1:
            net = clocks[0].getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return False
    return False


def is_free(inst, group, port):
    tie_nets = (f"spare_{group}_lo", f"spare_{group}_hi")
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if mterm.getIoType() == "OUTPUT":
            if net is not None and has_load(net):
                return False
        elif is_clock(mterm):
            if not on_clock_tree(net, port):
                return False
        elif net is None or net.getName() not in tie_nets:
            return False
    return True


def list_spares():
    masters = {inst.getMaster().getName() for inst, _, kind in spares if kind in KINDS}
    if arguments.kind not in KINDS and arguments.kind not in masters | {short_master(name) for name in masters}:
        found = " ".join(sorted(short_master(name) for name in masters))
        stop(f"unknown kind {arguments.kind}, kinds are {' '.join(KINDS)} and masters {found}")
    if arguments.count < 1:
        stop("--count must be 1 or more")

    if arguments.instance is not None:
        # The database keeps bus brackets escaped, so a name typed without the backslashes is tried escaped too.
        target = block.findInst(arguments.instance)
        if target is None:
            target = block.findInst(re.sub(r"(?<!\\)([\[\]])", r"\\\1", arguments.instance))
        if target is None:
            stop(f"instance {arguments.instance} not found in {arguments.database}")
        if not target.isPlaced():
            stop(f"instance {arguments.instance} is not placed")
        x, y = centre(target)
        origin_text = f"centre of {target.getName()} ({x:.3f}, {y:.3f})"
    else:
        x, y = arguments.near
        origin_text = f"({x:.3f}, {y:.3f})"

    if arguments.kind in KINDS:
        chosen = [(inst, group) for inst, group, kind in spares if kind == arguments.kind]
    else:
        chosen = [(inst, group) for inst, group, kind in spares if kind in KINDS
                  and arguments.kind in (inst.getMaster().getName(), short_master(inst.getMaster().getName()))]
    unplaced = sum(1 for inst, _ in chosen if not inst.isPlaced())
    free = []
    for inst, group in chosen:
        if inst.isPlaced() and is_free(inst, group, arguments.clock):
            spare_x, spare_y = centre(inst)
            free.append((math.hypot(spare_x - x, spare_y - y), inst, spare_x, spare_y))
    free.sort(key=lambda entry: (entry[0], entry[1].getName()))
    within = [entry for entry in free if arguments.within is None or entry[0] <= arguments.within]
    reach = "" if arguments.within is None else f" within {arguments.within:.3f} um"
    if not within:
        stop(f"no free {arguments.kind} spare{reach} of {origin_text} ({len(free)} of {len(chosen)} free, "
             f"{unplaced} not placed)")

    print(f"free {arguments.kind} spares{reach} of {origin_text}, straight-line distance between centres in um")
    print(f"{'name':<24} {'master':<24} {'x':>9} {'y':>9} {'distance':>9}")
    for distance, inst, spare_x, spare_y in within[:arguments.count]:
        print(f"{inst.getName():<24} {inst.getMaster().getName():<24} {spare_x:9.3f} {spare_y:9.3f} {distance:9.3f}")
    counted = f"{len(within)} free{reach}, " if arguments.within is not None else ""
    print(f"{min(len(within), arguments.count)} listed, {counted}{len(free)} free of {len(chosen)}, "
          f"{unplaced} not placed")


# COVERAGE
# Group centres go into square buckets about one group apart. A search walks rings of buckets outwards and stops
# once no bucket further out can hold a nearer group, since a ring n buckets out is at least (n - 1) buckets away.
def manhattan(dx, dy):
    return abs(dx) + abs(dy)


def nearest(buckets, bounds, step, x, y, measure):
    column = math.floor(x / step)
    row = math.floor(y / step)
    reach = max(column - bounds[0], bounds[2] - column, row - bounds[1], bounds[3] - row)
    best = (math.inf, None)
    for ring in range(reach + 1):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) != ring:
                    continue
                for name, group_x, group_y in buckets.get((column + dx, row + dy), ()):
                    distance = measure(x - group_x, y - group_y)
                    if distance < best[0]:
                        best = (distance, name)
        if best[0] <= ring * step:
            break
    return best


def coverage_check():
    if arguments.limit <= 0:
        stop("--limit must be above zero")
    boxes = {}
    placed_spares = 0
    used = {}
    left = {}
    free_groups = set()
    for inst, group, kind in spares:
        if kind not in KINDS:
            continue
        if is_free(inst, group, arguments.clock):
            left[kind] = left.get(kind, 0) + 1
            free_groups.add(group)
        else:
            used[kind] = used.get(kind, 0) + 1
    print("spare cells used " + " ".join(f"{kind} {used.get(kind, 0)}" for kind in KINDS)
          + f", {sum(used.values())} in all")
    print("spare cells left " + " ".join(f"{kind} {left.get(kind, 0)}" for kind in KINDS)
          + f", {sum(left.values())} in all")
    for inst, group, _ in spares:
        if not inst.isPlaced() or (arguments.free and group not in free_groups):
            continue
        placed_spares += 1
        box = inst.getBBox()
        low_x, low_y, high_x, high_y = boxes.get(group, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        boxes[group] = (min(low_x, box.xMin()), min(low_y, box.yMin()),
                        max(high_x, box.xMax()), max(high_y, box.yMax()))
    if not boxes:
        stop(f"{arguments.database} holds {len(spares)} spare cells and no placed group with a free one")
    groups = [(f"spare_{group}", (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
              for group, box in sorted(boxes.items())]

    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName().startswith("spare_") or master.isBlock() or not master.getType().startswith("CORE"):
            continue
        if master.getType() in SKIPPED_TYPES or master.getName().startswith(SKIPPED_PREFIXES):
            continue
        logic.append(inst)
    unplaced = sum(1 for inst in logic if not inst.isPlaced())

    target = "group with a free spare" if arguments.free else "spare group"
    print(f"spare coverage of {arguments.database}, straight-line distance from each logic cell centre to the "
          f"nearest {target} centre in um")
    print(f"spare groups {len(groups)}, spare cells {placed_spares} placed of {len(spares)}")
    print(f"logic cells {len(logic)}, {unplaced} not placed")
    if not logic or unplaced:
        print(f"FAIL coverage cannot be measured with {unplaced} of {len(logic)} logic cells not placed")
        sys.exit(1)

    xs = [x for _, x, _ in groups]
    ys = [y for _, _, y in groups]
    step = max(1.0, math.sqrt((max(xs) - min(xs)) * (max(ys) - min(ys)) / len(groups)))
    buckets = {}
    for name, x, y in groups:
        buckets.setdefault((math.floor(x / step), math.floor(y / step)), []).append((name, x, y))
    bounds = (min(key[0] for key in buckets), min(key[1] for key in buckets),
              max(key[0] for key in buckets), max(key[1] for key in buckets))

    worst = (-1.0, None, None)
    worst_manhattan = (-1.0, None, None)
    beyond = 0
    for inst in logic:
        x, y = centre(inst)
        distance, group = nearest(buckets, bounds, step, x, y, math.hypot)
        if distance > arguments.limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, inst, group)
        distance, group = nearest(buckets, bounds, step, x, y, manhattan)
        if distance > worst_manhattan[0]:
            worst_manhattan = (distance, inst, group)

    for label, (distance, inst, group) in (("worst", worst), ("worst Manhattan (information)", worst_manhattan)):
        x, y = centre(inst)
        print(f"{label} {distance:.3f} um at {inst.getName()} ({x:.3f}, {y:.3f}), nearest group {group}")
    print(f"cells beyond {arguments.limit:.3f} um: {beyond}")
    if beyond:
        print(f"FAIL {beyond} logic cells lie beyond {arguments.limit:.3f} um of a spare group")
        sys.exit(1)
    print(f"PASS every logic cell lies within {arguments.limit:.3f} um of a spare group")


# ASSIGNMENT
# Requests are served in their order, each with the nearest free spare of its kind that no earlier request took.
def assign_spares():
    if not os.path.isfile(arguments.requests):
        stop(f"no request file {arguments.requests}")
    requests = []
    with open(arguments.requests) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[1] not in KINDS:
                stop(f"{arguments.requests}:{number}: expected 'cell kind x y' with a kind of {' '.join(KINDS)}")
            try:
                requests.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                stop(f"{arguments.requests}:{number}: x and y must be numbers")
    if not requests:
        stop(f"{arguments.requests} requests no cell")
    free = {}
    for inst, group, kind in spares:
        if kind in KINDS and inst.isPlaced() and is_free(inst, group, arguments.clock):
            free.setdefault(kind, []).append((inst, *centre(inst)))
    taken = set()
    print(f"{'cell':<16} {'kind':<5} {'spare':<22} {'x':>8} {'y':>8} {'distance':>9}")
    for name, kind, x, y in requests:
        candidates = [(math.hypot(spare_x - x, spare_y - y), inst.getName(), spare_x, spare_y)
                      for inst, spare_x, spare_y in free.get(kind, []) if inst.getName() not in taken]
        candidates = [entry for entry in candidates if entry[0] <= arguments.within]
        if not candidates:
            stop(f"no free {kind} spare within {arguments.within:.1f} um of ({x:.3f}, {y:.3f}) for {name}")
        distance, spare, spare_x, spare_y = min(candidates)
        taken.add(spare)
        print(f"{name:<16} {kind:<5} {spare:<22} {spare_x:8.3f} {spare_y:8.3f} {distance:9.3f}")
    print(f"assigned {len(requests)} cells")


if arguments.command == "list":
    list_spares()
elif arguments.command == "assign":
    assign_spares()
else:
    coverage_check()
