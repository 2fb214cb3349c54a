"""Draw one metal layer of a GDS, its drawn shapes and its fill apart, in a window, into a PNG in KLayout batch mode."""
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
number = int(layer_number)
left, bottom, right, top_edge = (float(value) for value in window.split())
width = int(image_width)
height = int(round(width * (top_edge - bottom) / (right - left)))

drawn = layout.find_layer(number, 0)
fill = layout.find_layer(number, 22)
if drawn is None or fill is None:
    raise RuntimeError(f"{gds_file} has no layer {number}/0 or {number}/22")
box = pya.DBox(left, bottom, right, top_edge)
drawn_count = sum(1 for _ in top.begin_shapes_rec_touching(drawn, box))
fill_count = sum(1 for _ in top.begin_shapes_rec_touching(fill, box))
if not fill_count:
    raise RuntimeError(f"no fill on layer {number} in the window")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.max_hier()
view.clear_layers()
for datatype, colour, name in ((0, 0x404040, "drawn"), (22, 0xd02020, "fill")):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(box)
view.save_image(image_file, width, height)
print(f"fill_picture: {top.name} layer {number} in {window} um: {drawn_count} drawn shapes, {fill_count} fill boxes")
