# Picture of a placed or routed DEF, with the global router's congestion drawn over it.
# klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=LEF,LEF.. -rd out=PNG [-rd congestion=RPT]
#     [-rd marks=FILE] [-rd size=WIDTHxHEIGHT]
import os
import re

import pya

# The reader takes relative LEF paths from the DEF's folder.
lef_files = [os.path.abspath(path) for path in lefs.split(",") if path]  # noqa: F821

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(design, options, True)  # noqa: F821
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Congestion, one box a gcell edge short of tracks
if "congestion" in globals() and congestion:  # noqa: F821
    overflow = layout.layer(2000, 0)
    pattern = re.compile(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(congestion) as report:  # noqa: F821
        for capacity, usage, x1, y1, x2, y2 in pattern.findall(report.read()):
            if int(usage) > int(capacity):
                top.shapes(overflow).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))

# Marked instances, from the DEF's placement and the LEF's macro sizes
mark_colours = {"spare": 0xf0a000, "used": 0xe0103a, "new": 0x9030d0}
mark_layers = {kind: (3000 + index, 0) for index, kind in enumerate(mark_colours)}
marked = "marks" in globals() and marks  # noqa: F821
if marked:
    classes = {}
    with open(marks) as listing:  # noqa: F821
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[1] not in mark_colours:
                raise ValueError(f"{marks}: unparsed line: {line.strip()}")  # noqa: F821
            classes[fields[0]] = fields[1]

    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            macro = None
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))

    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    boxes = []
    with open(design) as source:  # noqa: F821
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = placement.match(line)
                if found and found.group(1) in classes:
                    name, macro, x, y, orientation = found.groups()
                    width, height = sizes[macro]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes.append((classes[name], float(x) / 1000, float(y) / 1000, width, height))
    if len(boxes) != len(classes):
        raise ValueError(f"{marks}: {len(classes) - len(boxes)} marked instances are not placed in {design}")  # noqa: F821

    # A one-finger cell is a few pixels wide on a whole slice, so every mark is grown to 1.2 um.
    smallest = 1.2
    for kind, x, y, width, height in boxes:
        grow_x = max(0.0, (smallest - width) / 2)
        grow_y = max(0.0, (smallest - height) / 2)
        box = pya.DBox(x - grow_x, y - grow_y, x + width + grow_x, y + height + grow_y)
        top.shapes(layout.layer(*mark_layers[kind])).insert(box)

    # Key below the die
    die = top.dbbox_per_layer(layout.layer(1000, 0))
    key_layer = layout.layer(3010, 0)
    for index, kind in enumerate(mark_colours):
        count = sum(1 for box in boxes if box[0] == kind)
        left = die.left + index * die.width() / 3
        top.shapes(layout.layer(*mark_layers[kind])).insert(pya.DBox(left, die.bottom - 5.5, left + 3, die.bottom - 2.5))
        top.shapes(key_layer).insert(pya.DText(f"{kind} ({count})", pya.DTrans(left + 4.5, die.bottom - 5.5)))

# Layers: cell outlines, M4 and M5 pins and wires, M7 straps, and overflow on top
colours = {"OUTLINE": 0x9ab0c8, "M4": 0x4a78b0, "M5": 0x3c9a50, "M7": 0xd8d8d8, "2000/0": 0xd02020}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = "2000/0" if (info.layer, info.datatype) == (2000, 0) else (info.name or "").split(".")[0]
    if key not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colours[key]
    properties.fill_color = colours[key]
    properties.dither_pattern = 0 if key in ("2000/0", "M4", "M5") else 1
    view.insert_layer(view.end_layers(), properties)

# Marks over everything else, with the cells' empty frames hidden and only the key's text shown
if marked:
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    for node in view.each_layer():
        if node.source.endswith("@1") and ".LABEL" in layout.get_info(node.layer_index()).to_s():
            node.visible = False
    properties = pya.LayerPropertiesNode()
    properties.source = "3010/0@1"
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    view.insert_layer(view.end_layers(), properties)
    for kind, (layer, datatype) in mark_layers.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.frame_color = 0x000000
        properties.fill_color = mark_colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
if marked:
    view.zoom_box(die.enlarged(1.0, 0).enlarged(0, 1.0).moved(0, -4.5) + die)
width, height = 1600, 620
if "size" in globals() and size:  # noqa: F821
    width, height = (int(value) for value in size.split("x"))  # noqa: F821
view.save_image(out, width, height)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
