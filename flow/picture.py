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

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.clear_layers()

# Layers: cell outlines, M9 straps and pins
def show(source, colour, dither):
    layer = pya.LayerProperties()
    layer.source = source
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)

show("235/0", 0x3a6fc4, 5)
show("90/0", 0xe07b39, 9)
for pin_layer in ("40/251", "50/251", "60/251", "70/251"):
    show(pin_layer, 0xc62828, 0)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 640)
