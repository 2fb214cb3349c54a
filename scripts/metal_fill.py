"""Metal fill of a merged layout, in KLayout batch mode."""
import sys

import pya

# drawn layer, fill boxes (width, height) largest first, gap between boxes, space to drawn metal
# The kit's rules want fill boxes of 1 to 5 um (5 to 10 um on the top metals), 0.42 um apart and 0.42 um from drawn
# metal (3 um on the top metals). Metal2 and Metal3 take boxes down to 1 um with gaps of 0.45 um, because the
# memories' own wiring and the routing leave few wide gaps there. The other layers reach their density with boxes of
# 2 um and more and gaps of 0.6 um, which keeps them further from the maximum.
LARGE = ((5.0, 2.0), (2.0, 5.0), (2.0, 2.0))
SMALL = LARGE + ((2.0, 1.0), (1.0, 2.0), (1.0, 1.0))
TOP = ((10.0, 5.0), (5.0, 10.0), (5.0, 5.0))
RULES = {
    "Metal1": ((8, 0), LARGE, 0.6, 0.45),
    "Metal2": ((10, 0), SMALL, 0.45, 0.45),
    "Metal3": ((30, 0), SMALL, 0.45, 0.45),
    "Metal4": ((50, 0), LARGE, 0.6, 0.45),
    "Metal5": ((67, 0), LARGE, 0.6, 0.45),
    "TopMetal1": ((126, 0), TOP, 3.0, 3.1),
    "TopMetal2": ((134, 0), TOP, 3.0, 3.1),
}
FILL_DATATYPE = 22
NO_FILL_DATATYPE = 23
TRANS = (26, 0)
TRANS_SPACE = 1.0


def fail(message):
    print(f"metal_fill: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(in_file)
if len(layout.top_cells()) != 1:
    fail(f"{in_file} has {len(layout.top_cells())} top cells")
design = layout.top_cells()[0]
dbu = layout.dbu
die = design.bbox()
print(f"metal_fill: {design.name} from {in_file}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# macros and blocks keep their own layers to themselves
blocks = set(block_cells.split())
block_indexes = {cell.cell_index() for cell in layout.each_cell()
                 if cell.name in blocks and cell.cell_index() != design.cell_index()}
block_instances = [instance for instance in design.each_inst() if instance.cell_index in block_indexes]

# Metal1 fill stays inside the rows, which the abstract's Metal1 obstruction covers
rows = pya.Box()
for instance in design.each_inst():
    if instance.cell_index not in block_indexes:
        rows += instance.bbox()


def microns(value):
    return int(round(value / dbu))


def drawn(layer):
    """Drawn shapes of a layer, flattened, with blocks taken as their outlines on the layers that they use."""
    region = pya.Region()
    index = layout.find_layer(*layer)
    if index is None:
        return region, []
    shapes = pya.RecursiveShapeIterator(layout, design, index)
    shapes.unselect_cells(list(block_indexes))
    region.insert(shapes)
    outlines = [instance.bbox() for instance in block_instances
                if not layout.cell(instance.cell_index).bbox_per_layer(index).empty()]
    return region, outlines


def fill_boxes(area, sizes, gap, least_space):
    """Fill boxes, the largest first, each where it lies wholly inside the area, on a grid that each polygon of the
    area places for itself."""
    holder_layout = pya.Layout()
    holder_layout.dbu = dbu
    holder = holder_layout.create_cell("fill")
    box_layer = holder_layout.layer(1, 0)
    remaining = area
    for width, height in sizes:
        box = pya.Box(0, 0, microns(width), microns(height))
        cell = holder_layout.create_cell(f"box_{width}_{height}")
        cell.shapes(box_layer).insert(box)
        rest = pya.Region()
        holder.fill_region(remaining, cell.cell_index(), box, pya.Vector(microns(width + gap), 0),
                           pya.Vector(0, microns(height + gap)), None, rest, pya.Vector(microns(gap), microns(gap)), None)
        remaining = rest
    boxes = pya.Region()
    boxes.insert(pya.RecursiveShapeIterator(holder_layout, holder, box_layer))

    # Neighbouring polygons of the area can meet at a corner, where their grids put boxes closer than the gap. Both
    # boxes of such a pair are dropped.
    boxes.merged_semantics = False
    close = boxes.space_check(microns(least_space), False, pya.Region.Euclidian)
    return boxes.not_interacting(close.polygons(1)), close.count()


trans_index = layout.find_layer(*TRANS)
trans = pya.Region(pya.RecursiveShapeIterator(layout, design, trans_index)) if trans_index is not None else pya.Region()
report = []
densities = {}
for name in layers.split():
    if name not in RULES:
        fail(f"no fill rules for {name}")
    layer, sizes, gap, space = RULES[name]
    least_space = 3.0 if name.startswith("Top") else 0.42
    metal, outlines = drawn(layer)
    frame = rows if name == "Metal1" else die
    area = pya.Region(frame.enlarged(-microns(space), -microns(space)))
    keep_out = metal.sized(microns(space))
    for outline in outlines:
        keep_out.insert(outline.enlarged(microns(space), microns(space)))
    no_fill = layout.find_layer(layer[0], NO_FILL_DATATYPE)
    if no_fill is not None:
        keep_out += pya.Region(pya.RecursiveShapeIterator(layout, design, no_fill)).sized(microns(space))
    if name.startswith("Metal"):
        keep_out += trans.sized(microns(TRANS_SPACE))
    area -= keep_out
    fill, dropped = fill_boxes(area, sizes, gap, least_space)
    target = layout.layer(layer[0], FILL_DATATYPE)
    design.shapes(target).insert(fill)

    # coverage of drawn metal and fill over the die, with each block at its own density
    covered = (metal + fill).merged()
    area = covered.area()
    for instance in block_instances:
        if layout.cell(instance.cell_index).bbox_per_layer(layout.find_layer(*layer) or 0).empty():
            continue
        key = (instance.cell_index, name)
        if key not in densities:
            cell = layout.cell(instance.cell_index)
            inside = pya.Region()
            for datatype in (layer[1], FILL_DATATYPE):
                index = layout.find_layer(layer[0], datatype)
                if index is not None:
                    inside += pya.Region(pya.RecursiveShapeIterator(layout, cell, index))
            densities[key] = inside.merged().area() / cell.bbox().area()
        area -= (covered & pya.Region(instance.bbox())).area()
        area += densities[key] * instance.bbox().area()
    whole = area / die.area()
    report.append(f"{name} fill boxes {fill.count()}, {dropped} pairs closer than {least_space} um dropped, "
                  f"metal and fill {whole * 100:.1f}% of the die")
    print(f"metal_fill: {report[-1]}")

layout.write(out_file)
print(f"metal_fill: wrote {out_file}")
