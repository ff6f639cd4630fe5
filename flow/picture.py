# ----------------------------------------------------------------------------
# picture.py : layout picture of a placed DEF
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd def_file=DEF -rd png_file=PNG -r flow/picture.py
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Views
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
for flavour in ("R", "L", "SL"):
    lefs.append(platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for macro in ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"):
    lefs.append(platform + f"/lef/{macro}.lef")
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Outlines of the placed instances, redrawn flat on layers of their own
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placed")
die = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
tap_layer = picture.layer(4, 0)
canvas.shapes(die).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        target = macro_layer
    elif name.startswith("TAPCELL"):
        target = tap_layer
    else:
        target = cell_layer
    canvas.shapes(target).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)

def show(layer, colour, dither):
    properties = pya.LayerProperties()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

show(1, 0x000000, 1)
show(3, 0x4f7fd0, 0)
show(4, 0xb0b0b0, 0)
show(2, 0x37474f, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 640)
