"""Metal fill of a merged layout, in KLayout batch mode."""
import sys

import pya

# drawn layer, fill boxes (width, height) largest first, gap between boxes, space to drawn metal
# The kit's rules want fill boxes of 1 to 5 um (5 to 10 um on the top metals), 0.42 um apart and 0.42 um from drawn
# metal (3 um on the top metals). Metal2 to Metal4 take boxes down to 1 um with gaps of 0.45 um, because the
# memories' own wiring and the routing leave few wide gaps there, and on Metal4 the clock guard of the layers next to
# it takes more (35.1% of the ECO top with the large boxes). The other layers reach their density with boxes of 2 um
# and more and gaps of 0.6 um, which keeps them further from the maximum.
LARGE = ((5.0, 2.0), (2.0, 5.0), (2.0, 2.0))
SMALL = LARGE + ((2.0, 1.0), (1.0, 2.0), (1.0, 1.0))
TOP = ((10.0, 5.0), (5.0, 10.0), (5.0, 5.0))
RULES = {
    "Metal1": ((8, 0), LARGE, 0.6, 0.45),
    "Metal2": ((10, 0), SMALL, 0.45, 0.45),
    "Metal3": ((30, 0), SMALL, 0.45, 0.45),
    "Metal4": ((50, 0), SMALL, 0.45, 0.45),
    "Metal5": ((67, 0), LARGE, 0.6, 0.45),
    "TopMetal1": ((126, 0), TOP, 3.0, 3.1),
    "TopMetal2": ((134, 0), TOP, 3.0, 3.1),
}
# Each layer is filled to the kit's minimum global density with a margin, not to all that fits: the space to drawn
# metal grows, in steps, while the layer stays above that. Guarded nets (every clock net and the nets of the paths
# with the least setup slack, from the level's guard file) keep the fill GUARD_SAME um away on their own layer and
# GUARD_ADJACENT um away on the layers next above and below, from the layer GUARD_FROM up (specification, section
# Metal fill). Metal1, whose
# density is the cells' own and which carries few wires, keeps its base space.
MIN_DENSITY = {"Metal1": 35.0, "Metal2": 35.0, "Metal3": 35.0, "Metal4": 35.0, "Metal5": 35.0,
               "TopMetal1": 25.0, "TopMetal2": 25.0}
MIN_DENSITY = {name: value / 100.0 for name, value in MIN_DENSITY.items()}
DENSITY_MARGIN = 0.03
WIDER_SPACES = {False: (0.6, 0.8, 1.0, 1.25, 1.5, 2.0, 2.5, 3.0), True: (4.0, 5.0, 6.0, 8.0, 10.0)}
GUARD_SAME = {"clock": 1.0, "critical": 2.0}
GUARD_ADJACENT = {"clock": 1.0, "critical": 1.0}
# Clock nets are guarded where the trees run, from Metal3 up; on Metal2 they are the leaves' short stubs, and a
# guard there cost 0.7 points of the slice's Metal2 density, which already misses the global rule. Fill over and
# under a clock wire took most of the trees' added capacitance (3.1 pF of the top's clock nets with the guard on
# their own layer alone), so fill from Metal4 up keeps off the clock wires of the layers next to it too. Metal3 fill
# is left under them in the slice: kept off the Metal2 stubs and the Metal4 wires, the slice's Metal3 fell from 35.7%
# to 34.2% and, off the Metal4 wires alone, to 34.8%, both under the kit's global minimum of 35%. A level whose Metal3
# keeps its density sets clock_above_from=Metal3, so that its Metal3 fill keeps off the Metal4 clock wires alone.
GUARD_FROM = {"clock": "Metal3", "critical": "Metal1"}
ADJACENT_FROM = {"clock": "Metal4", "critical": "Metal1"}
ABOVE_FROM = {"clock": globals().get("clock_above_from", "") or "Metal4", "critical": "Metal1"}
ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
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


def read_guard(path):
    """Wire shapes of the guarded nets by layer, from the guard file of the routed level."""
    shapes = {}
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 7 and words[0] == "guard" and words[1] in GUARD_SAME:
                shapes.setdefault((words[1], words[2]), pya.Region()).insert(pya.Box(*(int(word) for word in words[3:])))
            elif words[:1] in (["nets"], ["paths"]) or words == ["done"]:
                done = done or words == ["done"]
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not done:
        fail(f"{path} ends before its last line")
    return shapes


guard_path = globals().get("guard_file", "")
guard = read_guard(guard_path) if guard_path else {}
if guard_path:
    print(f"metal_fill: guarded wires from {guard_path}: "
          + ", ".join(f"{kind} {name} {region.count()}" for (kind, name), region in sorted(guard.items())))


def density(metal, fill, name, layer):
    """Coverage of drawn metal and fill over the die, with each block at its own density."""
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
    return area / die.area()


def fill_layer(name, space):
    """Fill boxes of a layer at a space to drawn metal, with the guarded nets' keep-out; their density."""
    layer, sizes, gap, _ = RULES[name]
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
    position = ORDER.index(name)
    for kind in GUARD_SAME:
        if position < ORDER.index(GUARD_FROM[kind]):
            continue
        if (kind, name) in guard:
            keep_out += guard[(kind, name)].sized(microns(max(space, GUARD_SAME[kind])))
        if GUARD_ADJACENT[kind] is None:
            continue
        neighbours = []
        if position >= ORDER.index(ADJACENT_FROM[kind]):
            neighbours += ORDER[max(0, position - 1):position]
        if position >= ORDER.index(ABOVE_FROM[kind]):
            neighbours += ORDER[position + 1:position + 2]
        for neighbour in neighbours:
            if (kind, neighbour) in guard:
                keep_out += guard[(kind, neighbour)].sized(microns(GUARD_ADJACENT[kind]))
    area -= keep_out
    fill, dropped = fill_boxes(area, sizes, gap, least_space)
    return fill, dropped, least_space, density(metal, fill, name, layer)


report = []
densities = {}
for name in layers.split():
    if name not in RULES:
        fail(f"no fill rules for {name}")
    layer, _, _, space = RULES[name]
    target = MIN_DENSITY[name] + DENSITY_MARGIN

    # the widest space to drawn metal whose fill still reaches the target; the base space where none does
    chosen = (space,) + fill_layer(name, space)
    spaces = [candidate for candidate in WIDER_SPACES[name.startswith("Top")] if candidate > space]
    if name == "Metal1":
        spaces = []
    low, high = 0, len(spaces) - 1
    while chosen[4] > target and low <= high:
        middle = (low + high) // 2
        trial = (spaces[middle],) + fill_layer(name, spaces[middle])
        print(f"metal_fill: {name} at {spaces[middle]} um from drawn metal: {trial[4] * 100:.1f}%")
        if trial[4] >= target:
            chosen = trial
            low = middle + 1
        else:
            high = middle - 1
    used_space, fill, dropped, least_space, whole = chosen
    design.shapes(layout.layer(layer[0], FILL_DATATYPE)).insert(fill)
    report.append(f"{name} fill boxes {fill.count()} at {used_space} um from drawn metal, {dropped} pairs closer than "
                  f"{least_space} um dropped, metal and fill {whole * 100:.1f}% of the die (target {target * 100:.0f}%)")
    print(f"metal_fill: {report[-1]}")

layout.write(out_file)
print(f"metal_fill: wrote {out_file}")
