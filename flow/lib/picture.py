# ----------------------------------------------------------------------------
# picture.py : placement picture of a placed DEF
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd def_file=DEF -rd png_file=PNG -r flow/lib/picture.py
import os
import re

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Master sizes from the LEF files
lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in
         ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Outlines of the placed components, read from the DEF text. KLayout's own
# DEF reader draws every cell with its pins and vias, which hides the
# placement at this size.
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placed")
layers = {kind: picture.layer(number, 0) for kind, number in (("die", 1), ("macro", 2), ("cell", 3), ("tap", 4))}

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
canvas.shapes(layers["die"]).insert(pya.Box(*[int(value) for value in die.groups()]))

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
for match in re.finditer(pattern, components):
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master.startswith("fakeram"):
        kind = "macro"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

# Rendering: cells blue, taps grey, macros dark, die frame black
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, colour, dither in ((3, 0x3d6fb6, 0), (4, 0x9e9e9e, 0), (2, 0x37474f, 0), (1, 0x000000, 1)):
    properties = pya.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2400, 640)
