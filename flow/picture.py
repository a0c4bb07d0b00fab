# =============================================================================
# picture.py
# Placement picture with cells coloured by unit
# =============================================================================

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from check_layout import plain, read_def  # noqa: E402
from settings import lef_macros  # noqa: E402

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a, 0x637939, 0xe7ba52]


def unit(name):
    """The unit of a cell: its first named level, and the second under a generate loop."""
    parts = re.sub(r"\[\d+\]", "", plain(name)).split(".")
    if len(parts) < 2:
        return "buffers and ties"
    return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]


def main():
    layout_def = read_def(os.environ["DEF"])
    macros = lef_macros(os.environ["LEFS"].split())
    scale = 1000

    layout = pya.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("picture")
    die = layout_def["die"]
    outline = layout.layer(pya.LayerInfo(1, 0, "die"))
    top.shapes(outline).insert(pya.Box(*(int(value * scale) for value in die)))

    units, layers = {}, {}
    for name, component in layout_def["components"].items():
        master = macros.get(component["master"])
        if not master or component["place"] is None or component["master"].startswith("TAPCELL"):
            continue
        x, y, orientation = component["place"]
        width, height = master["size"]
        key = "macros" if master["class"] == "BLOCK" else unit(name)
        if key not in layers:
            layers[key] = layout.layer(pya.LayerInfo(10 + len(layers), 0, key))
        box = pya.Box(int(x * scale), int(y * scale), int((x + width) * scale), int((y + height) * scale))
        top.shapes(layers[key]).insert(box)
        units.setdefault(key, []).append(box.center())

    labels = layout.layer(pya.LayerInfo(2, 0, "labels"))
    size = int(max(die[2] - die[0], die[3] - die[1]) * scale / 60)
    for key, centres in units.items():
        if key in ("macros", "buffers and ties") or len(centres) < 50:
            continue
        centre = sorted(centres, key=lambda point: (point.x, point.y))[len(centres) // 2]
        text = pya.Text(key, pya.Trans(centre))
        text.size = size
        top.shapes(labels).insert(text)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for number, (key, layer) in enumerate(sorted(layers.items(), key=lambda item: item[0])):
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        colour = 0x404040 if key == "macros" else 0xc0c0c0 if key == "buffers and ties" else COLOURS[number % len(COLOURS)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if key != "macros" else 5
        node.name = key
        view.insert_layer(view.end_layers(), node)
    for layer, colour in ((outline, 0x000000), (labels, 0x000000)):
        node = pya.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = int(os.environ.get("WIDTH", "900"))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(os.environ["PNG"], width, min(height, 3000))


main()
