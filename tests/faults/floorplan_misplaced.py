# Deliberate test bug: moves prim_valid to the east edge, draws core_clk's pin at twice M5's minimum width,
# turns the first bank macro back to R0 and puts a spare gate under it

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()

# Primitive valid pin onto the east edge
pin = block.findBTerm("prim_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer, width, height = box.getTechLayer(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)

# Clock pin at twice its layer's minimum width, which the kit's rule deck forbids
pin = block.findBTerm("core_clk").getBPins()[0]
box = pin.getBoxes()[0]
layer, centre = box.getTechLayer(), (box.xMin() + box.xMax()) // 2
bottom, top, width = box.yMin(), box.yMax(), 2 * box.getTechLayer().getWidth()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, centre - width // 2, bottom, centre + width // 2, top)

# First bank macro unflipped
banks = sorted((inst for inst in block.getInsts() if "u_bank" in inst.getName() and "u_macro" in inst.getName()),
               key=lambda inst: inst.getBBox().xMin())
if banks:
    banks[0].setPlacementStatus("PLACED")
    banks[0].setOrient("R0")

# First spare gate under the first bank macro
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_g")), key=lambda inst: inst.getName())
if banks and spares:
    box = banks[0].getBBox()
    spares[0].setLocation(box.xMin(), box.yMin())

odb.write_db(database, sys.argv[2])
