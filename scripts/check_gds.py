import re
import sys

import klayout.db as kdb

if len(sys.argv) < 5:
    sys.exit("usage: check_gds.py MERGED_GDS TOP_CELL TOP_DEF BLOCK_GDS...")
merged_path, top_name, def_path = sys.argv[1:4]
block_paths = sys.argv[4:]


def shape_counts(layout, cell_index, memo):
    """Shapes per (layer, datatype) in the cell and everything below it."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + size
    for instance in cell.each_inst():
        for key, size in shape_counts(layout, instance.cell_index, memo).items():
            counts[key] = counts.get(key, 0) + size * instance.size()
    memo[cell_index] = counts
    return counts


# MERGED LAYOUT
merged = kdb.Layout()
merged.read(merged_path)
tops = [cell.name for cell in merged.top_cells()]
if tops != [top_name]:
    sys.exit(f"check_gds: {merged_path} has the top cells {tops}, not {top_name} alone")
top = merged.cell(top_name)
merged_memo = {}

with open(def_path) as file:
    placed = re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)", file.read(), re.MULTILINE)

# BLOCKS
# Each block cell in the merged layout must hold exactly the shapes of the block's own
# stream, layer by layer and through the whole hierarchy, and be placed as often as the
# DEF places it. Cells of one name from two files are merged by KLayout, so a cell that
# both streams carry comes out with its shapes twice.
failed = False
for path in block_paths:
    block = kdb.Layout()
    block.read(path)
    if len(list(block.top_cells())) != 1:
        sys.exit(f"check_gds: {path} has {len(list(block.top_cells()))} top cells, not one")
    name = block.top_cell().name
    cell = merged.cell(name)
    if cell is None:
        print(f"check_gds: {merged_path} has no cell {name}")
        failed = True
        continue

    expected = shape_counts(block, block.top_cell().cell_index(), {})
    found = shape_counts(merged, cell.cell_index(), merged_memo)
    if not expected:
        sys.exit(f"check_gds: {path} holds no shapes under {name}")
    differing = sorted(key for key in set(expected) | set(found) if expected.get(key) != found.get(key))
    for key in differing[:8]:
        print(f"check_gds: {name} layer {key[0]}/{key[1]}: {found.get(key, 0)} shapes merged, "
              f"{expected.get(key, 0)} in {path}")
    if differing:
        print(f"check_gds: {name} differs from {path} on {len(differing)} layers")
        failed = True

    instances = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    wanted = placed.count(name)
    if instances != wanted or wanted == 0:
        print(f"check_gds: {top_name} places {name} {instances} times, the DEF {wanted} times")
        failed = True
    if not differing and instances == wanted:
        print(f"check_gds: {name} placed {instances} times, {sum(expected.values())} shapes as in {path}")

if failed:
    sys.exit(1)
