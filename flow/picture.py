# Mythen-GDC layout picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_floorplan  # noqa: E402

UNIT_COLOURS = {
    "ingress": 0xE6550D,
    "fit": 0xFDAE6B,
    "vertex_table": 0x9E9AC8,
    "coord_gen": 0x3182BD,
    "tile_cache": 0x31A354,
    "refill": 0x756BB1,
    "lane": 0xDE2D26,
    "pixel_out": 0xFD8D3C,
    "other": 0xBDBDBD,
    "macro": 0x404040,
}


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head.removeprefix("u_").removeprefix("g_").removeprefix("gen_"))
    return head if head in UNIT_COLOURS else "other"


# read the placed layout
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in os.listdir(platform)
        if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
masters = check_floorplan.read_lefs(lefs)
design = check_floorplan.read_def(os.environ["PICTURE_DEF"])
print(f"picture: {len(design['components'])} components")

# draw one box for each cell on its unit's layer
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mythen_gdc")
layers = {unit: layout.layer(index, 0, unit) for index, unit in enumerate(UNIT_COLOURS)}
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(db.DPolygon([db.DPoint(x, y) for x, y in design["die"]]))
for name, component in design["components"].items():
    if component["at"] is None or component["master"].startswith("TAPCELL"):
        continue
    box = check_floorplan.box_of(component, masters)
    is_macro = masters[component["master"]]["class"].startswith("BLOCK")
    top.shapes(layers["macro" if is_macro else unit_of(name)]).insert(db.DBox(*box))
for pin in design["pins"].values():
    if pin["at"]:
        x, y = pin["at"]
        top.shapes(outline).insert(db.DBox(x - 0.4, y - 0.4, x + 0.4, y + 0.4))

# colour the units and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for unit, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(UNIT_COLOURS).index(unit)}/0@1"
    properties.fill_color = UNIT_COLOURS[unit]
    properties.frame_color = UNIT_COLOURS[unit]
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 760)
print(f"picture: wrote {os.environ['PICTURE_PNG']}")
