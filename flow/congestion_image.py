# Congestion picture of a placed DEF
#
# klayout -zz -r flow/congestion_image.py -rd placed=DEF -rd markers=RPT -rd png=PNG -rd lefs="LEF LEF ..."

import re
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
source = pya.Layout()
source.read(placed, options)
top = source.top_cell()

# Draw the die and the macros
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = {name: picture.layer(number, 0, name) for number, name in enumerate(["die", "macros", "overflow"], 1)}
cell.shapes(kinds["die"]).insert(top.bbox())
for instance in top.each_inst():
    if "sram" in instance.cell.name:
        cell.shapes(kinds["macros"]).insert(instance.bbox())

# Draw each overflowing global-route tile, grown to 20 um so that a single tile shows
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
tiles = 0
with open(markers) as report:
    for line in report:
        found = pattern.search(line)
        if not found:
            continue
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        box = pya.DBox(x1, y1, x2, y2).enlarged(max(0.0, (20.0 - (x2 - x1)) / 2), max(0.0, (20.0 - (y2 - y1)) / 2))
        cell.shapes(kinds["overflow"]).insert(box)
        tiles += 1
if tiles == 0 and "bbox" in open(markers).read():
    raise SystemExit("congestion image: no marker line could be read")
print(f"congestion image: {tiles} overflowing tiles")

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "die": (0x000000, 0xffffff, 1),
    "macros": (0x303030, 0xb0b0b0, 0),
    "overflow": (0xd02020, 0xe04040, 0),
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
print(f"congestion image: {png}")
