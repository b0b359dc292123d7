# Layout picture of a placed DEF
#
# klayout -zz -r flow/layout_image.py -rd placed=DEF -rd png=PNG -rd lefs="LEF LEF ..."

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.produce_regions = True
source = pya.Layout()
source.read(placed, options)
top = source.top_cell()

# Draw each cell and macro as a box on the layer of its kind, taps and supply vias aside
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "cells", "macros", "blockages", "fences", "supply"], 1)}
cell.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_") or "tapvpwrvgnd" in name:
        continue
    cell.shapes(kinds["macros" if "sram" in name else "cells"]).insert(instance.bbox())
for layer_name, kind in (("PLACEMENT_BLK", "blockages"), ("REGIONS", "fences"), ("met5.PIN", "supply")):
    index = source.find_layer(layer_name)
    if index is not None:
        cell.shapes(kinds[kind]).insert(top.shapes(index))

print("layout image: " + ", ".join(f"{name} {cell.shapes(index).size()}" for name, index in kinds.items()))

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": (0x000000, 0xffffff, 1),
    "supply": (0xc04040, 0xe0a0a0, 1),
    "blockages": (0xc08000, 0xf0c060, 9),
    "fences": (0x008040, 0x40c080, 2),
    "cells": (0x2050c0, 0x4070d0, 0),
    "macros": (0x303030, 0x909090, 0),
}
for name, (frame, fill, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(kinds).index(name) + 1}/0@1"
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 2000, 1040)
print(f"layout image: {png}")
