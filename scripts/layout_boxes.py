import sys

import odb

database, output = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ONE LINE PER PLACED INSTANCE
with open(output, "w") as file:
    die = block.getDieArea()
    file.write(f"die {die.xMin() / micron} {die.yMin() / micron} {die.xMax() / micron} {die.yMax() / micron}\n")
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        kind = "macro" if master.isBlock() else "tap" if "TAP" in master.getName() else "cell"
        file.write(f"{kind} {inst.getName()} {box.xMin() / micron} {box.yMin() / micron} {box.xMax() / micron} {box.yMax() / micron}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                file.write(f"pin {term.getName()} {shape.xMin() / micron} {shape.yMin() / micron} {shape.xMax() / micron} {shape.yMax() / micron}\n")
