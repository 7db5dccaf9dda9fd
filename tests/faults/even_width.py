# Deliberate test bug: an M5 pin shape, 240 nm long as the corner pins are, drawn at twice its minimum width, which M5.W.3 forbids
# Run as: python3 tests/faults/even_width.py OUT_GDS [WIDTH_NM], where 24 nm draws it at the minimum instead

import sys

import klayout.db as db

width = float(sys.argv[2]) / 1000 if len(sys.argv) > 2 else 0.048

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("binner")
top.shapes(layout.layer(50, 0)).insert(db.DBox(3.180 - width / 2, 0, 3.180 + width / 2, 0.240))
layout.write(sys.argv[1])
