import os
import sys

import odb

database, output = sys.argv[1:3]
if not os.path.isfile(database):
    sys.exit(f"layout_boxes: no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def microns(box):
    return f"{box.xMin() / micron} {box.yMin() / micron} {box.xMax() / micron} {box.yMax() / micron}"


# ONE LINE PER PLACED INSTANCE
# Fillers and decaps are left out because after routing they cover every free site.
# Blocks carry their master and orientation so that a picture can fill them from the
# block's own database.
with open(output, "w") as file:
    file.write(f"die {block.getName()} {microns(block.getDieArea())}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            kind = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or "TAP" in master.getName():
            kind = "tap"
        elif master.isSequential():
            kind = "flop"
        else:
            kind = "cell"
        file.write(f"{kind} {inst.getName()} {microns(inst.getBBox())} {master.getName()} {inst.getOrient()}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                file.write(f"pin {term.getName()} {microns(shape)}\n")
