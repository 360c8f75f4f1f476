import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1:3]

# UNIT COLOURS
# Cells are coloured by the first instance name that matches, macros and pins on their own.
units = [
    ("macro", r".", 0x3060c0),
    ("pin", r".", 0xd02020),
    ("cell", r"u_shard\d", 0x3060c0),
    ("cell", r"u_engine", 0xe08030),
    ("cell", r"u_stash", 0x40a040),
    ("cell", r"u_reprobe", 0xc040c0),
    ("cell", r"g_way\[0\]", 0x20a0a0),
    ("cell", r"g_way\[1\]", 0xa0a020),
    ("cell", r"u_issue|u_hash|u_spine", 0xe08030),
    ("cell", r"u_result", 0x40a040),
    ("cell", r"u_ahb|u_command|_queue|_reset", 0xc040c0),
    ("cell", r".", 0x808080),
    ("tap", r".", 0xd0d0d0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(number, 0) for number in range(len(units))]
die = None
with open(boxes_file) as file:
    for line in file:
        kind, name, *numbers = line.split()
        if kind == "die":
            die = db.DBox(*map(float, [name, *numbers[:3]]))
            continue
        box = db.DBox(*map(float, numbers))
        for index, (unit_kind, pattern, _) in enumerate(units):
            if kind == unit_kind and re.search(pattern, name):
                top.shapes(layers[index]).insert(box)
                break
outline = layout.layer(len(units), 0)
top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2, db.DPoint(die.right, die.bottom), die.p1], 0.3))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    colour = units[number][2] if number < len(units) else 0x000000
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if number < len(units) and units[number][0] in ("cell", "pin", "tap") else 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
height = int(width * die.height() / die.width())
view.save_image(png_file, width, height)
