import re
import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# GROUPS
# Each cell goes with the unit whose instance path starts its name. Macros, spare cells, the keep-out and the die get
# their own.
units = ["u_ingress", "u_aligner", "u_mul", "u_xbar", "g_bank", "u_prune", "u_cand_queue", "u_sorter", "u_regs"]
with open(target, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        out.write(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            group = "macro"
        elif name.startswith("spare_"):
            group = "spare"
        else:
            group = next((unit for unit in units if name.startswith(unit)), "other")
        box = inst.getBBox()
        out.write(f"{group} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
