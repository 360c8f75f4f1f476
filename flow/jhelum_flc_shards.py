import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
halo = round(float(os.environ["MACRO_HALO"]) * micron)
grid = round(0.432 * micron)             # site width and M5 pitch both divide it
row_height = round(0.27 * micron)

# SHARDS BY INDEX
shards = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "flc_shard":
        continue
    index = re.fullmatch(r"u_shard(\d)", inst.getName())
    if index is None:
        sys.exit(f"jhelum_flc_shards: unexpected shard instance {inst.getName()}")
    shards[int(index.group(1))] = inst
if sorted(shards) != list(range(8)):
    sys.exit(f"jhelum_flc_shards: found shards {sorted(shards)}, expected 0 to 7")

die = block.getDieArea()
master = shards[0].getMaster()
width, height = master.getWidth(), master.getHeight()
pitch = (die.dx() - width) // 3
if pitch % grid or 3 * pitch + width != die.dx():
    sys.exit("jhelum_flc_shards: die width does not give four shards on the 0.432 um grid")
channel = pitch - width
spine = die.dy() - 2 * height
if spine <= 2 * halo or spine % row_height:
    sys.exit(f"jhelum_flc_shards: spine of {spine / micron:.3f} um does not fit the rows")

# ROWS
# North row u_shard0 to u_shard3 west to east, with the pin edge (south) facing the spine.
# South row u_shard4 to u_shard7, mirrored about the x axis so that its pin edge faces
# the spine too. Both rows lie flush with the die edges.
boxes = []
for index, inst in sorted(shards.items()):
    column = index % 4
    north = index < 4
    inst.setOrient("R0" if north else "MX")
    inst.setLocation(die.xMin() + column * pitch, die.yMax() - height if north else die.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    odb.dbBlockage_create(block, *boxes[-1], inst)
    print(f"jhelum_flc_shards: {inst.getName()} {inst.getOrient()} at "
          f"({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f})")

# CHANNEL ROWS
# Rows are cut around the shards here, because tapcell would drop every piece narrower
# than 14 um, and with it the channels between the shards.
site_width = None
for row in list(block.getRows()):
    site = row.getSite()
    site_width = site.getWidth()
    box = row.getBBox()
    pieces = [(box.xMin(), box.xMax())]
    for x0, y0, x1, y1 in boxes:
        if y1 <= box.yMin() or y0 >= box.yMax():
            continue
        pieces = [piece for start, end in pieces
                  for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] > piece[0]]
    if pieces == [(box.xMin(), box.xMax())]:
        continue
    name, orient, y = row.getName(), row.getOrient(), box.yMin()
    odb.dbRow_destroy(row)
    for number, (start, end) in enumerate(pieces):
        start = box.xMin() + -(-(start - box.xMin()) // site_width) * site_width
        sites = (end - start) // site_width
        if sites > 0:
            odb.dbRow_create(block, f"{name}_{number}", site, start, y, orient, "HORIZONTAL", sites, site_width)

print(f"jhelum_flc_shards: die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um, "
      f"channels {channel / micron:.3f} um, spine {spine / micron:.3f} um")
odb.write_db(db, target)
