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
track = round(0.048 * micron)            # M4 pitch, the pitch of the SRAM pins
site = round(0.054 * micron)

# SRAMS BY WAY
# The instance path carries the way and, for key memories, the slot
# (g_way[0].u_way.g_key[1].u_sram.u_ram).
rams = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not master.startswith("fakeram_"):
        continue
    name = inst.getName().replace("\\", "")
    way = re.search(r"g_way\[(\d)\]", name)
    if way is None:
        sys.exit(f"flc_shard_macros: no way index in {name}")
    if master == "fakeram_256x64":
        role = "action"
    else:
        slot = re.search(r"g_key\[(\d)\]", name)
        if slot is None:
            sys.exit(f"flc_shard_macros: no slot index in {name}")
        role = "key" + slot.group(1)
    key = (int(way.group(1)), role)
    if key in rams:
        sys.exit(f"flc_shard_macros: {name} and {rams[key].getName()} share way {key[0]}, {role}")
    rams[key] = inst
expected = {(way, role) for way in (0, 1) for role in ("key0", "key1", "action")}
if set(rams) != expected:
    sys.exit(f"flc_shard_macros: found {sorted(rams)}, expected {sorted(expected)}")

core = block.getCoreArea()
m4_grid = block.findTrackGrid(db.getTech().findLayer("M4"))
if m4_grid is None or m4_grid.getNumGridPatternsY() == 0:
    sys.exit("flc_shard_macros: no M4 tracks")
track_origin, _, track_step = m4_grid.getGridPatternY(0)
if track_step != track:
    sys.exit(f"flc_shard_macros: M4 tracks step {track_step}, expected {track}")
ram_width = rams[(0, "key0")].getMaster().getWidth()
channel = (core.dx() - 4 * ram_width) // 2
channel -= channel % site


# Puts a macro with its top edge at or just under top.
def place(inst, orient, x, top):
    inst.setOrient(orient)
    height = inst.getMaster().getHeight()
    # Pin centres sit 60 nm from the master's bottom edge plus multiples of the track. The
    # bottom edge is set so that they fall on the M4 tracks, counted from the tracks' own
    # origin: off by 12 nm, every pin missed its track and the router found no access.
    pin = round(0.060 * micron)
    if orient in ("R0", "MY"):
        offset = -pin
    else:
        offset = pin - height
    y = top - height
    y -= (y - offset - track_origin) % track
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo,
                          box.xMax() + halo, box.yMax() + halo, inst)
    return box


# COLUMNS
# West to east: way 0 column (slot 0 key over the action memory) facing east, the channel
# of way 0, the way 0 slot 1 key facing west, back to back with the way 1 slot 1 key facing
# east, the channel of way 1, and the way 1 column facing west. Every address pin points
# south, towards the spine.
west = core.xMin()
east = core.xMax() - ram_width
middle = west + ram_width + channel
column_top = core.yMax()

placed = []
# An action memory stands one halo below the key memory above it. Abutted, its top pin lay
# 48 nm from the key memory's obstruction, and the router left a spacing marker at each.
key = place(rams[(0, "key0")], "R180", west, column_top)
placed.append(place(rams[(0, "action")], "R180", west, key.yMin() - halo))
placed.append(key)
placed.append(place(rams[(0, "key1")], "MX", middle, column_top))
placed.append(place(rams[(1, "key1")], "R180", middle + ram_width, column_top))
key = place(rams[(1, "key0")], "MX", east, column_top)
placed.append(key)
placed.append(place(rams[(1, "action")], "MX", east, key.yMin() - halo))

for (way, role), inst in sorted(rams.items()):
    box = inst.getBBox()
    print(f"flc_shard_macros: way {way} {role:6} {inst.getName()} {inst.getOrient()} "
          f"({box.xMin() / micron:.3f}, {box.yMin() / micron:.3f}) to "
          f"({box.xMax() / micron:.3f}, {box.yMax() / micron:.3f})")
print(f"flc_shard_macros: channels {channel / micron:.3f} um wide")

odb.write_db(db, target)
