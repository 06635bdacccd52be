# Mythen-GDC spare cell picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402

COLOURS = {
    "cells": 0xD9D9D9,
    "macro": 0x969696,
    "spare": 0xD7301F,
    "cluster": 0xD7301F,
}

# read the final layout
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in os.listdir(platform)
        if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
masters = check_floorplan.read_lefs(lefs)
design = check_floorplan.read_def(os.environ["PICTURE_DEF"])

# draw the standard cells faintly, the macros, each spare and a frame round each cluster
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {group: layout.layer(index, 0, group) for index, group in enumerate(COLOURS)}
outline = layout.layer(100, 0, "outline")
labels = layout.layer(101, 0, "labels")
top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in design["die"]]))
clusters = {}
for name, component in design["components"].items():
    if component["at"] is None:
        continue
    master = component["master"]
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    box = check_floorplan.box_of(component, masters)
    if masters[master]["class"].startswith("BLOCK"):
        top.shapes(layers["macro"]).insert(db.DBox(*box))
        continue
    cluster = re.match(r"spare_c(\d+)_", name)
    if cluster is None:
        top.shapes(layers["cells"]).insert(db.DBox(*box))
        continue
    top.shapes(layers["spare"]).insert(db.DBox(*box))
    bounds = clusters.setdefault(int(cluster.group(1)), list(box))
    bounds[0] = min(bounds[0], box[0])
    bounds[1] = min(bounds[1], box[1])
    bounds[2] = max(bounds[2], box[2])
    bounds[3] = max(bounds[3], box[3])
for number, (x0, y0, x1, y1) in sorted(clusters.items()):
    top.shapes(layers["cluster"]).insert(db.DBox(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0))
    top.shapes(labels).insert(db.DText(str(number), (x0 + x1) / 2, y1 + 2.0))
print(f"spares: {len(clusters)} clusters drawn")
if not clusters:
    sys.exit("spares: FAIL no cell with the prefix spare_c in the DEF")

# colour the groups and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for group, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(group)}/0@1"
    properties.fill_color = COLOURS[group]
    properties.frame_color = COLOURS[group]
    properties.dither_pattern = 1 if group == "cluster" else 0
    properties.width = 2 if group == "cluster" else 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
text = lay.LayerPropertiesNode()
text.source = "101/0@1"
text.frame_color = 0x000000
view.insert_layer(view.end_layers(), text)
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
frame = lay.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 760)
print(f"spares: wrote {os.environ['PICTURE_PNG']}")
