import csv
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# BUMP GRID
# The same rule as the grid script: a 50 um pitch centred on the die, as many bumps as
# fit with a 16 um pad, VDD at the south-west corner and alternating from there.
pitch = 50.0
pad = 16.0
die = block.getDieArea()
width, height = die.dx() / micron, die.dy() / micron
columns = int((width - pad) / pitch) + 1
rows = int((height - pad) / pitch) + 1
west = die.xMin() / micron + (width - (columns - 1) * pitch) / 2
south = die.yMin() / micron + (height - (rows - 1) * pitch) / 2

# M9 STRAPS
straps = {"VDD": [], "VSS": []}
for name, boxes in straps.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"jhelum_flc_bumps: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                boxes.append([value / micron for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    if not boxes:
        sys.exit(f"jhelum_flc_bumps: {name} has no M9 strap")

# BUMPS
# Each bump must land on a strap of its own net inside its pad.
bumps = []
for column in range(columns):
    for row in range(rows):
        x = round(west + column * pitch, 3)
        y = round(south + row * pitch, 3)
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        landed = [box for box in straps[net]
                  if box[0] >= x - pad / 2 and box[2] <= x + pad / 2 and box[1] <= y <= box[3]]
        if not landed:
            sys.exit(f"jhelum_flc_bumps: the {net} bump at ({x}, {y}) has no {net} M9 strap under its pad")
        bumps.append((x, y, net))

with open(target, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["x_um", "y_um", "net"])
    writer.writerows(bumps)
print(f"jhelum_flc_bumps: {len(bumps)} bumps in {columns} columns and {rows} rows, "
      f"from ({west:.3f}, {south:.3f}) on a {pitch:g} um pitch")
