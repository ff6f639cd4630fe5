# ----------------------------------------------------------------------------
# route_picture.py : routing-layer picture of the final GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -rd gds_file=GDS -rd png_file=PNG -r flow/lib/route_picture.py
import klayout.lay as lay

# GDS layer numbers of the drawn metals
colours = {(40, 0): 0x3070FF, (60, 0): 0xFF5030, (70, 0): 0x30C040}

view = lay.LayoutView()
view.load_layout(gds_file, 0)
view.max_hier()
layout = view.cellview(0).layout()

# M4 blue, M6 red and M7 green, drawn over the other layers
for index in layout.layer_indexes():
    info = layout.get_info(index)
    colour = colours.get((info.layer, info.datatype))
    if colour is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 2400, 640)
