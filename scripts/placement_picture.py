# Placement picture of a DEF: instances as boxes coloured by kind, macros and pins on top.
# klayout -zz -r scripts/placement_picture.py -rd design=DEF -rd lefs=LEF,LEF.. -rd out=PNG -rd width_px=PX
import re

import pya

# Macro sizes from the LEFs
sizes = {}
for path in lefs.split(","):  # noqa: F821
    if not path:
        continue
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

# Kinds, in drawing order
kinds = [
    ("tap", re.compile(r"^(TAPCELL|FILLER|DECAP)"), 0xe4e4e4),
    ("logic", re.compile(r"."), 0xa8b4c4),
    ("buffer", re.compile(r"^(BUF|INV|HB)"), 0xe0b050),
    ("flop", re.compile(r"^(DFF|SDF|DHL|DLL|ICG)"), 0x4a78b0),
    ("block", None, 0x2c8a40),
]

kinds_by_name = {name: expression for name, expression, _ in kinds}

text = open(design).read()  # noqa: F821
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(kinds)}
outline_layer = layout.layer(100, 0)
pin_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(pya.DBox(*die))

# Instances
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for master, x, y, orient in pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = float(x) / dbu
    y0 = float(y) / dbu
    if width > 8.0 and height > 8.0:
        kind = "block"
    else:
        kind = next(name for name in ("tap", "flop", "buffer", "logic") if kinds_by_name[name].match(master))
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

# Pins
pins = text[text.index("\nPINS"):text.index("END PINS")]
for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
    px = float(x) / dbu
    py = float(y) / dbu
    top.shapes(pin_layer).insert(pya.DBox(px - 0.4, py - 0.4, px + 0.4, py + 0.4))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("picture"), index)

styles = [(layers[name], colour, 0) for name, _, colour in kinds]
styles.append((outline_layer, 0x303030, 1))
styles.append((pin_layer, 0xd02020, 0))
for layer, colour, pattern_index in styles:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern_index
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
pixels_wide = int(width_px) if "width_px" in globals() else 800  # noqa: F821
pixels_high = int(pixels_wide * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, pixels_wide, pixels_high)  # noqa: F821
print(f"wrote {out}")  # noqa: F821
