# klayout -zz -r scripts/part_layout_image.py -rd odb=ODB -rd out=PNG [-rd start=ODB]
# With start, the cells that the start database lacks (an ECO's) are marked,
# and those whose cell changed (sized in place) in another colour.
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_database  # noqa: E402

design = read_database(odb)
start_names = None
if "start" in globals() and start:
    start_names = {inst[0]: inst[1] for inst in read_database(start)["insts"]}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("swb_part")
styles = {
    "die": (0x000000, 0, 1),
    "banks": (0x7f8c99, 0x7f8c99, 0),
    "blockage": (0xd98c4a, 0xd98c4a, 2),
    "cells": (0x2e7d32, 0x2e7d32, 0),
    "pins": (0xc62828, 0xc62828, 0),
    "added": (0x1565c0, 0x1565c0, 0),
    "sized": (0xe65100, 0xe65100, 0),
}
indexes = {name: layout.layer(number, 0) for number, name in enumerate(styles)}


def add(kind, rect, grow=0.0):
    box = pya.DBox(rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
    top.shapes(indexes[kind]).insert(box)


add("die", design["die"])
for name, master, kind, orient, status, rect in design["insts"]:
    if kind == "BLOCK":
        add("banks", rect)
    elif kind == "CORE" and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        if start_names is not None and name not in start_names:
            add("added", rect, 4.0)
        elif start_names is not None and start_names[name] != master:
            add("sized", rect, 8.0)
        else:
            add("cells", rect)
for rect in design["blockages"]:
    add("blockage", rect)
for name, sig, layer, rect in design["pins"]:
    if sig not in ("POWER", "GROUND"):
        add("pins", rect, 1.5)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (frame, fill, pattern) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = indexes[kind]
    node.frame_color = frame
    node.fill_color = fill if fill else frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = design["die"]
width = 1600
view.save_image(out, width, round(width * (die[3] - die[1]) / (die[2] - die[0])))
