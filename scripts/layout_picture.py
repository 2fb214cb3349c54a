"""Draw a placed DEF as cells and macros into a small PNG, in KLayout batch mode."""
import re

import pya

sizes = {}
blocks = set()
for path in lefs.split():
    text = open(path, errors="replace").read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE (\S+) BY (\S+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS (BLOCK|RING)", match.group(2)):
            blocks.add(match.group(1))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
cells_layer = layout.layer(1, 0)
macros_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

# a turned instance swaps its width and height
for match in re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", components):
    master, x, y, orientation = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    layer = macros_layer if master in blocks else cells_layer
    top.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))

# overfull gcells from a global route's congestion report, by direction
overfull = {"Horizontal": layout.layer(4, 0), "Vertical": layout.layer(5, 0)}
report = globals().get("congestion_file", "")
if report:
    entries = re.findall(r"violation type: (\w+) congestion.*?bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)",
                         open(report).read(), re.S)
    for direction, *box in entries:
        top.shapes(overfull[direction]).insert(pya.DBox(*[float(value) for value in box]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# dither pattern 1 leaves the die hollow
for layer, fill, frame, pattern in ((macros_layer, 0x6f8fbf, 0x203050, 0), (cells_layer, 0xd08040, 0xd08040, 0),
                                    (overfull["Horizontal"], 0x00a000, 0x00a000, 0),
                                    (overfull["Vertical"], 0xd00000, 0xd00000, 0),
                                    (die_layer, 0xffffff, 0x000000, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = int(image_width)
view.save_image(image_file, width, max(1, int(width * (die[3] - die[1]) / (die[2] - die[0]))))
