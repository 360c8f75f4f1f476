import re
import sys

box, lef, channel, spine = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
grid = 0.432      # least common multiple of the 54 nm site and the 48 nm M5 pitch
row = 0.27

# SHARD OUTLINE
with open(lef) as file:
    size = re.search(r"MACRO flc_shard\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S)
if size is None:
    sys.exit(f"jhelum_flc_outline: no size of flc_shard in {lef}")
width, height = float(size.group(1)), float(size.group(2))

# DIE
# Shards stand at a pitch rounded down to the grid, so that each copy keeps its M5 pins
# on the top's tracks and no channel is wider than asked.
pitch = int((width + channel) / grid) * grid
if round(spine / row, 6) % 1:
    sys.exit(f"jhelum_flc_outline: spine {spine} um is not a multiple of the {row} um row")
die_width = 3 * pitch + width
die_height = 2 * height + spine

if box == "die":
    print(f"0 0 {die_width:.3f} {die_height:.3f}")
elif box == "core":
    print(f"0 {2 * row:.3f} {die_width:.3f} {die_height - 2 * row:.3f}")
else:
    sys.exit(f"jhelum_flc_outline: unknown box {box}")
