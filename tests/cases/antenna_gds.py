"""Small GDS layouts for the GDS antenna check: one gate with a long Metal2 wire on its input."""

import sys

import klayout.db as db

# layer, datatype of the kit's drawing layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

# wire length and the gate's width (um): 0.13 x 0.5 um of gate and 0.2 x 80 um of Metal2 give a ratio near 250
WIRE = 80.0
GATE_WIDTH = 0.5


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, cuts):
    """Metal1 and the given cuts (Via1, Via2) with their landing pads around (x, y)."""
    for layer in [METAL1] + [METAL2, METAL3][:len(cuts)]:
        box(cell, layout, layer, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for cut in cuts:
        box(cell, layout, cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def layout_case(kind):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # transistor: poly across the active area, contacted on the field
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, GATE_WIDTH)
    box(top, layout, GATPOLY, 0.435, -0.2, 0.565, 1.2)
    box(top, layout, GATPOLY, 0.3, 1.0, 0.7, 1.4)
    box(top, layout, CONT, 0.42, 1.12, 0.58, 1.28)
    via_stack(top, layout, 0.5, 1.2, [VIA1])

    # long wire on the gate
    box(top, layout, METAL2, 0.4, 1.1, 0.6, 1.1 + WIRE)

    if kind == "diode_metal1":
        # diode joined on Metal1, next to the gate
        box(top, layout, ACTIV, 2.0, 1.0, 2.6, 1.6)
        box(top, layout, CONT, 2.22, 1.22, 2.38, 1.38)
        box(top, layout, METAL1, 0.3, 1.0, 2.6, 1.4)
    elif kind == "diode_metal3":
        # the same diode, joined to the wire's far end through Metal3 only
        end = 1.1 + WIRE
        box(top, layout, ACTIV, 4.0, end - 0.3, 4.6, end + 0.3)
        box(top, layout, CONT, 4.22, end - 0.08, 4.38, end + 0.08)
        via_stack(top, layout, 4.3, end, [VIA1, VIA2])
        via_stack(top, layout, 0.5, end - 0.2, [VIA1, VIA2])
        box(top, layout, METAL3, 0.3, end - 0.4, 4.5, end)
    elif kind != "long_wire":
        raise ValueError(kind)
    return layout


if __name__ == "__main__":
    layout_case(sys.argv[1]).write(sys.argv[2])
