import sys

import odb
import openroad

source, target, report_path = sys.argv[1:4]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

# GRID AND MIX
# Grid pitch and the clearances are in microns. A group goes no further than SHIFT_LIMIT from its grid point.
GRID_PITCH = 15.0
MACRO_CLEARANCE = 4.0
KEEPOUT_CLEARANCE = 1.0
SHIFT_LIMIT = 9.0
CELL_GAP_SITES = 1
# (kind, master, tie net of the inputs) by row of the group; the tie cells drive the nets.
MIX = (
    (("dff0", "DFFHQNx1", "lo"), ("inv0", "INVx1", "lo"), ("nand0", "NAND2x1", "hi"), ("nor0", "NOR2x1", "lo"),
     ("aoi0", "AOI22x1", "hi"), ("tielo0", "TIELOx1", None)),
    (("dff1", "DFFHQNx1", "lo"), ("inv1", "INVx1", "lo"), ("nand1", "NAND2x1", "hi"), ("nor1", "NOR2x1", "lo"),
     ("oai0", "OAI22x1", "lo"), ("xor0", "XOR2x1", "lo"), ("buf0", "BUFx4", "lo"), ("tiehi0", "TIEHIx1", None)),
)
CLOCK_PORT = "core_clk"


def master(name):
    found = db.findMaster(f"{name}_ASAP7_75t_L")
    if found is None:
        sys.exit(f"spares: no master {name}_ASAP7_75t_L")
    return found


def um(value):
    return value / dbu


if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    sys.exit("spares: the database holds spare cells already")
clock_bterm = block.findBTerm(CLOCK_PORT)
if clock_bterm is None or clock_bterm.getNet() is None:
    sys.exit(f"spares: no net on port {CLOCK_PORT}")
clock_net = clock_bterm.getNet()

# FREE SPACE
# Rows by their y, with the placed cells (taps and end caps) of each row. Macros with their clearance and the
# keep-out blockage with its clearance bar a group.
core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
row_height = rows[0].getBBox().dy()
site_width = rows[0].getSite().getWidth()
barred = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        margin = int(MACRO_CLEARANCE * dbu)
        barred.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    margin = int(KEEPOUT_CLEARANCE * dbu)
    barred.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
placed = [inst.getBBox() for inst in block.getInsts()
          if inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") and not inst.getMaster().isBlock()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_at(x_low, x_high, y_low):
    """The row that starts at y_low and spans x_low to x_high, or None."""
    for row in rows:
        box = row.getBBox()
        if box.yMin() == y_low and box.xMin() <= x_low and x_high <= box.xMax():
            return row
    return None


def group_fits(x_low, y_low):
    """Row by row, the cell boxes of a group whose first cell starts at x_low on the row at y_low, or None."""
    layout = []
    for index, cells in enumerate(MIX):
        y = y_low + index * row_height
        widths = [master(name).getWidth() for _, name, _ in cells]
        x_high = x_low + sum(widths) + (len(widths) - 1) * CELL_GAP_SITES * site_width
        row = row_at(x_low, x_high, y)
        if row is None:
            return None
        box = (x_low, y, x_high, y + row_height)
        if any(overlaps(box, bar) for bar in barred):
            return None
        if any(overlaps(box, (other.xMin(), other.yMin(), other.xMax(), other.yMax())) for other in placed):
            return None
        layout.append((row, widths))
    return layout


def candidates(x_centre, y_centre):
    """Start points near a grid point, nearest first, on the site and row grids."""
    steps = int(SHIFT_LIMIT * dbu) // site_width
    row_steps = int(SHIFT_LIMIT * dbu) // row_height
    x0 = core.xMin() + round((x_centre - core.xMin()) / site_width) * site_width
    y0 = core.yMin() + round((y_centre - core.yMin()) / row_height) * row_height
    points = []
    for dy in range(-row_steps, row_steps + 1):
        for dx in range(-steps, steps + 1, 4):
            x = x0 + dx * site_width
            y = y0 + dy * row_height
            points.append(((x - x_centre) ** 2 + (y - y_centre) ** 2, x, y))
    return [(x, y) for _, x, y in sorted(points)]


columns = max(1, round(um(core.dx()) / GRID_PITCH))
grid_rows = max(1, round(um(core.dy()) / GRID_PITCH))
pitch_x = core.dx() / columns
pitch_y = core.dy() / grid_rows

# GROUPS
lines = []
held = []
groups = 0
skipped = []
for grid_row in range(grid_rows):
    for column in range(columns):
        x_centre = core.xMin() + (column + 0.5) * pitch_x
        y_centre = core.yMin() + (grid_row + 0.5) * pitch_y
        layout = None
        for x, y in candidates(x_centre - 2 * dbu, y_centre - row_height):
            layout = group_fits(x, y)
            if layout is not None:
                break
        if layout is None:
            skipped.append(f"{column}_{grid_row}")
            continue
        prefix = f"spare_{column}_{grid_row}_"
        nets = {"lo": odb.dbNet_create(block, prefix + "lo"), "hi": odb.dbNet_create(block, prefix + "hi")}
        for net in nets.values():
            net.setSigType("SIGNAL")
        group_cells = []
        for (row, widths), cells in zip(layout, MIX):
            cell_x = x
            for width, (kind, name, tie) in zip(widths, cells):
                inst = odb.dbInst_create(block, master(name), prefix + kind)
                inst.setOrient(row.getOrient())
                inst.setLocation(cell_x, row.getBBox().yMin())
                inst.setPlacementStatus("FIRM")
                for iterm in inst.getITerms():
                    mterm = iterm.getMTerm()
                    if mterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    if kind.startswith("tie"):
                        iterm.connect(nets["lo" if kind == "tielo0" else "hi"])
                    elif mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK":
                        iterm.connect(clock_net)
                    elif mterm.getIoType() == "INPUT":
                        iterm.connect(nets[tie])
                group_cells.append(inst)
                placed.append(inst.getBBox())
                cell_x += width + CELL_GAP_SITES * site_width
        held.append((group_cells, list(nets.values())))
        groups += 1
        lines.append(f"{prefix[:-1]} {um(x):.3f} {um(y):.3f}")

# Do-not-touch goes on once every pin, supplies too, is connected, since the database refuses a connection to either.
design.evalTclString("global_connect")
for group_cells, nets in held:
    for inst in group_cells:
        if not inst.getName().endswith(("dff0", "dff1")):
            inst.setDoNotTouch(True)
    for net in nets:
        net.setDoNotTouch(True)
cells = groups * sum(len(cells) for cells in MIX)
area = groups * sum(master(name).getWidth() * master(name).getHeight() for cells in MIX for _, name, _ in cells) / dbu**2
summary = (f"spares: {groups} groups of {sum(len(cells) for cells in MIX)} cells, {cells} cells, {area:.1f} um2, "
           f"grid {columns} x {grid_rows} at {um(pitch_x):.2f} x {um(pitch_y):.2f} um, "
           f"{len(skipped)} grid points without room: {' '.join(skipped)}")
print(summary)
with open(report_path, "w") as report:
    report.write(summary + "\n")
    report.write("\n".join(lines) + "\n")
design.writeDb(target)
