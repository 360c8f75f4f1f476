import os
import sys

import odb

LIMIT = 28.0
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"{path} cannot be read ({error})")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


if len(sys.argv) < 2:
    fail("usage: slvt_share.py TOP_DB [LEVEL_DB ...]")

# LEVELS
top_path, level_paths = sys.argv[1], sys.argv[2:]
top = read_block(top_path)
copies = {}
for inst in top.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        copies[master.getName()] = copies.get(master.getName(), 0) + 1

levels = []
for path in level_paths:
    block = read_block(path)
    if block.getName() not in copies:
        fail(f"{path} holds {block.getName()}, which the top {top.getName()} does not place")
    levels.append((block, copies[block.getName()]))
levels.append((top, 1))

# COUNTS
# Macros, taps, decaps and fillers are not cells for this rule, as in the flow's stage reports.
print(f"{'level':<14}{'copies':>7}{'cells':>9}{'SLVT':>8}{'share':>9}")
total_cells = 0
total_slvt = 0
for block, count in levels:
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        if master.getName().startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"{block.getName():<14}{count:>7}{cells:>9}{slvt:>8}{share:>8.2f}%")
    total_cells += count * cells
    total_slvt += count * slvt

if total_cells == 0:
    fail("no cells found")
share = 100.0 * total_slvt / total_cells
print(f"{'all levels':<14}{'':>7}{total_cells:>9}{total_slvt:>8}{share:>8.2f}%")

if share > LIMIT:
    fail(f"SLVT share {share:.2f}% is above the specification's {LIMIT:g}%")
print(f"PASS  SLVT share {share:.2f}% is within the specification's {LIMIT:g}%")
