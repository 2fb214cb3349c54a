import sys

import pya

# layer names as the technology LEF gives them, with their GDS numbers
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWN_DATATYPE = 0
PIN_DATATYPE = 2
FILL_DATATYPE = 22


def fail(message):
    print(f"fill_shapes: {message}")
    sys.exit(1)


fill_layers = layers.split()
block_layers = globals().get("block_layers", "").split()
edge_layers = globals().get("edge_layers", "").split()
edge_band = float(globals().get("edge_band", "0"))
block_cells = globals().get("block_cells", "").split()
for name in fill_layers + block_layers + edge_layers:
    if name not in LAYERS:
        fail(f"unknown layer {name}")

# the level's filled GDS, read from in_file
layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail(f"{in_file} has {len(layout.top_cells())} top cells")
design = layout.top_cells()[0]
if layout.dbu != 0.001:
    fail(f"{in_file} has a database unit of {layout.dbu} um, not 0.001")


def rectangles(region):
    """The region as rectangles; a shape that is not Manhattan stops the list."""
    boxes = []
    for polygon in region.each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not piece.is_box():
                fail(f"a shape at {piece.bbox()} is not Manhattan")
            boxes.append(piece.bbox())
    return boxes


# the level's own fill, one row "fill LAYER X1 Y1 X2 Y2" a box in nm, counted on the fill datatype alone
counts = []
rows = []
for name in fill_layers:
    index = layout.find_layer(LAYERS[name], FILL_DATATYPE)
    shapes = design.shapes(index) if index is not None else None
    counts.append(f"gds {name} {shapes.size() if shapes is not None else 0}")
    if shapes is None:
        continue
    for shape in shapes.each():
        if not shape.is_box():
            fail(f"a {name} fill shape at {shape.bbox()} is not a box")
        box = shape.box
        rows.append(f"fill {name} {box.left} {box.bottom} {box.right} {box.top}")

# the blocks' shapes in the level's coordinates, memories left out: block_layers over the whole block, edge_layers
# within edge_band um of its edge
blocks = {cell.cell_index() for cell in layout.each_cell() if cell.name in block_cells}
if block_cells and not blocks:
    fail(f"{in_file} has no cell named {' '.join(block_cells)}")
instances = sorted((instance for instance in design.each_inst() if instance.cell_index in blocks),
                   key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
inner_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13")}
for number, instance in enumerate(instances):
    cell = layout.cell(instance.cell_index)
    label = f"{cell.name}_{number}@{instance.bbox().left},{instance.bbox().bottom}"
    outline = instance.bbox()
    band = pya.Region(outline) - pya.Region(outline.enlarged(-int(round(edge_band / layout.dbu)),
                                                             -int(round(edge_band / layout.dbu))))
    for name in block_layers + edge_layers:
        region = pya.Region()
        for datatype in (DRAWN_DATATYPE, PIN_DATATYPE, FILL_DATATYPE):
            index = layout.find_layer(LAYERS[name], datatype)
            if index is not None:
                shapes = pya.RecursiveShapeIterator(layout, cell, index)
                shapes.unselect_cells(list(inner_cells))
                region.insert(shapes)
        region.merge()
        region.transform(instance.cplx_trans)
        if name not in block_layers:
            region = region & band
        own = pya.Region()
        for datatype in (DRAWN_DATATYPE, PIN_DATATYPE):
            index = layout.find_layer(LAYERS[name], datatype)
            if index is not None:
                own.insert(design.shapes(index))
        # A block shape that touches the level's own metal is left out, since the copy would join it to the ground net.
        touching = region.interacting(own).count()
        region = region.not_interacting(own)
        # A special wire of odd width and odd length can't be saved, so each block shape's edges go out to the
        # next even nanometre: at most 1 nm on a side.
        boxes = [pya.Box(box.left - box.left % 2, box.bottom - box.bottom % 2, box.right + box.right % 2,
                         box.top + box.top % 2) for box in rectangles(region)]
        counts.append(f"block {label} {name} {len(boxes)}")
        print(f"fill_shapes: {label} {name}: {len(boxes)} shapes, {touching} touching the level's own metal left out")
        for box in boxes:
            rows.append(f"block {label} {name} {box.left} {box.bottom} {box.right} {box.top}")

with open(out_file, "w") as out:
    out.write("\n".join(rows) + "\n")
with open(count_file, "w") as out:
    out.write("\n".join(counts) + "\n")
for line in counts:
    print(f"fill_shapes: {line}")
print(f"fill_shapes: wrote {len(rows)} shapes to {out_file}")
