#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

definition, image, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
# With CHE_PICTURE_ROUTED=1 in the environment, the signal wiring on M2 to M7 is drawn as well.
import os
routed = os.environ.get("CHE_PICTURE_ROUTED") == "1"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_special_routing = True
config.produce_pins = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(definition, options, True)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# Cell outlines, the top straps and the pins only, so that the cells' own shapes don't hide the
# placement.
colours = {"OUTLINE": 0x3060c0, "M9": 0xe0a020, "M5.PIN": 0xd02020, "M4.PIN": 0xd02020}
if routed:
    # Filler cells cover every row of a routed layout, so the outlines would hide the wiring.
    del colours["OUTLINE"]
    colours.update({"M2": 0x90c090, "M3": 0x9090d0, "M4": 0xc0a0c0, "M5": 0xd0b080, "M6": 0x80c0c0,
                    "M7": 0xc08080})
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    info = view.cellview(0).layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    key = info.name if info else ""
    properties.visible = key in colours
    if key in colours:
        properties.fill_color = colours[key]
        properties.frame_color = colours[key]
        properties.dither_pattern = 1 if key == "OUTLINE" else 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 1600, 840)
print(f"picture: {image}")
