import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("width", nargs="?", type=int, default=800)
parser.add_argument("--block", action="append", default=[], metavar="MASTER=BOXES",
                    help="fill every instance of MASTER with the boxes of its own database")
parser.add_argument("--title", default="", help="legend lines above the groups, split at semicolons")
arguments = parser.parse_args()

# GROUPS
# A flop joins the first group whose pattern matches its name, with escapes removed.
# The top's own registers carry no module prefix, so they are sorted by their stage names.
groups = [
    ("pipeline", r"^(s[0-2]|rsp|probe|head)_", 0x1f77b4),
    ("way 0", r"^g_way\[0\]\.", 0x17becf),
    ("way 1", r"^g_way\[1\]\.", 0xbcbd22),
    ("stash", r"^(u_stash\.|stash_)", 0x2ca02c),
    ("re-probe queue", r"^(u_reprobe\.|reprobe_req_reg)", 0xe377c2),
    ("insert engine", r"^(u_engine\.|eng_|engine_address)", 0xff7f0e),
    ("key, hash, request", r"^(req|hash|request)_", 0xd62728),
    ("issue", r"^(u_issue\.|issue_|engine_request|reprobe_request)", 0x8c564b),
    ("AHB and commands", r"^(u_ahb|u_command|u_command_queue|u_status_queue|u_core_reset|u_fabric_reset)\.|"
     r"^(fabric_|core_|clear_done|hrdata|hreadyout|hresp)", 0x9467bd),
    ("result buffer", r"^(u_result\.|res_|return_|release_|key_ready|wc_ready)", 0x1a2a6c),
    ("hit statistics (1.1)", r"^u_stats\.", 0xd4a017),
    ("other", r".", 0x7f7f7f),
]
# The first six groups are the shard's own, the next five the top's (the last of them
# only in the ECO of release 1.1).
shard_groups = 6
other = len(groups) - 1
sram_colour = 0xb8c4d6
# Logic further than this from every flop is left grey rather than given to a distant group.
reach = 12.0


def group_of(name):
    plain = name.replace("\\", "")
    for index, (_, pattern, _) in enumerate(groups):
        if re.search(pattern, plain):
            return index


def lighter(colour, share=0.45):
    red, green, blue = (colour >> 16) & 255, (colour >> 8) & 255, colour & 255
    red, green, blue = (round(value + (255 - value) * share) for value in (red, green, blue))
    return (red << 16) | (green << 8) | blue


def read_boxes(path):
    die = None
    records = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[-4:]))
                continue
            if len(fields) < 6:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            kind, name = fields[:2]
            box = db.DBox(*map(float, fields[2:6]))
            records.append((kind, name, box, *fields[6:8]))
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, records


# LOGIC BY NEAREST FLOP
# Combinational cells keep no module name after synthesis, so each takes the group of the
# nearest flop within the reach, found through square bins of that width.
def assign_logic(records):
    bins = {}
    for kind, name, box, *_ in records:
        if kind == "flop":
            centre = box.center()
            key = (math.floor(centre.x / reach), math.floor(centre.y / reach))
            bins.setdefault(key, []).append((centre.x, centre.y, group_of(name)))
    logic = []
    for kind, name, box, *_ in records:
        if kind != "cell":
            continue
        centre = box.center()
        column, row = math.floor(centre.x / reach), math.floor(centre.y / reach)
        best, nearest = reach * reach, other
        for near_column in range(column - 1, column + 2):
            for near_row in range(row - 1, row + 2):
                for x, y, group in bins.get((near_column, near_row), ()):
                    distance = (x - centre.x) ** 2 + (y - centre.y) ** 2
                    if distance < best:
                        best, nearest = distance, group
        logic.append((box, nearest))
    return logic


# LAYERS
layout = db.Layout()
layout.dbu = 0.001
styles = []


def new_layer(colour, fill=True, width=0):
    styles.append((colour, fill, width))
    return layout.layer(len(styles) - 1, 0)


flop_layers = [new_layer(colour) for _, _, colour in groups]
logic_layers = [new_layer(lighter(colour)) for _, _, colour in groups]
sram_layer = new_layer(sram_colour)
sram_frame_layer = new_layer(0x5a6a80, fill=False)
tap_layer = new_layer(0xe4e4e4)
pin_layer = new_layer(0xd02020)
block_frame_layer = new_layer(0x303030, fill=False, width=1)
die_layer = new_layer(0x000000, fill=False, width=1)
text_layer = new_layer(0x000000, fill=False)
used = set()


def draw(cell, records, block_cells):
    for kind, name, box, *more in records:
        master = more[0] if more else ""
        if kind == "macro" and master in block_cells:
            continue
        if kind == "macro" and master.startswith("fakeram"):
            used.add("SRAM")
            cell.shapes(sram_layer).insert(box)
            cell.shapes(sram_frame_layer).insert(box)
        elif kind == "macro":
            used.add("block")
            cell.shapes(block_frame_layer).insert(box)
        elif kind == "pin":
            cell.shapes(pin_layer).insert(box)
        elif kind == "tap":
            cell.shapes(tap_layer).insert(box)
        elif kind == "flop":
            group = group_of(name)
            used.add(group)
            cell.shapes(flop_layers[group]).insert(box)
    for box, group in assign_logic(records):
        used.add(group)
        cell.shapes(logic_layers[group]).insert(box)


# BLOCKS
block_cells = {}
for argument in arguments.block:
    master, path = argument.split("=", 1)
    block_die, block_records = read_boxes(path)
    cell = layout.create_cell(master)
    draw(cell, block_records, {})
    cell.shapes(block_frame_layer).insert(db.DBox(block_die))
    block_cells[master] = (cell, block_die)

# TOP
die, records = read_boxes(arguments.boxes)
top = layout.create_cell("picture")
draw(top, records, block_cells)
top.shapes(die_layer).insert(die)
orientations = {"R0": (0, False), "R180": (2, False), "MX": (0, True), "MY": (2, True)}
for kind, name, box, *more in records:
    if kind != "macro" or not more or more[0] not in block_cells:
        continue
    cell, block_die = block_cells[more[0]]
    if more[1] not in orientations:
        raise SystemExit(f"{name}: orientation {more[1]} is not drawn")
    turn = db.DTrans(*orientations[more[1]], 0.0, 0.0)
    turned = block_die.transformed(turn)
    if abs(turned.width() - box.width()) > 0.002 or abs(turned.height() - box.height()) > 0.002:
        raise SystemExit(f"{name}: {more[0]} die {block_die} does not fit the instance {box}")
    shift = db.DTrans(box.p1 - turned.p1)
    top.insert(db.DCellInstArray(cell.cell_index(), shift * turn))
for master in block_cells:
    if not any(kind == "macro" and more and more[0] == master for kind, _, _, *more in records):
        raise SystemExit(f"no instance of {master} in {arguments.boxes}")

# LEGEND
# One column right of the die, sized in pixels through the picture's scale.
width = arguments.width
margin = 8
column = 175
scale = die.width() / (width - column - 3 * margin)
line = 15 * scale
left = die.right + margin * scale
y = die.top


def legend_entry(label, colour=None, fill=True):
    global y
    y -= line
    text = db.DText(label, left + (14 * scale if colour is not None else 0), y + 5 * scale)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
    if colour is not None:
        top.shapes(new_layer(colour, fill, 0 if fill else 1)).insert(db.DBox(left, y, left + 10 * scale, y + 10 * scale))


if arguments.title:
    for part in arguments.title.split(";"):
        legend_entry(part.strip())
    y -= line / 2
sections = [("shard", range(shard_groups)), ("top", range(shard_groups, other)), ("", [other])]
for heading, members in sections:
    present = [index for index in members if index in used]
    sram = heading == "shard" and "SRAM" in used
    outlines = heading == "top" and "block" in used
    if heading and (present or sram or outlines):
        legend_entry(heading)
    if sram:
        legend_entry("SRAM", sram_colour)
    for index in present:
        legend_entry(groups[index][0], groups[index][2])
    if outlines:
        legend_entry("block outline", 0x303030, fill=False)
    y -= line / 2
legend_entry("flops", 0x505050)
legend_entry("logic near them", lighter(0x505050))
view_box = db.DBox(die.left - margin * scale, min(die.bottom, y) - margin * scale,
                   die.right + (column + 2 * margin) * scale, die.top + margin * scale)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour, fill, line_width = styles[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
height = round(width * view_box.height() / view_box.width())
view.resize(width, height)
view.zoom_box(view_box)
view.save_image(arguments.png, width, height)
