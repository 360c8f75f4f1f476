import csv
import sys

import odb

database, bump_file, study_file, target = sys.argv[1:5]
pad = 16.0      # square bump pad, as in the grid script
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()


def fail(message):
    sys.exit(f"jhelum_flc_grid: {message}")


def steps(values):
    """The one step between sorted values, or None if they are not evenly spaced."""
    gaps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    return gaps.pop() if len(gaps) == 1 else None


# BUMPS
with open(bump_file, newline="") as file:
    reader = csv.DictReader(file)
    if reader.fieldnames != ["x_um", "y_um", "net"]:
        fail(f"{bump_file} has the columns {reader.fieldnames}, not x_um, y_um, net")
    bumps = [(float(row["x_um"]), float(row["y_um"]), row["net"]) for row in reader]
if not bumps:
    fail(f"{bump_file} lists no bump")
columns = sorted({x for x, _, _ in bumps})
rows = sorted({y for _, y, _ in bumps})
column_pitch, row_pitch = steps(columns), steps(rows)
if column_pitch is None or row_pitch is None or len(bumps) != len(columns) * len(rows):
    fail(f"the bumps of {bump_file} do not form a full grid of one pitch")
origin_net = {(x, y): net for x, y, net in bumps}[(columns[0], rows[0])]
for x, y, net in bumps:
    parity = (columns.index(x) + rows.index(y)) % 2
    if (net == origin_net) != (parity == 0):
        fail(f"the {net} bump at ({x}, {y}) breaks the checkerboard")
counts = {name: sum(1 for _, _, net in bumps if net == name) for name in ("VDD", "VSS")}

# STRAPS
# Straps are grouped by layer, net and direction. Pieces of one strap share its centre
# line, and the offset is that centre line's distance from the die origin.
straps = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {database}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ("M8", "M9"):
                continue
            layer = box.getTechLayer().getName()
            vertical = box.getDY() > box.getDX()
            width = min(box.getDX(), box.getDY()) / micron
            if vertical:
                centre = (box.xMin() + box.xMax()) / 2 / micron - die.xMin() / micron
                span = (box.yMin() / micron, box.yMax() / micron)
            else:
                centre = (box.yMin() + box.yMax()) / 2 / micron - die.yMin() / micron
                span = (box.xMin() / micron, box.xMax() / micron)
            key = (layer, name, "vertical" if vertical else "horizontal")
            group = straps.setdefault(key, {"widths": set(), "centres": {}})
            group["widths"].add(round(width, 3))
            low, high = group["centres"].get(round(centre, 3), span)
            group["centres"][round(centre, 3)] = (min(low, span[0]), max(high, span[1]))

strap_rows = []
for layer in ("M9", "M8"):
    for name in ("VDD", "VSS"):
        found = [key for key in straps if key[0] == layer and key[1] == name]
        if len(found) != 1:
            fail(f"{layer} carries {name} straps in {len(found)} directions, not one")
        key = found[0]
        group = straps[key]
        centres = sorted(group["centres"])
        pitch = steps(centres)
        if len(group["widths"]) != 1 or (len(centres) > 1 and pitch is None):
            fail(f"the {name} straps on {layer} differ in width or spacing")
        spans = list(group["centres"].values())
        strap_rows.append({
            "layer": layer, "direction": key[2], "net": name, "width_um": group["widths"].pop(),
            "pitch_um": pitch, "offset_um": centres[0], "count": len(centres),
            "span_um": [min(low for low, _ in spans), max(high for _, high in spans)]})

# SUPPLY BY HOT SHARD
# The IR study lists the power that it assumed with the hot shard at each position, once
# for each rail. Both rails must carry the same load.
expected = ["position", "shard", "current_a", "supply_v", "total_mw", "hot_shard_mw", "other_shard_mw",
            "top_cells_mw"]
shards = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "flc_shard")
with open(study_file, newline="") as file:
    reader = csv.DictReader(file)
    missing = [column for column in expected if column not in (reader.fieldnames or [])]
    if missing:
        fail(f"{study_file} has no column {', '.join(missing)} (columns {reader.fieldnames})")
    positions = {}
    for row in reader:
        try:
            values = [row["position"]] + [float(row[column]) for column in expected[2:]]
        except (TypeError, ValueError):
            fail(f"cannot read the line {row} of {study_file}")
        if positions.setdefault(row["shard"], values) != values:
            fail(f"{study_file} gives two loads for {row['shard']} hot")
        current_a, supply_v, total_mw = values[1:4]
        if abs(1e3 * current_a * supply_v - total_mw) > 0.01 * total_mw:
            fail(f"{study_file}: {current_a} A at {supply_v} V is not {total_mw} mW")
if sorted(positions) != shards:
    fail(f"{study_file} has the positions {sorted(positions)}, not the shards {shards}")

# DESCRIPTION
lines = [
    f"# Written by flow/jhelum_flc_grid.py from {database}, {bump_file} and {study_file}.",
    "# Lengths in um from the die's south-west corner. A strap offset is the centre line of",
    "# its first strap.",
    "",
    "[bumps]",
    f'file = "{bump_file.split("/")[-1]}"',
    f"origin_um = [{columns[0]:.3f}, {rows[0]:.3f}]",
    f"pitch_um = [{column_pitch:g}, {row_pitch:g}]",
    f"pad_um = {pad:g}",
    f"columns = {len(columns)}",
    f"rows = {len(rows)}",
    f'origin_net = "{origin_net}"',
    f"VDD = {counts['VDD']}",
    f"VSS = {counts['VSS']}",
]
for strap in strap_rows:
    pitch = "nan" if strap["pitch_um"] is None else f"{strap['pitch_um']:g}"
    lines += [
        "",
        "[[straps]]",
        f'layer = "{strap["layer"]}"',
        f'direction = "{strap["direction"]}"',
        f'net = "{strap["net"]}"',
        f"width_um = {strap['width_um']:g}",
        f"pitch_um = {pitch}",
        f"offset_um = {strap['offset_um']:.3f}",
        f"count = {strap['count']}",
        f"span_um = [{strap['span_um'][0]:.3f}, {strap['span_um'][1]:.3f}]",
    ]
for shard in shards:
    position, current_a, supply_v, total_mw, hot_mw, other_mw, top_mw = positions[shard]
    lines += [
        "",
        "[[supply]]",
        f'hot_shard = "{shard}"',
        f'position = "{position}"',
        f"supply_v = {supply_v:g}",
        f"current_ma = {1e3 * current_a:.1f}",
        f"total_mw = {total_mw:.2f}",
        f"hot_shard_mw = {hot_mw:.2f}",
        f"other_shard_mw = {other_mw:.2f}",
        f"top_cells_mw = {top_mw:.2f}",
    ]
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"jhelum_flc_grid: {len(bumps)} bumps, {len(strap_rows)} strap sets, {len(shards)} positions")
