import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
kit_files = sys.argv[3:]

kit_cells = set()
for path in kit_files:
    kit = kdb.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())
if not kit_cells:
    sys.exit("block_gds: no kit cells read")

layout = kdb.Layout()
layout.read(source)
block = layout.top_cell()

# KIT CELLS AND VIAS
# The stream of the level above reads this file on top of the kit's cells and its own
# vias, and KLayout adds the shapes of a cell that it reads twice. The kit cells are
# therefore left empty here, and the block's vias, which KLayout names after their
# parameters only, get the block's name in front.
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if cell.cell_index() == block.cell_index():
        continue
    if cell.name in kit_cells:
        cell.clear_shapes()
        emptied += 1
    elif cell.name.startswith("VIA_"):
        cell.name = f"{block.name}_{cell.name}"
        renamed += 1

layout.write(target)
print(f"block_gds: {block.name} with {emptied} kit cells left empty and {renamed} vias renamed")
