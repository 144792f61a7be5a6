# Zoomed picture of one clock net's wiring
#
# usage: klayout -zz -r scripts/clock_spot_image.py -rd def=FILE.def -rd lefs="A.lef B.lef" \
#          -rd net=NAME -rd box="x0 y0 x1 y1" -rd trunk="M5 M6" -rd png=FILE.png
# The net's wires on the trunk layers are drawn blue and those below them red, over the other clock
# nets' wires (those with the clock rule) in grey and the cells' outlines.

import re

import pya

# Read the DEF with net names on the wires
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.net_property_name = "net"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(globals()["def"], options)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
x0, y0, x1, y1 = (float(value) for value in box.split())
window = pya.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))
trunk_layers = trunk.split()
target = net.replace("\\", "")
routing = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Sort the wires in the window by net and layer
picture = layout.create_cell("SPOT")
target_trunk = layout.layer(200, 0, "net_trunk")
target_lower = layout.layer(201, 0, "net_lower")
others = {name: layout.layer(210 + index, 0, "other_" + name) for index, name in enumerate(routing)}
cells = layout.layer(220, 0, "cells")
found = {"trunk": 0, "lower": 0}
def_text = open(globals()["def"]).read()
clock_nets = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s[^;]*?NONDEFAULTRULE\s+clock_double_spacing",
                                                          def_text, re.M | re.S)}
if target not in clock_nets:
    raise RuntimeError("%s carries no clock rule in the DEF" % target)
for instance in top.each_touching_inst(window):
    picture.shapes(cells).insert(instance.bbox())
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in routing:
        continue
    iterator = top.begin_shapes_rec_touching(index, window)
    while not iterator.at_end():
        shape = iterator.shape()
        owner = dict(layout.properties(shape.prop_id)).get("net", "") if shape.prop_id else ""
        polygon = shape.polygon.transformed(iterator.trans()) if shape.polygon else None
        if polygon is not None and str(owner) == target:
            kind = "trunk" if name in trunk_layers else "lower"
            picture.shapes(target_trunk if kind == "trunk" else target_lower).insert(polygon)
            found[kind] += 1
        elif polygon is not None and str(owner) in clock_nets:
            picture.shapes(others[name]).insert(polygon)
        iterator.next()
if not found["lower"]:
    print("clock_spot_image: no wire of %s below %s in the window" % (target, trunk_layers[0]))
    raise RuntimeError("nothing to highlight")

# Draw
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.select_cell(picture.cell_index(), 0)
view.max_hier()
styles = {"net_trunk": 0x2050e0, "net_lower": 0xe02020, "cells": 0x909090}
for position, name in enumerate(routing):
    styles["other_" + name] = [0xd8d8d8, 0xc8d8c8, 0xd8c8c8, 0xc8c8e0, 0xe0d8c0, 0xd0c0e0][position]
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name.split(" ")[0] if properties.source_name else ""
    properties.visible = name in styles
    if name in styles:
        properties.fill_color = styles[name]
        properties.frame_color = styles[name]
        properties.dither_pattern = 1 if name == "cells" else 0
        properties.width = 2 if name.startswith("net_") else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(png, 1200, 1200)
print("clock_spot_image: %s, %d shapes on the trunk layers and %d below, wrote %s"
      % (target, found["trunk"], found["lower"], png))
