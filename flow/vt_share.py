import re
import sys

limit = 32.0
path = sys.argv[1]
physical = ("TAPCELL", "FILLER", "DECAP")

# COUNT
if path.endswith(".odb"):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    masters = [inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()]
else:
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s")
    with open(path) as netlist:
        masters = [found.group(1) for found in map(cell.match, netlist) if found]

cells = [name for name in masters if "_ASAP7_75t_" in name and not name.startswith(physical)]
if not cells:
    sys.exit(f"no standard cell in {path}")
slvt = sum(1 for name in cells if name.endswith("_SL"))
share = 100 * slvt / len(cells)
print(f"SLVT {slvt} of {len(cells)} cells, {share:.1f}% (limit {limit:.0f}%)")
if share > limit:
    sys.exit("SLVT share above the limit")
