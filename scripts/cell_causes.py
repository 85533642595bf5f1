import argparse
import collections
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="synthesized netlist (Verilog)")
parser.add_argument("--flow", required=True, help="folder of the flow's stage databases")
parser.add_argument("--place", required=True, help="database of the placed block")
parser.add_argument("--final", required=True, help="final database")
parser.add_argument("--stages", default="1_netlist 2_scan 3_floorplan 4_pdn 5_tie 5_spares 5_global 5_scan 5_place "
                    "5_vt 6_tree 6_scan 6_cts 7_grt 8_route 9_eco 9_hold 9_hold_eco 10_final",
                    help="stage databases in order (r22's flow had no 6_tree and 6_scan)")
args = parser.parse_args()

# PLACED CELLS
# Sign-off's placed_cells leaves out fill, well taps and macros and counts ties. On r22 that is 68,454 CORE,
# 608 CORE_TIEHIGH and 218 CORE_TIELOW masters, 69,280 cells of 8,814.85 um2.
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK"}


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"cannot read {path}")
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cells = {}
    types = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        types[master.getType()] += 1
        if master.getType() in LEFT_OUT or master.getType().startswith("ENDCAP"):
            continue
        cells[inst.getName()] = (master.getName(), master.getType(), master.getWidth() * master.getHeight() / micron ** 2)
    return database, block, cells, types


def hold_on_shift(inst):
    # A hold cell is on a shift path when every load that its chain of hold cells reaches is an SI pin or a scan
    # output port.
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if not bterm.getName().startswith("scan_out"):
                return False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getName().startswith("hold"):
                nets.extend(out.getNet() for out in load.getITerms() if out.isOutputSignal() and out.getNet())
            elif iterm.getMTerm().getName() != "SI":
                return False
    return True


def cause(stage, name, master, kind, block):
    if name.startswith("spare_"):
        return "spare groups"
    if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
        return f"ties ({stage})"
    if stage == "5_tie":
        return "synthesis buffers removed (remove_buffers)" if re.match(r"^(BUF|HB)", master) else f"other ({stage})"
    if stage == "5_global":
        return "repair in timing-driven global placement"
    if stage == "5_place":
        return "port buffers" if re.match(r"^(input|output)\d+$", name) else "repair in placement"
    if stage in ("6_cts", "7_grt"):
        where = "tree stage" if stage == "6_cts" else "global route"
        if stage == "6_cts" and name.startswith(("clkbuf_", "clkload")):
            return "clock tree (clkbuf and clkload cells)"
        if stage == "6_cts" and name.startswith("port_balance"):
            return "port balance buffers"
        if name.startswith("hold"):
            path = "shift" if hold_on_shift(block.findInst(name)) else "functional"
            return f"hold cells on {path} paths at the {where}"
        return f"design and timing repair at the {where}"
    if stage == "9_hold":
        return "routed hold step"
    return f"other ({stage})"


# SYNTHESIZED NETLIST
synth_cells = 0
synth_macros = 0
with open(args.synth) as netlist:
    for line in netlist:
        match = re.match(r"^\s+(\S+)\s+\S+\s+\($", line)
        if not match:
            continue
        if re.search(r"_ASAP7_75t_[A-Z]+$", match.group(1)):
            synth_cells += 1
        else:
            synth_macros += 1
if synth_cells == 0:
    sys.exit(f"no cell found in {args.synth}")

# STAGES
rows = collections.OrderedDict()
stage_counts = []
previous = None
previous_database = None
for stage in args.stages.split():
    database, block, cells, types = read_block(f"{args.flow}/{stage}.odb")
    stage_counts.append((stage, len(cells), sum(cell[2] for cell in cells.values())))
    if previous is None:
        if len(cells) != synth_cells:
            sys.exit(f"{stage} holds {len(cells)} cells and the synthesized netlist {synth_cells}")
        rows["synthesized netlist"] = [stage, len(cells), 0, sum(cell[2] for cell in cells.values())]
    else:
        previous_block = previous_database.getChip().getBlock()
        for name, (master, kind, area) in cells.items():
            if name not in previous:
                row = rows.setdefault(cause(stage, name, master, kind, block), [stage, 0, 0, 0.0])
                row[1] += 1
                row[3] += area
            elif previous[name][0] != master:
                row = rows.setdefault(f"masters changed ({stage}, area only)", [stage, 0, 0, 0.0])
                row[3] += area - previous[name][2]
        for name, (master, kind, area) in previous.items():
            if name not in cells:
                row = rows.setdefault(cause(stage, name, master, kind, previous_block), [stage, 0, 0, 0.0])
                row[2] += 1
                row[3] -= area
        previous_database.destroy(previous_database)
    previous = cells
    previous_database = database

# CHECKS
placed = read_block(args.place)[2]
final, final_types = read_block(args.final)[2:]
final_area = sum(cell[2] for cell in final.values())
placed_stages = [count for stage, count, area in stage_counts if stage == "5_vt"]
if placed_stages and placed_stages[0] != len(placed):
    sys.exit(f"the placed block holds {len(placed)} cells and stage 5_vt {placed_stages[0]}")
if stage_counts[-1][1] != len(final):
    sys.exit(f"the final database holds {len(final)} cells and stage {stage_counts[-1][0]} {stage_counts[-1][1]}")
total = sum(row[1] - row[2] for row in rows.values())
total_area = sum(row[3] for row in rows.values())
if total != len(final) or abs(total_area - final_area) > 0.01:
    sys.exit(f"the rows sum to {total} cells and {total_area:.2f} um2, the final block holds {len(final)} and {final_area:.2f}")

# TABLE
print(".. list-table:: Cells by cause, from the synthesized netlist to the final block")
print("   :header-rows: 1")
print()
print("   * - cause\n     - stage\n     - added\n     - removed\n     - cells\n     - area (um2)")
stage_order = args.stages.split()
for name, (stage, added, removed, area) in sorted(rows.items(), key=lambda item: stage_order.index(item[1][0])):
    print(f"   * - {name}\n     - {stage}\n     - {added:,}\n     - {removed:,}\n     - {added - removed:+,}\n     - {area:+.1f}")
print(f"   * - final block\n     - \n     - \n     - \n     - {len(final):,}\n     - {final_area:.1f}")
print()
print(f"synthesized netlist: {synth_cells} cells and {synth_macros} macros in {args.synth}")
for stage, count, area in stage_counts:
    print(f"stage {stage}: {count} cells, {area:.1f} um2")
print("final database by master type:", ", ".join(f"{kind} {count}" for kind, count in sorted(final_types.items())),
      "(counted: all but " + ", ".join(sorted(LEFT_OUT)) + ")")
print(f"placed block: {len(placed)} cells, final block: {len(final)} cells, {final_area:.1f} um2")
print(f"cells added after the placement stage: {len(final) - len(placed)}")
