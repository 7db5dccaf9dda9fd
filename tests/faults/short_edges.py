# Deliberate test bug: short edges too close on M2, M3, M6 and M8, one case per corrected rule kind
# Run as: python3 tests/faults/short_edges.py OUT_GDS [fault|limit]; at limit every gap is at the rule's value

import sys

import klayout.db as db

target = sys.argv[1]
at_limit = len(sys.argv) > 2 and sys.argv[2] == "limit"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("binner")


def box(layer, left, bottom, right, upper):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(left, bottom, right, upper))


# M2 (horizontal, 18 nm): two line ends facing on one track, M2.S.4-5 at 31 nm
gap = 31 if at_limit else 20
box(20, -360, 0, 0, 18)
box(20, gap, 0, gap + 360, 18)

# M3 (vertical, 18 nm): a line end facing the side of a crossing M3 wire, M3.S.2 at 25 nm
gap = 25 if at_limit else 20
box(30, 2000, -360, 2018, 0)
box(30, 2000 - 180, gap, 2000 + 180, gap + 18)

# M6 (horizontal, 32 nm, 64 nm pitch): wires on adjacent tracks overlapping by a short run, M6.S.5 at 44 nm
run = 44 if at_limit else 20
box(60, 4000, 0, 4640, 32)
box(60, 4000 - 640 + run, 64, 4000 + run, 96)

# M8 (horizontal, 40 nm): a line end facing the side of a crossing M8 wire, M8.S.2 at 43 nm
gap = 43 if at_limit else 30
box(80, 8000 - 2000, 0, 8000, 40)
box(80, 8000 + gap, -1000, 8000 + gap + 40, 1000)

layout.write(target)
