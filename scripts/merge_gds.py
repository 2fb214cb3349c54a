"""Stream a routed DEF to GDS with the layouts of its cells, in KLayout batch mode."""
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# every macro is taken from a GDS file, never drawn from its LEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.pin_property_name = "pin"

layout = pya.Layout()
layout.read(def_file, options)
if layout.top_cells()[0:1] == []:
    fail(f"{def_file} gave no cell")
design = layout.top_cells()[0]
print(f"merge_gds: {design.name} from {def_file}")

# a label on every pin shape
# The reader labels a pin once, on one shape of its port, and the grid's supply pins hold all the strap ends of a
# net in one port. Each strap end is a pin of its own to the parent, so each gets its pin's name.
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
added = 0
for name, index in layers.items():
    if ".PIN" not in name or design.shapes(index).is_empty():
        continue
    label_layer = layers.get(name.split(".")[0] + ".LABEL")
    if label_layer is None:
        fail(f"no label layer beside {name}")
    labels = [(shape.text_string, shape.text_pos) for shape in design.shapes(label_layer).each() if shape.is_text()]
    for shape in design.shapes(index).each():
        pin = shape.property("pin")
        if pin is None:
            fail(f"a shape on {name} carries no pin name")
        box = shape.bbox()
        if not any(text == pin and box.contains(position) for text, position in labels):
            design.shapes(label_layer).insert(pya.Text(pin, pya.Trans(box.center() - pya.Point(0, 0))))
            added += 1
        kept = [[key, value] for key, value in layout.properties(shape.prop_id) if key != "pin"]
        shape.prop_id = layout.properties_id(kept) if kept else 0
print(f"merge_gds: labelled {added} more pin shapes")

# A GDS fills the cells that the DEF left empty. A cell filled earlier keeps its first layout, so a block's
# GDS, read before the kit's, keeps its own copy of every cell inside it.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, merge)
    print(f"merge_gds: read {path}")

# cells of the libraries that the design does not use
used = set(design.called_cells()) | {design.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# a cell still left as the DEF made it is a macro that no GDS held
# Some of the kit's SRAM cells are empty in its own GDS, so emptiness alone is no fault.
missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

layout.write(out_file)
print(f"merge_gds: wrote {out_file}, {len(used)} cells")
