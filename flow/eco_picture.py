# =============================================================================
# eco_picture.py
# Routed layout with the ECO's cells marked
# =============================================================================

import os

import pya

technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

# Added cells by name, from the ECO stage's change list
added = set()
for line in open(os.environ["CHANGES"]):
    kind, name = line.split()
    if kind == "added":
        added.add(name.replace("\\", ""))

# Cell sizes from the LEF, and the added cells' boxes from the DEF (in DEF units)
sizes = {}
for path in os.environ["LEFS"].split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
boxes = []
units = 1000
inside = False
for line in open(os.environ["DEF"]):
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = int(words[3])
    elif words[:1] == ["COMPONENTS"]:
        inside = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif inside and words[:1] == ["-"] and words[1].replace("\\", "") in added:
        x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
        width, height = sizes[words[2]]
        boxes.append((x, y, x + int(width * units), y + int(height * units)))
if len(boxes) != len(added):
    raise SystemExit(f"eco_picture: {len(added)} added cells, {len(boxes)} found in the DEF")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["DEF"], options, "", False)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()

# The ECO's cells on a layer of their own, drawn over the routing
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
for x1, y1, x2, y2 in boxes:
    top.shapes(marker).insert(pya.DBox(x1 / units, y1 / units, x2 / units, y2 / units))

colours = {"M2": 0x9fb4de, "M3": 0xa4d0a4, "M4": 0xdcc08c, "M5": 0xdc9c9c, "M6": 0xc0a4d0}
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
    elif index == marker:
        node.fill_color = 0xe00000
        node.frame_color = 0xe00000
        node.dither_pattern = 0
        node.width = 2
    else:
        continue
    view.insert_layer(view.end_layers(), node)

# The whole die, and the region of the change
width = int(os.environ.get("WIDTH", "900"))
box = top.dbbox()
view.zoom_box(box)
view.save_image(os.environ["PNG"], width, int(width * box.height() / max(box.width(), 1)))

region = pya.DBox()
for x1, y1, x2, y2 in boxes:
    region += pya.DBox(x1 / units, y1 / units, x2 / units, y2 / units)
region = region.enlarged(10, 10)
view.zoom_box(region)
view.save_image(os.environ["ZOOM_PNG"], width, int(width * region.height() / max(region.width(), 1)))
