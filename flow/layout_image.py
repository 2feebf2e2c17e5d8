# ============================================================================
# layout_image.py : layout picture from a DEF, for klayout -zz
# ============================================================================

# klayout -zz -rd def_file=DEF -rd png_file=PNG -r flow/layout_image.py

import os

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_net_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)

view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()

# Cell outlines, macro pins and the M5 to M7 straps stay visible. M8 and
# M9 would cover the whole block, and the lower metals hide the placement.
shown = {"OUTLINE", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split(".")[0]
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.dither_pattern = 1
        properties.frame_color = 0x606060
    view.set_layer_properties(layer, properties)
    layer.next()

width = 1000
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"layout_image: wrote {png_file} ({width} x {height})")
