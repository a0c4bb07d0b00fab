# =============================================================================
# layout_picture.py
# Picture of a routed layout from its DEF
# =============================================================================

import os

import pya

technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["DEF"], options, "", False)
view.max_hier()

# Routing layers from M2 up, each in a colour of its own
colours = {"M2": 0x3060c0, "M3": 0x30a030, "M4": 0xc08020, "M5": 0xc03030, "M6": 0x8040a0}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or f"{info.layer}/{info.datatype}"
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if name in colours and info.datatype == 0:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 1
    else:
        continue
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = layout.top_cell().bbox()
width = int(os.environ.get("WIDTH", "400"))
height = int(width * box.height() / max(box.width(), 1))
view.save_image(os.environ["PNG"], width, min(height, 3000))
