# Picture of a placed level: die outline, macros, standard cells and placement blockages
#
# klayout -zz -r flow/layout_image.py with IMAGE_DEF, IMAGE_LEFS, IMAGE_PNG and IMAGE_WIDTH in the environment

import os
import re

import pya

lef_files = os.environ["IMAGE_LEFS"].split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK (1/0)"
source = pya.Layout()
source.read(os.environ["IMAGE_DEF"], options)
source_top = source.top_cell()

# Sizes of every master, from the LEF text
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        text = handle.read()
    for found in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S | re.M):
        sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
macro_names = {name for name in sizes if name.startswith("fake") or name == "mapper_port"}

# One box per instance
picture = pya.Layout()
picture.dbu = source.dbu
top = picture.create_cell("TOP")
die_layer = picture.layer(0, 0)
blockage_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
top.shapes(die_layer).insert(source_top.dbbox())
for shape in source_top.shapes(source.layer(1, 0)).each():
    top.shapes(blockage_layer).insert(shape.dbbox())
for instance in source_top.each_inst():
    name = instance.cell.name
    if name.startswith("TAPCELL") or name not in sizes:
        continue
    width, height = sizes[name]
    box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    top.shapes(macro_layer if name in macro_names else cell_layer).insert(box)

scratch = os.environ["IMAGE_PNG"] + ".oas"
picture.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, color, pattern in ((0, 0x000000, 1), (3, 0x909090, 0), (2, 0x2060c0, 0), (1, 0xd02020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = source_top.dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
view.save_image(os.environ["IMAGE_PNG"], width, int(width * box.height() / box.width()) + 1)
os.remove(scratch)
