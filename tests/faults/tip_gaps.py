# Deliberate test bug: pairs of wires on adjacent tracks whose tips are 20 nm apart, on M5, M7 and M4, alone
# and with a wire on each outer track running past the pair (flanked)
# Run as: python3 tests/faults/tip_gaps.py OUT_GDS [GAP_NM] [INTO_GDS] [PAIRS], which adds the pairs beside
# INTO_GDS's die, or draws them in a new layout when INTO_GDS is '-' or not given. PAIRS is 'all' (the
# default), 'alone', 'flanked_m4' or 'flanked_m5'.

import sys

import klayout.db as db

PAIRS = ("all", "alone", "flanked_m4", "flanked_m5")

target = sys.argv[1]
gap = float(sys.argv[2]) / 1000 if len(sys.argv) > 2 else 0.020
into = sys.argv[3] if len(sys.argv) > 3 else "-"
pairs = sys.argv[4] if len(sys.argv) > 4 else "all"
if pairs not in PAIRS:
    sys.exit(f"tip_gaps.py: PAIRS is one of {', '.join(PAIRS)}, not {pairs!r}")

layout = db.Layout()
if into != "-":
    layout.read(into)
    top = layout.top_cell()
    x, y = top.dbbox().right + 2.0, top.dbbox().bottom
else:
    layout.dbu = 0.001
    top = layout.create_cell("binner")
    x, y = 0.0, 0.0


def wire(layer, left, bottom, right, upper):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x + left, y + bottom, x + right, y + upper))


def vertical_pair(layer, width, pitch, bottom, flanked):
    wire(layer, 0, bottom, width, bottom + 0.480)
    wire(layer, pitch, bottom + 0.480 + gap, pitch + width, bottom + 0.960)
    if flanked:
        wire(layer, -pitch, bottom - 0.200, -pitch + width, bottom + 1.200)
        wire(layer, 2 * pitch, bottom - 0.200, 2 * pitch + width, bottom + 1.200)


# M4 is the same case turned horizontal
def horizontal_pair(left, bottom, flanked):
    wire(40, left, bottom + 0.008, left + 0.480, bottom + 0.032)
    wire(40, left + 0.480 + gap, bottom + 0.056, left + 0.960, bottom + 0.080)
    if flanked:
        wire(40, left - 0.200, bottom - 0.040, left + 1.200, bottom - 0.016)
        wire(40, left - 0.200, bottom + 0.104, left + 1.200, bottom + 0.128)


if pairs in ("all", "alone"):
    vertical_pair(50, 0.024, 0.048, 0.0, False)
    vertical_pair(70, 0.032, 0.064, 2.0, False)
    horizontal_pair(0.0, 4.0, False)
if pairs in ("all", "flanked_m5"):
    vertical_pair(50, 0.024, 0.048, 6.0, True)
if pairs in ("all", "flanked_m4"):
    horizontal_pair(0.0, 8.0, True)
layout.write(target)
