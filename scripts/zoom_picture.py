#!/usr/bin/env python3
# Picture of a small area of a GDS: gates, M1, cell outlines and rows, or the layers given
# Run as: $PYTHON_EXE scripts/zoom_picture.py GDS OUT_PNG LEFT BOTTOM RIGHT TOP (um) [LAYER/DATATYPE,...]

import sys

import klayout.db as db
import klayout.lay as lay

SHOWN = [(7, 0), (19, 0), (100, 0), (235, 0)]

gds, out = sys.argv[1], sys.argv[2]
left, bottom, right, top = map(float, sys.argv[3:7])
if len(sys.argv) > 7:
    SHOWN = [tuple(int(part) for part in layer.split("/")) for layer in sys.argv[7].split(",")]

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_box(db.DBox(left, bottom, right, top))
view.save_image(out, 900, round(900 * (top - bottom) / (right - left)))
