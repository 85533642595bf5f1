import math
import os
import re
import sys

import odb
import openroad

source, target = sys.argv[1:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid):
    return round(value / grid) * grid


# SETTINGS
utilization = float(os.environ.get("CORE_UTILIZATION", "0.54"))
aspect = 1.5
margin = 2.16
row_height = 0.27
site_width = 0.054
channel = float(os.environ.get("BANK_CHANNEL", "28.0"))

# AREA
# Utilization counts standard cells and macros over the core less the keep-out, which takes a twelfth of the core.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
core_area = (cell_area + macro_area) / utilization * 12 / 11

# OUTLINE
# The core is the frozen outline when CORE_WIDTH and CORE_HEIGHT are given. Without them it is derived from the
# netlist: the height is a multiple of 2.16 um so that both core edges lie on the row and M4 grids, and the width
# then restores the area.
if os.environ.get("CORE_WIDTH") and os.environ.get("CORE_HEIGHT"):
    width = float(os.environ["CORE_WIDTH"])
    height = float(os.environ["CORE_HEIGHT"])
    for name, value, grid in (("CORE_WIDTH", width, 0.432), ("CORE_HEIGHT", height, 2.16)):
        if abs(value - snap(value, grid)) > 1e-6:
            sys.exit(f"{name} {value} um is not a multiple of {grid} um")
else:
    height = snap(math.sqrt(core_area / aspect), 2.16)
    width = snap(core_area / height, 0.432)
core = (margin, margin, margin + width, margin + height)
die = (0, 0, width + 2 * margin, height + 2 * margin)
design.evalTclString(
    f"initialize_floorplan -die_area {{{die[0]} {die[1]} {die[2]} {die[3]}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site asap7sc7p5t")
design.evalTclString(f"source {os.environ['FLOW_HOME']}/platforms/asap7/openRoad/make_tracks.tcl")

# KEEP-OUT
# The top reserves a quarter of the block's width and a third of its height for its monitor, centred 30% in from the
# west edge at mid-height. The top sees only the die, so the box is taken from the die and widened to site and row
# edges, which keeps every row, cell and wire of the block out of the reserved area.
reserved = (
    die[0] + 0.3 * die[2] - die[2] / 8,
    die[1] + die[3] / 2 - die[3] / 6,
    die[0] + 0.3 * die[2] + die[2] / 8,
    die[1] + die[3] / 2 + die[3] / 6,
)

# The west and east edges go on out, a site at a time, until the nearest M3 track outside on which a wire fits lies
# far enough away for a via's M2 landing. M3 tracks lie at 9 nm plus multiples of 36 nm; an 18 nm wire needs 27 nm
# from its centre to the blockage, and a via on it lands on M2 14 nm either side of the centre, which needs 32 nm. At
# 27 nm (the west edge at 31.212 um in 1.1) the router put such a via, and left an M2 spacing fault (run r19).
M3_TRACK_OFFSET_NM, M3_TRACK_PITCH_NM = 9, 36
WIRE_CLEARANCE_NM, VIA_CLEARANCE_NM = 27, 32


def track_clearance_nm(edge, outward):
    """Distance from an edge (um) to the nearest M3 track outside it that a wire can use."""
    edge_nm = int(round(edge * 1000))
    phase = (edge_nm - M3_TRACK_OFFSET_NM) % M3_TRACK_PITCH_NM
    nearest = phase if outward < 0 else (M3_TRACK_PITCH_NM - phase) % M3_TRACK_PITCH_NM
    while nearest < WIRE_CLEARANCE_NM:
        nearest += M3_TRACK_PITCH_NM
    return nearest


def keepout_edge(value, origin, step, outward):
    sites = (math.floor if outward < 0 else math.ceil)(round((value - origin) / step, 6))
    edge = origin + sites * step
    while track_clearance_nm(edge, outward) < VIA_CLEARANCE_NM:
        edge += outward * step
    return edge


keepout = (
    keepout_edge(reserved[0], core[0], site_width, -1),
    core[1] + math.floor(round((reserved[1] - core[1]) / row_height, 6)) * row_height,
    keepout_edge(reserved[2], core[0], site_width, +1),
    core[1] + math.ceil(round((reserved[3] - core[1]) / row_height, 6)) * row_height,
)
box = [to_dbu(value) for value in keepout]
odb.dbBlockage_create(block, *box)
for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    odb.dbObstruction_create(block, design.getDb().getTech().findLayer(name), *box)

# ROWS
# Rows through the keep-out are split, so that taps and end caps sit on its edges. The rows just above and below
# it go too, since the routing blockage cuts the rails that they share with the keep-out.
row_pitch = to_dbu(row_height)
for row in list(block.getRows()):
    bounds = row.getBBox()
    if bounds.yMin() >= box[3] + row_pitch or bounds.yMax() <= box[1] - row_pitch:
        continue
    site = row.getSite()
    name = row.getName()
    origin_y = row.getOrigin()[1]
    orient = row.getOrient()
    pitch = site.getWidth()
    west_sites = (box[0] - bounds.xMin()) // pitch
    east_start = bounds.xMin() + -(-(box[2] - bounds.xMin()) // pitch) * pitch
    east_sites = (bounds.xMax() - east_start) // pitch
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, f"{name}_west", site, bounds.xMin(), origin_y, orient, "HORIZONTAL", west_sites, pitch)
    odb.dbRow_create(block, f"{name}_east", site, east_start, origin_y, orient, "HORIZONTAL", east_sites, pitch)

# MACROS
# Banks 0 to 3 stand against the south edge and 4 to 7 against the north edge, east of the keep-out. Every macro
# has its pins on its west side, so each row holds two facing pairs, the first of a pair mirrored, around a channel
# that takes both banks' logic. The east macro of each row is flush with the east edge, and whatever is left over
# lies between the keep-out and the first bank.


def bank_number(inst):
    found = re.search(r"bank\\?\[?(\d+)", inst.getName())
    if found is None:
        sys.exit(f"no bank number in {inst.getName()}")
    return int(found.group(1))


banks = sorted(macros, key=bank_number)
if [bank_number(inst) for inst in banks] != list(range(8)):
    sys.exit(f"expected banks 0 to 7, found {[inst.getName() for inst in banks]}")
macro_width = banks[0].getMaster().getWidth() / dbu
macro_height = banks[0].getMaster().getHeight() / dbu
pair_width = 2 * macro_width + channel
first_x = core[2] - 2 * pair_width
if first_x < keepout[2]:
    sys.exit(f"bank rows need {2 * pair_width:.1f} um east of the keep-out, {core[2] - keepout[2]:.1f} um are left")

for index, inst in enumerate(banks):
    position = index % 4
    pair_x = first_x + (position // 2) * pair_width
    x = pair_x if position % 2 == 0 else pair_x + macro_width + channel
    y = core[1] if index < 4 else core[3] - macro_height
    orientation = "MY" if position % 2 == 0 else "R0"
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")

design.evalTclString(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L "
                     f"-endcap_master TAPCELL_ASAP7_75t_L -halo_width_x 2 -halo_width_y 2")

# PINS
# West and east pins alternate between M4 and M6, north and south pins between M5 and M7. The deck bars M6 and M7
# shapes as wide as an even multiple of their 32 nm minimum, so pins there are three times the minimum.


def place_pins(names, edge, start, end):
    layers = ("M4", "M6") if edge in ("west", "east") else ("M5", "M7")
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        along = start + (index + 0.5) * step
        location = {
            "west": (die[0], along),
            "east": (die[2], along),
            "south": (along, die[1]),
            "north": (along, die[3]),
        }[edge]
        layer = layers[index % 2]
        width = 0.064 if layer in ("M4", "M5") else 0.096
        size = f"0.4 {width}" if edge in ("west", "east") else f"{width} 0.4"
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
            f"-pin_size {{{size}}} -force_to_die_boundary")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


lanes = []
for lane in range(8):
    lanes += [f"post_valid[{lane}]", f"post_last[{lane}]", f"post_ready[{lane}]"]
    lanes += bus("post_data", 256)[32 * lane:32 * lane + 32]
place_pins(lanes, "west", core[1], core[3])

results = ["res_ready", "res_valid", "res_last"] + bus("res_data", 48)
middle = (core[1] + core[3]) / 2
place_pins(results, "east", middle - 0.3 * len(results), middle + 0.3 * len(results))

apb = ["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"]
apb += bus("apb_paddr", 12) + bus("apb_pwdata", 32) + bus("apb_prdata", 32)
place_pins(apb, "north", core[0], core[0] + 0.5 * len(apb))

# Clock and reset enter just east of the keep-out. Scan chains 0 to 6 have their ports at the middle of seven equal
# stripes across the core, and chain 7, the APB chain, at the west end below the APB block.
place_pins(["core_clk", "core_rst_n"], "south", keepout[2], keepout[2] + 2)
place_pins(["scan_en", "test_mode"], "south", keepout[0] + 4, keepout[0] + 6)
place_pins(["scan_in[7]", "scan_out[7]"], "south", core[0] + 2, core[0] + 4)
stripe = width / 7
for chain in range(7):
    centre = core[0] + (chain + 0.5) * stripe
    place_pins([f"scan_in[{chain}]", f"scan_out[{chain}]"], "south", centre - 1, centre + 1)

unplaced = [bterm.getName() for bterm in block.getBTerms()
            if not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") for pin in bterm.getBPins())]
if unplaced:
    sys.exit(f"pins without a place: {' '.join(unplaced)}")

# REPORT
std_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not inst.getMaster().getType() == "CORE_WELLTAP") / dbu**2
free_area = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
print(f"core {width:.3f} x {height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um")
print(f"reserved {reserved[0]:.3f} {reserved[1]:.3f} {reserved[2]:.3f} {reserved[3]:.3f}")
print(f"keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
print(f"utilization {100 * (std_area + macro_area) / free_area:.2f}% of the core less the keep-out")

design.writeDb(target)
