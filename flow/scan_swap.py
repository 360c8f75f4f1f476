import os
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}

scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
if scan_enable is None:
    sys.exit(f"scan_swap: no net {os.environ['SCAN_ENABLE']}")

# SWAP
# scan_replace fails on this kit, so every DFFHQN is rebuilt as the SDFH of the same
# drive and flavour (both have QN only), under its own name.
swapped = 0
for flop in list(block.getInsts()):
    name = flop.getMaster().getName()
    if not name.startswith("DFFHQN"):
        continue
    scan_master = masters.get(name.replace("DFFHQN", "SDFH"))
    if scan_master is None:
        sys.exit(f"scan_swap: no scan twin for {name}")
    flop_name = flop.getName()
    scan_flop = odb.dbInst_create(block, scan_master, flop_name + "_scan")
    for pin in ("CLK", "D", "QN"):
        net = flop.findITerm(pin).getNet()
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(flop)
    scan_flop.rename(flop_name)
    swapped += 1

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if left:
    sys.exit(f"scan_swap: {len(left)} flops without a scan twin, for example {left[0]}")
print(f"scan_swap: {swapped} flops swapped, SE on {scan_enable.getName()}")
odb.write_db(db, target)
