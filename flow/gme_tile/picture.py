import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
)
# the macros' LEF geometry gives each cell its outline
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# A flat copy holds one box a cell, drawn by kind (first match wins), with
# the M6 straps and the pins. Cell frames and names would cover the picture.
picture = db.Layout()
picture.dbu = layout.dbu
tile = picture.create_cell(top.name)
kinds = [
    (r"^SDFH", 0x2f6fd0),
    (r"^ICG", 0xe0a020),
    (r"^(BUF|INV|HB)", 0xa0a8b0),
    (r"^TAPCELL", 0x404040),
    (r"", 0x60b040),
]
drawn = [(picture.layer(200 + index, 0), color, 0) for index, (_, color) in enumerate(kinds)]
for instance in top.each_inst():
    if "_ASAP7_75t_" not in instance.cell.name or instance.cell.name.startswith("FILLER"):
        continue
    for (pattern, _), (layer, _, _) in zip(kinds, drawn):
        if re.match(pattern, instance.cell.name):
            tile.shapes(layer).insert(instance.bbox())
            break

for index, (name, color, dither) in enumerate((("M6", 0xc03030, 1), ("M4.PIN", 0x000000, 0), ("M5.PIN", 0x000000, 0))):
    source = layout.find_layer(db.LayerInfo(name))
    layer = picture.layer(300 + index, 0)
    tile.shapes(layer).insert(top.shapes(source))
    drawn.append((layer, color, dither))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, color, dither in drawn:
    properties = lay.LayerPropertiesNode()
    info = picture.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 600, 1200)
