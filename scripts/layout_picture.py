# Picture of a placed or routed DEF, with the global router's congestion drawn over it.
# klayout -zz -r scripts/layout_picture.py -rd design=DEF -rd lefs=LEF,LEF.. -rd out=PNG [-rd congestion=RPT]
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

view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 620)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
