"""Writes the test layouts of the GDS antenna check (scripts/antenna_gds.py) in the kit's layer numbers.

good: a gate whose net runs 200 um on Metal4, with a protection diode joined on Metal1 -> no fault
bad:  the same gate and wire without a diode -> Metal4 fault; and the same with a diode that joins
      the net only through Metal5, which the kit's own antenna deck counts as protection and the
      check must not -> Metal4 fault

Each gate is 0.2 x 0.5 um (0.1 um2), the Metal4 wire 200 x 0.2 um (40 um2): a ratio of 400 against
the kit's limit of 200. Generated at test time; no layout file is kept in the repository.

usage: python3 make_case.py good|bad OUT.gds
"""
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
    "Via4": (66, 0), "Metal5": (67, 0),
}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """Metal1 up to the layer 'top' at (x, y), a 0.19 um cut and a 0.4 um landing on each level."""
    for layer in STACK[: STACK.index(top) + 1]:
        half = 0.095 if layer.startswith("Via") else 0.2
        box(cell, layout, layer, x - half, y - half, x + half, y + half)


def gate_with_wire(cell, layout, y):
    """A transistor whose gate is contacted on a poly pad and wired up to a 200 um Metal4 strip."""
    box(cell, layout, "Activ", 0.0, y, 1.0, y + 0.5)
    box(cell, layout, "GatPoly", 0.4, y - 0.3, 0.6, y + 1.2)
    box(cell, layout, "GatPoly", 0.3, y + 0.8, 0.7, y + 1.2)
    box(cell, layout, "Cont", 0.42, y + 0.92, 0.58, y + 1.08)
    stack(cell, layout, 0.5, y + 1.0, "Metal4")
    box(cell, layout, "Metal4", 0.4, y + 0.9, 200.4, y + 1.1)


def diode(cell, layout, x, y):
    """An n+ diffusion of 0.5 x 0.5 um with a contact and a Metal1 landing."""
    box(cell, layout, "Activ", x - 0.25, y - 0.25, x + 0.25, y + 0.25)
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, "Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("good", "bad"):
        sys.exit(__doc__)
    kind, out = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    if kind == "good":
        gate_with_wire(top, layout, 0.0)
        diode(top, layout, 2.0, 1.0)
        box(top, layout, "Metal1", 0.3, 0.9, 2.0, 1.1)
    else:
        gate_with_wire(top, layout, 0.0)
        gate_with_wire(top, layout, 50.0)
        diode(top, layout, 202.0, 46.0)
        stack(top, layout, 202.0, 46.0, "Metal5")
        stack(top, layout, 200.2, 51.0, "Metal5")
        box(top, layout, "Metal5", 199.8, 45.8, 202.2, 51.2)
    layout.write(out)


if __name__ == "__main__":
    main()
