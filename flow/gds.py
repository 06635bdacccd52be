# Mythen-GDC GDS merge

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design_def = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# list the LEFs by absolute path
# The technology file names its LEF relative to the DEF's folder, and a LEF that is not
# found only warns, which loses the vias. So every LEF is named here in full.
lef_folder = os.path.join(platform, "lef")
lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(lef_folder, name) for name in os.listdir(lef_folder)
               if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_220121a\.lef$", name))
lefs += [os.path.join(lef_folder, name) for name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"gds: {lef} is missing")

# read the routed DEF with the platform's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"gds: read {design_def}, top cell {top.name}")

# empty the cells that the LEFs describe, keeping vias and the top
masters = set()
for lef in lefs[1:]:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
used = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in used:
    cell.clear()

# copy the cells' layouts in from the kit
gds_folder = os.path.join(platform, "gds")
for name in sorted(os.listdir(gds_folder)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds_folder, name))
        print(f"gds: read {name}")

# stop on a used cell without a layout, other than the macros that have none
empty = sorted(cell.name for cell in used if cell.is_empty() and not allow_empty.fullmatch(cell.name))
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

# write the design's own tree of cells
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"gds: wrote {output}, {len(used)} masters")
