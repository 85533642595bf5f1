import sys

import odb
import openroad

source, target = sys.argv[1:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()

# MASTERS
# DFFHQNx1 and SDFHx1 both have only QN. The pins differ, so each flop is rebuilt under its own name with its
# connections, and SE is added.
swaps = {}
for library in db.getLibs():
    for master in library.getMasters():
        name = master.getName()
        if name.startswith("DFFHQNx1_ASAP7_75t_"):
            vt = name.rsplit("_", 1)[1]
            swaps[name] = db.findMaster(f"SDFHx1_ASAP7_75t_{vt}")

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_en has no net")

# SWAP
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.getName() not in swaps:
        continue
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, swaps[master.getName()], name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

others = sorted({inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("SDFH")})
print(f"scan flops {swapped}")
print(f"non-scan sequential masters {' '.join(others)}")
if swapped == 0:
    sys.exit("no flop was swapped")

design.writeDb(target)
