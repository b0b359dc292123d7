# Picture of the routed layout from its GDS
#
# klayout -zz -r flow/routed_image.py -rd gds=GDS -rd png=PNG

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Show the routing layers and the macros' outlines
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("met2", 69, 20, 0xc04060),
    ("met3", 70, 20, 0x40a060),
    ("met4", 71, 20, 0xc08020),
    ("met5", 72, 20, 0x808080),
]
for name, number, datatype, color in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.name = name
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = 1 if name == "met5" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1040)
print(f"routed image: {png}")
