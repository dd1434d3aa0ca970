import sys

import pya

input_file = globals()["input"]
output_file = globals()["output"]
top_name = globals()["top_name"]

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{input_file} has no cell {top_name}")
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


# area inside the seal ring
# The seal ring's Activ and pSD rings end at the inner edge of EdgeSeal, so the fill stays 1.1 um inside it.
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    sys.exit(f"{input_file} has no seal ring on {EDGE_SEAL}")
inside = seal.holes()
die = inside.bbox()
inside.size(-microns(1.1))

# keep-out around cells
# Every cell with a front-end layer, filler cells too, is kept out by its bounding box, which holds the outline and the NWell
# and implant overhangs, widened by 1.1 um, the largest fill spacing to Activ, GatPoly, Cont, pSD and NWell.
# Vias and bond pads hold only metal, so the fill merely stays off them: a margin round the power ring's via arrays would
# take most of the room beside the core.
front_end = [layout.find_layer(*pair) for pair in FRONT_END]
front_end = [index for index in front_end if index is not None]
has_front_end = {}
keep_out = pya.Region()
metal_only = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in has_front_end:
        has_front_end[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in front_end)
    box = instance.bbox()
    if die.inside(box):
        continue
    if has_front_end[cell.cell_index()]:
        keep_out.insert(box)
    else:
        metal_only.insert(box)
keep_out.merge()
keep_out.size(microns(1.1))
free = inside - keep_out - metal_only

# fill tiles
# Activ squares of 4.58 um and GatPoly squares of 4.2 um on a 5 um pitch leave exactly the 0.42 and 0.8 um fill spacings
# between abutting tiles. Pairs of one of each go first, then single tiles at shifted origins take the strips left over,
# and 2.5 um Activ tiles take what remains.
activ = layout.layer(*ACTIV_FILL)
gatpoly = layout.layer(*GATPOLY_FILL)
pitch = microns(5.0)
small = pitch // 2
activ_box = pya.Box(microns(0.21), microns(0.21), pitch - microns(0.21), pitch - microns(0.21))
gatpoly_box = pya.Box(microns(0.4), microns(0.4), pitch - microns(0.4), pitch - microns(0.4))

pair_cell = layout.create_cell("rocs_fill_pair")
pair_cell.shapes(activ).insert(activ_box)
pair_cell.shapes(gatpoly).insert(gatpoly_box.moved(pitch, 0))
activ_cell = layout.create_cell("rocs_fill_activ")
activ_cell.shapes(activ).insert(activ_box)
gatpoly_cell = layout.create_cell("rocs_fill_gatpoly")
gatpoly_cell.shapes(gatpoly).insert(gatpoly_box)
small_cell = layout.create_cell("rocs_fill_small")
small_cell.shapes(activ).insert(pya.Box(microns(0.21), microns(0.21), small - microns(0.21), small - microns(0.21)))

scratch = layout.create_cell("rocs_fill_scratch")
origin = pya.Point(die.left, die.bottom)
passes = [
    (pair_cell, 2 * pitch, pitch, 0),
    (gatpoly_cell, pitch, pitch, 0),
    (activ_cell, pitch, pitch, pitch // 2),
    (activ_cell, pitch, pitch, pitch // 4),
    (activ_cell, pitch, pitch, 3 * pitch // 4),
    (small_cell, small, small, 0),
    (small_cell, small, small, small // 2),
]
remaining = free
for cell, width, height, offset in passes:
    parts = pya.Region()
    untouched = pya.Region()
    scratch.fill_region(remaining, cell.cell_index(), pya.Box(0, 0, width, height), origin + pya.Vector(offset, offset), parts, pya.Vector(), untouched)
    remaining = parts + untouched

# flat shapes in the top cell
# The decks hold every cell of the stream to the database, so the fill cells are flattened away.
scratch.flatten(True)
if layout.cell("rocs_fill_pair") is not None:
    sys.exit("fill cells left after flattening")
activ_fill = pya.Region(scratch.shapes(activ))
gatpoly_fill = pya.Region(scratch.shapes(gatpoly))
top.shapes(activ).insert(activ_fill)
top.shapes(gatpoly).insert(gatpoly_fill)
layout.delete_cell(scratch.cell_index())

square = dbu * dbu / 1e6
print(f"free {free.area() * square:.3f} mm2 inside the seal ring of {inside.area() * square:.3f} mm2")
print(f"Activ fill {activ_fill.area() * square:.4f} mm2, GatPoly fill {gatpoly_fill.area() * square:.4f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
