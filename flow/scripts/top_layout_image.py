# ==========================================================================
# top_layout_image.py -- layout picture of a DEF in KLayout
# ==========================================================================

# Run as: klayout -b -r top_layout_image.py, with DEF, LEFS and IMAGE set.
# OpenROAD's save_image fails on this machine without a display, so the
# picture is drawn by KLayout from the DEF and the LEF views.

import os

import pya

SHOWN = {
    "OUTLINE": (0x9a9a9a, 1),
    "M7": (0x3f6fd0, 0),
    "M4.PIN": (0xffd040, 0),
    "M5.PIN": (0xffd040, 0),
}

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["LEFS"].split()

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split("@")[0].split()[0]
    style = SHOWN.get(name)
    properties.visible = style is not None
    if style is not None:
        properties.fill_color = style[0]
        properties.frame_color = style[0]
        properties.dither_pattern = style[1]
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1400, 1500)
