# GDS of the final layout: DEF wiring merged with the cells' own layouts, and a picture
#
# Run as: klayout -zz -r flow/gds.py -rd in_def=FINAL.def -rd out_gds=FINAL.gds
#         -rd picture=LAYOUT.png -rd platform=PLATFORM_DIR
import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology file names its LEF relative to the DEF's folder, which loses
# the signal vias of a DEF read from elsewhere; every LEF is given here by its
# full path instead.
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Cell layouts
# Each standard cell takes its drawn layout in place of the LEF outline. The
# SRAM models ship no layout and stay empty boxes, which sign-off takes as
# black boxes.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}

used = {layout.cell(index).name for index in top.called_cells()}
masters = {name for name in used if layout.cell(name).is_library_cell() or name in drawn or name.startswith("fakeram")}
missing = sorted(name for name in masters if name not in drawn and not name.startswith("fakeram"))
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

for name in masters:
    layout.cell(name).clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# Only the design's own tree goes out: cells of the libraries that it does not
# use are dropped.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
        layout.delete_cell(cell.cell_index())
layout.write(out_gds)
print(f"wrote {out_gds}: top {top.name}, {len(list(top.each_inst()))} instances, {len(masters)} masters")

# Picture
# Routing metal (M3 to M9) and the die outline, without labels; at this
# scale the rails on M1 and M2 and the fillers' wells and implants would
# cover everything else.
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (235, 0)}
view = pya.LayoutView()
view.load_layout(out_gds, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 1200)
print(f"wrote {picture}")
