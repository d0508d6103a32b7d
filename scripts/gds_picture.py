# Picture of a routed ASAP7 GDS: routing layers M2 to M6 over the cell outlines, macros drawn as boxes.
# klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd out=PNG -rd width_px=PX [-rd blocks=CELL:W:H,..]
import pya

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()

# Cells without a layout, such as the SRAMs, are drawn as boxes of their LEF size.
boxes = layout.layer(1000, 0)
for entry in (blocks.split(",") if "blocks" in globals() and blocks else []):  # noqa: F821
    name, width, height = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        continue
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            top.shapes(boxes).insert(instance.dcplx_trans * pya.DBox(0, 0, float(width), float(height)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()

# Layers, lowest first: number/datatype and colour
layers = [
        ("20/0", 0x9ab0c8, 0),
    ("30/0", 0x6c9ad0, 0),
    ("40/0", 0x3c9a50, 0),
    ("50/0", 0xd0a030, 0),
    ("60/0", 0xc04848, 0),
    ("1000/0", 0x404040, 1),
]
view.clear_layers()
for source, colour, dither in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = int(width_px)  # noqa: F821
view.save_image(out, width, int(width * box.height() / box.width()))  # noqa: F821
print(f"wrote {out}")  # noqa: F821
