import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/tkm/final.odb")
parser.add_argument("--floorplan", default="build/tkm/floorplan.odb")
parser.add_argument("--spef", default="", help="parasitics of a routed database; extracted afresh when not given")
parser.add_argument("--work", default="build/checks/targets")
arguments = parser.parse_args()

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
lines = []
failed = []


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def target(name, value, limit, passed):
    status = "INFO" if passed is None else ("PASS" if passed else "FAIL")
    lines.append(f"{name} {value} {limit} {status}")
    if passed is False:
        failed.append(name)


def run(name, command, environment=None, timeout=3600):
    log = work / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout,
                                env={**os.environ, **(environment or {})})
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, log


for path in (arguments.database, arguments.floorplan, "flow/vt_share.py", "flow/report_place.tcl",
             "scripts/clock_report.tcl", "constraints/tkm_func.sdc"):
    if not Path(path).is_file():
        fail(f"missing {path}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
tools = {"NUM_THREADS": "4", "SDC_FILE": "constraints/tkm_func.sdc", "SORT_DEPTH": os.environ.get("SORT_DEPTH", "")}


# UTILIZATION
# Standard cells and macros over the core less the keep-out, which is the placement blockage. Taps, fill and
# decap cells are left out.
def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def utilization(block, spares=True):
    dbu = block.getDbUnitsPerMicron()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(PHYSICAL) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if not spares and inst.getName().startswith("spare_"):
            continue
        used += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(blockages) != 1:
        fail(f"expected one placement blockage as the keep-out, found {len(blockages)}")
    keepout = blockages[0].getDX() * blockages[0].getDY()
    return 100.0 * used / (core.dx() * core.dy() - keepout), keepout / dbu / dbu


floorplan_value, _ = utilization(load(arguments.floorplan))
target("utilization_floorplan_pct", f"{floorplan_value:.2f}", f"{UTILIZATION_TARGET:.0f}+-{UTILIZATION_TOLERANCE:.0f}",
       abs(floorplan_value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)
block = load(arguments.database)
value, keepout_area = utilization(block)
target("utilization_pct", f"{value:.2f}", "report", None)
target("utilization_without_spares_pct", f"{utilization(block, spares=False)[0]:.2f}", "report", None)
target("keepout_area_um2", f"{keepout_area:.1f}", "report", None)

# SPARE CELLS
# The spares go in at placement, so the floorplan figure with spares adds their area to the floorplan's cells.
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
if not spares:
    fail(f"{arguments.database} holds no spare cells")
dbu = block.getDbUnitsPerMicron()
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares)
logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(PHYSICAL) and inst.getMaster().getType() != "CORE_WELLTAP"]
free_area = block.getCoreArea().dx() * block.getCoreArea().dy() - keepout_area * dbu * dbu
target("spare_groups", len({inst.getName().rsplit("_", 1)[0] for inst in spares}), "report", None)
target("spare_cells", len(spares), "report", None)
target("spare_share_pct", f"{100.0 * len(spares) / len(logic):.2f}", "report", None)
target("spare_area_um2", f"{spare_area / dbu / dbu:.1f}", "report", None)
target("utilization_floorplan_with_spares_pct", f"{floorplan_value + 100.0 * spare_area / free_area:.2f}", "report", None)
unplaced = [inst.getName() for inst in spares if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch()]
target("spares_fixed_do_not_touch", f"{len(spares) - len(unplaced)}/{len(spares)}", "all", not unplaced)
routed = any(net.getWire() is not None for net in block.getNets())
clock_port = block.findBTerm("core_clk")
if clock_port is None or clock_port.getNet() is None:
    fail(f"{arguments.database} has no core_clk net")
clock_tree = len(clock_port.getNet().getITerms()) < 100

# SLVT SHARE
status, output, log = run("vt_share", ["openroad", "-python", "-exit", "flow/vt_share.py", arguments.database])
found = re.search(r"^SLVT (\d+) of (\d+) cells, ([\d.]+)% \(limit (\d+)%\)", output, re.M)
if found is None:
    fail(f"no SLVT figure from flow/vt_share.py, log in {log}")
target("slvt_share_pct", found.group(3), found.group(4), status == 0 and float(found.group(3)) <= float(found.group(4)))

# PARASITICS
# A routed database is timed with parasitics extracted from its wires, and a placed one with estimates.
spef = arguments.spef
if routed and not spef:
    spef = str(work / "extracted.spef")
    script = work / "extract.tcl"
    script.write_text("source flow/setup.tcl\n"
                      "load_stage $::env(PREVIOUS_DB)\n"
                      "extract_parasitics -ext_model_file $platform/rcx_patterns.rules\n"
                      f"write_spef {spef}\n")
    status, _, log = run("extract", ["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                         {**tools, "PREVIOUS_DB": arguments.database, "CORNERS": "ss"})
    if status != 0 or not Path(spef).is_file():
        fail(f"extraction failed, log in {log}")
if spef and not Path(spef).is_file():
    fail(f"missing {spef}")

# THRESHOLD LOOP
# The flow's placement report finds the loop. Once the clock tree is built its delays are propagated, and on a
# routed database the loop is timed again with the extracted parasitics.
script = work / "threshold_loop.tcl"
script.write_text(("set ::clock_tree_built 1\n" if clock_tree else "") +
                  "source flow/report_place.tcl\n" +
                  (f"read_spef {spef}\n"
                   "set loop_path [lindex [find_timing_paths -from $loop_sources -to $loop_ends -path_delay max] 0]\n"
                   "puts [format \"threshold loop extracted slack %.1f ps\" [get_property $loop_path slack]]\n"
                   if spef else ""))
status, output, log = run("threshold_loop", ["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                          {**tools, "PREVIOUS_DB": arguments.database, "REPORT_DIR": str(work), "CORNERS": "ss"})
slack = re.search(rf"^threshold loop {'extracted ' if spef else ''}slack (-?[\d.]+) ps", output, re.M)
cone = re.search(r"^threshold loop cone (\d+) cells in box ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um", output, re.M)
ring = re.search(r"^threshold register to itself (\d+) cells in box ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) um", output, re.M)
if status != 0 or not (slack and cone and ring):
    fail(f"no threshold loop report, log in {log}")
target("threshold_loop_slack_ss_ps", slack.group(1), "0", float(slack.group(1)) >= 0)
for name, found in (("threshold_loop_cone", cone), ("threshold_loop_ring", ring)):
    x0, y0, x1, y1 = map(float, found.groups()[1:])
    target(f"{name}_cells", found.group(1), "report", None)
    target(f"{name}_box_um", f"{x0:.1f},{y0:.1f},{x1:.1f},{y1:.1f}", "report", None)
    target(f"{name}_size_um", f"{x1 - x0:.1f}x{y1 - y0:.1f}", "report", None)

# CLOCK TREE
# Insertion delay is the mean arrival at a group of clock pins, and skew the spread of arrivals within it.
for corner in ("ss", "ff"):
    status, output, log = run(f"clock_{corner}", ["openroad", "-exit", "-no_init", "-no_splash", "scripts/clock_report.tcl"],
                              {**tools, "PREVIOUS_DB": arguments.database, "REPORT_DIR": str(work), "CORNERS": corner,
                               "SPEF": spef})
    table = re.search(r"^(clock\s+sinks\s+count\s.*)\n((?:.+\n)+)", output, re.M)
    if status != 0 or table is None:
        fail(f"no clock report at {corner}, log in {log}")
    columns = table.group(1).split()
    fields = [line.split() for line in table.group(2).splitlines()]
    rows = [dict(zip(columns, values)) for values in fields]
    if any(len(values) != len(columns) for values in fields) or not {"mean_ps", "spread_ps"} <= set(columns):
        fail(f"clock report at {corner} not understood, log in {log}")
    groups = {(row["clock"], row["sinks"]) for row in rows}
    if not {("core_clk", "registers"), ("core_clk", "macros"), ("apb_clk", "registers")} <= groups:
        fail(f"clock report at {corner} lacks a clock or sink group, log in {log}")
    for row in rows:
        name = f"clock_{row['clock']}_{row['sinks']}_{corner}"
        target(f"{name}_insertion_ps", row["mean_ps"], "report", None)
        target(f"{name}_skew_ps", row["spread_ps"], "report", None)

# REPORT
print(f"targets of {arguments.database}{' (routed, extracted parasitics)' if spef else ' (placement estimates)'}")
for line in lines:
    print(line)
if failed:
    print(f"targets FAILED: {' '.join(failed)}")
    sys.exit(1)
print("targets passed")
