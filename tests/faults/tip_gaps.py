# Deliberate test bug: three pairs of wires on adjacent tracks whose tips are 20 nm apart, on M5, M7 and M4
# Run as: python3 tests/faults/tip_gaps.py OUT_GDS [GAP_NM] [INTO_GDS], which adds the pairs beside INTO_GDS's die

import sys

import klayout.db as db

target = sys.argv[1]
gap = float(sys.argv[2]) / 1000 if len(sys.argv) > 2 else 0.020

layout = db.Layout()
if len(sys.argv) > 3:
    layout.read(sys.argv[3])
    top = layout.top_cell()
    x, y = top.dbbox().right + 2.0, top.dbbox().bottom
else:
    layout.dbu = 0.001
    top = layout.create_cell("binner")
    x, y = 0.0, 0.0


def wire(layer, left, bottom, right, upper):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x + left, y + bottom, x + right, y + upper))


# The M4 pair is the same case turned horizontal, which the kit's deck already flags
wire(50, 0, 0, 0.024, 0.480)
wire(50, 0.048, 0.480 + gap, 0.072, 0.960)
wire(70, 0, 2.000, 0.032, 2.480)
wire(70, 0.064, 2.480 + gap, 0.096, 2.960)
wire(40, 0, 4.008, 0.480, 4.032)
wire(40, 0.480 + gap, 4.056, 0.960, 4.080)
layout.write(target)
