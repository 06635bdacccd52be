# Mythen-GDC routed layout picture

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# Leave out the M8 and M9 bump mesh, which would cover everything below it.
shown = {"M2": 0x8fb8de, "M3": 0x6baed6, "M4": 0xfd8d3c, "M5": 0x74c476, "M6": 0xbcbddc, "M7": 0xe377c2}
numbers = {f"M{index}": index * 10 if index > 1 else 19 for index in range(1, 10)}

# read the merged layout
layout = db.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()
print(f"picture: {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# outline the macros, which have no layout of their own
outline = layout.layer(100, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        lef_size = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0)}[name]
        box = db.DBox(0, 0, *lef_size).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(box)

# draw the top level's wires, one colour a layer, and the macros in grey
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
for name, colour in shown.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.fill_color = 0x404040
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 900, 570)
print(f"picture: wrote {os.environ['PICTURE_PNG']}, {os.path.getsize(os.environ['PICTURE_PNG'])} bytes")
