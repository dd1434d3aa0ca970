import math
import sys
import time

import pya

input_file = globals()["input"]
output_file = globals()["output"]
top_name = globals()["top_name"]

METALS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
DRAWING, PIN, FILLER, NO_FILL, SLIT = 0, 2, 22, 23, 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
EDGE_SEAL = (39, 0)
CHIP_BOUNDARIES = [(189, 0), (39, 4)]

# the kit's rules for Metal2 to Metal5 fill
WINDOW = 800.0
WINDOW_STEP = 400.0
MINIMUM_DENSITY = 0.25
MAXIMUM_DENSITY = 0.75
MAXIMUM_GLOBAL_DENSITY = 0.60
SQUARE = 1.0
FILL_SPACE = 0.42
TRANS_SPACE = 1.0

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{input_file} has no cell {top_name}")
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def shapes(pair):
    region = pya.Region()
    index = layout.find_layer(*pair)
    if index is not None:
        region.insert(top.begin_shapes_rec(index))
    return region


# density windows
# The windows are laid out as the kit's density deck lays them out: from the lower left of the chip boundary at half a
# window's pitch, with one more row and column flush with the top and right edges where the pitch does not reach them.
chip = pya.Region()
for pair in CHIP_BOUNDARIES:
    chip = shapes(pair)
    if not chip.is_empty():
        break
if chip.is_empty():
    sys.exit(f"{input_file} has neither a prBoundary nor an EdgeSeal boundary")
bounds = chip.bbox()
size = microns(WINDOW)
step = microns(WINDOW_STEP)


def window_starts(low, high):
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(low + max(high - low - size, 0))
    return starts


columns = window_starts(bounds.left, bounds.right)
rows = window_starts(bounds.bottom, bounds.top)
windows = [pya.Box(x, y, min(x + size, bounds.right), min(y + size, bounds.top)) for x in columns for y in rows]

# Coverage is summed over tiles whose edges fall on every window edge, so that each window is an exact set of tiles.
tile = math.gcd(step, *[start - bounds.left for start in columns], *[start - bounds.bottom for start in rows])
if tile < microns(4.0):
    sys.exit(f"density windows share no tile of 4 um or more ({tile * dbu:.3f} um)")
tile_columns = -(-bounds.width() // tile)
tile_rows = -(-bounds.height() // tile)


class AreaReceiver(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile_box, result, dbu, clip):
        self.areas[(ix, iy)] = result


def coverage(number):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 3
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_origin(bounds.left * dbu, bounds.bottom * dbu)
    processor.tiles(tile_columns, tile_rows)
    for name, datatype in [("drawing", DRAWING), ("filler", FILLER), ("slit", SLIT)]:
        processor.input(name, layout, top.cell_index(), layout.layer(number, datatype))
    receiver = AreaReceiver()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (((drawing + filler) - slit) & _tile).area)")
    processor.execute(f"coverage of {number}/{DRAWING} and {number}/{FILLER}")
    return receiver.areas


def densities(areas):
    result = []
    for window in windows:
        first_column = (window.left - bounds.left) // tile
        first_row = (window.bottom - bounds.bottom) // tile
        metal = sum(areas.get((ix, iy), 0)
                    for ix in range(first_column, -(-(window.right - bounds.left) // tile))
                    for iy in range(first_row, -(-(window.top - bounds.bottom) // tile)))
        result.append(metal / (chip & pya.Region(window)).area())
    return result


def summary(areas, name, stage):
    values = densities(areas)
    low = [(window, value) for window, value in zip(windows, values) if value < MINIMUM_DENSITY]
    overall = sum(areas.values()) / chip.area()
    print(f"{name} {stage}: global {100 * overall:.2f}%, windows {100 * min(values):.2f}% to {100 * max(values):.2f}%,"
          f" {len(low)} under {100 * MINIMUM_DENSITY:.0f}%", flush=True)
    return values, overall


# room for fill
# The kit's metal fill keeps 0.42 um from metal and fill, 1 um from TRANS, and stays off TRANS, NoMetFiller and the
# layer's nofill and slit shapes. Pins are kept out as well, since the deck reads them as metal.
seal = shapes(EDGE_SEAL)
if seal.is_empty():
    sys.exit(f"{input_file} has no seal ring on {EDGE_SEAL}")
inside = seal.holes()

square = pya.Box(0, 0, microns(SQUARE), microns(SQUARE))
space = microns(FILL_SPACE)
fill_tile = microns(50.0)

# Each pass lays squares on a lattice fixed to the layout origin, as the kit's own pattern is, so every square lies on
# the 5 nm grid. The 1.5 um lattice takes the channels of the kit's 3 um and 6 um Metal3 to Metal5 pattern. The
# 1.42 um lattices at four diagonal offsets then take the strips beside the wiring, since a strip of 1.36 um or more
# always holds one of them.
lattices = [(1.5, 0.0)] + [(SQUARE + FILL_SPACE, offset) for offset in (0.0, 0.355, 0.71, 1.065)]


class FillReceiver(pya.TileOutputReceiver):
    def __init__(self, number):
        self.squares = pya.Region()
        self.scratch_layout = pya.Layout()
        self.scratch_layout.dbu = dbu
        self.filler = self.scratch_layout.layer(number, FILLER)
        self.piece = self.scratch_layout.create_cell("piece")
        self.piece.shapes(self.filler).insert(square)
        self.scratch = self.scratch_layout.create_cell("scratch")

    # A region built on a shape iterator reads the cell when it is used, so the squares are copied out before the
    # cell is cleared.
    def put(self, ix, iy, tile_box, result, dbu, clip):
        room = result.dup()
        for pitch, offset in lattices:
            if room.is_empty():
                break
            origin = pya.Point(microns(offset), microns(offset))
            self.scratch.fill_region(room, self.piece.cell_index(), square, pya.Vector(microns(pitch), 0),
                                     pya.Vector(0, microns(pitch)), origin, pya.Region(), pya.Vector(), pya.Region())
            placed = pya.Region()
            placed.insert(self.scratch.begin_shapes_rec(self.filler))
            self.scratch.clear_insts()
            room -= placed.sized(space)
            self.squares += placed


failed = []
for name, number in METALS:
    values, overall = summary(coverage(number), name, "before")
    need = pya.Region()
    for window, value in zip(windows, values):
        if value < MINIMUM_DENSITY:
            need.insert(window)
    need.merge()
    need &= inside
    if need.is_empty():
        continue

    # Each tile's room ends 0.21 um inside the tile, so that squares of neighbouring tiles keep the fill spacing
    # however the tiles are run.
    area = need.bbox()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 3
    processor.tile_size(fill_tile * dbu, fill_tile * dbu)
    processor.tile_origin(area.left * dbu, area.bottom * dbu)
    processor.tiles(-(-area.width() // fill_tile), -(-area.height() // fill_tile))
    processor.tile_border(2 * microns(TRANS_SPACE) * dbu, 2 * microns(TRANS_SPACE) * dbu)
    processor.input("need", need)
    for input_name, pair in [("drawing", (number, DRAWING)), ("pin", (number, PIN)), ("filler", (number, FILLER)),
                             ("nofill", (number, NO_FILL)), ("slit", (number, SLIT)), ("trans", TRANS),
                             ("blocked", NO_METAL_FILLER)]:
        processor.input(input_name, layout, top.cell_index(), layout.layer(*pair))
    processor.var("space", space)
    processor.var("edge", space // 2)
    processor.var("trans_space", microns(TRANS_SPACE))
    receiver = FillReceiver(number)
    processor.output("rooms", receiver)
    processor.queue("var room = need & _tile.sized(-edge); "
                    "room.is_empty ? nil : _output(rooms, room - (drawing + pin + filler).sized(space)"
                    " - trans.sized(trans_space) - trans - nofill - slit - blocked, false)")
    processor.execute(f"fill of {number}/{FILLER}")

    squares = receiver.squares
    top.shapes(layout.layer(number, FILLER)).insert(squares)
    print(f"{name}: {squares.count()} squares, {squares.area() * dbu * dbu:.0f} um2, {time.time() - start:.0f} s",
          flush=True)

    values, overall = summary(coverage(number), name, "after")
    if min(values) < MINIMUM_DENSITY or max(values) > MAXIMUM_DENSITY or overall > MAXIMUM_GLOBAL_DENSITY:
        failed.append(name)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)

if failed:
    sys.exit(f"metal density out of range after fill on {', '.join(failed)}")
