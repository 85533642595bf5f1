import sys

import odb

source, target = sys.argv[1:3]
pitch = float(sys.argv[3]) if len(sys.argv) > 3 else 21.6
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# M7 STRAPS
straps = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no {net_name} net in {source}")
    boxes = []
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "M7":
                continue
            boxes.append(((wire.xMin(), wire.xMax()), (wire.yMin(), wire.yMax())))
    if not boxes:
        sys.exit(f"no M7 strap on {net_name} in {source}")
    straps[net_name] = sorted(boxes)

# CROSSINGS
# The top's M8 straps are assumed to alternate VDD and VSS, each net at the given pitch, VDD a quarter pitch
# above the lower end of the straps and VSS half a pitch above VDD. Each crossing with a strap of the same net
# is a feed point.
with open(target, "w") as out:
    out.write("# M7 straps: net, x centre, width, y from, y to (um)\n")
    for net_name, boxes in straps.items():
        for (x_min, x_max), (y_min, y_max) in boxes:
            out.write(f"{net_name} {(x_min + x_max) / 2 / dbu:.3f} {(x_max - x_min) / dbu:.3f} "
                      f"{y_min / dbu:.3f} {y_max / dbu:.3f}\n")
    out.write(f"\n# feed points under M8 straps at a {pitch} um pitch of each net\n")
    for index, (net_name, boxes) in enumerate(straps.items()):
        y_low = min(y_min for _, (y_min, _) in boxes) / dbu
        y_high = max(y_max for _, (_, y_max) in boxes) / dbu
        points = []
        y = y_low + pitch / 4 + pitch / 2 * index
        while y < y_high:
            for (x_min, x_max), (y_min, y_max) in boxes:
                if y_min / dbu <= y <= y_max / dbu:
                    points.append(f'["M7", {(x_min + x_max) / 2 / dbu:.3f}, {y:.3f}]')
            y += pitch
        if not points:
            sys.exit(f"no feed point on {net_name}")
        out.write(f"sources.{net_name} = [{', '.join(points)}]\n")
print(open(target).read())
