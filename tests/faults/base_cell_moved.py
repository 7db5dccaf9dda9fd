# Deliberate test bug: moves one standard cell of the routed base a site to the east, in the database and the GDS
# Run as: python3 tests/faults/base_cell_moved.py ODB GDS [MOVED_ODB MOVED_GDS], which rewrites ODB and GDS without the last two

import os
import re
import subprocess
import sys


def move_in_database(source, target):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    # First logic cell by name, so the same cell is chosen on every run
    cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"),
                   key=lambda inst: inst.getName())
    inst = cells[0]
    x, y = inst.getLocation()
    step = inst.getMaster().getSite().getWidth()
    inst.setLocation(x + step, y)
    odb.write_db(database, target)
    print(f"MOVED {inst.getName()} {inst.getMaster().getName()} {x} {y} {step} {block.getDbUnitsPerMicron()}")


def move_in_layout(source, target, name, step, units_per_micron):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shift = round(step / units_per_micron / layout.dbu)
    found = [inst for inst in top.each_inst() if inst.has_prop_id() and inst.property(1) == name]
    if len(found) != 1:
        sys.exit(f"base_cell_moved: {len(found)} references named {name} in {source}")
    inst = found[0]
    inst.trans = db.Trans(db.Vector(shift, 0)) * inst.trans
    layout.write(target + ".tmp.gds")
    os.replace(target + ".tmp.gds", target)
    return shift


if __name__ == "__main__":
    if sys.argv[1] == "--database":
        move_in_database(sys.argv[2], sys.argv[3])
        sys.exit(0)

    database, layout = sys.argv[1], sys.argv[2]
    moved_database, moved_layout = (sys.argv[3], sys.argv[4]) if len(sys.argv) > 4 else (database, layout)
    done = subprocess.run(["openroad", "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__),
                           "--database", database, moved_database], capture_output=True, text=True)
    record = re.search(r"^MOVED (\S+) (\S+) (-?\d+) (-?\d+) (\d+) (\d+)$", done.stdout, re.M)
    if done.returncode or not record:
        sys.exit(f"base_cell_moved: OpenROAD failed\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
    name, master, x, y, step, units = record.groups()
    shift = move_in_layout(layout, moved_layout, name, int(step), int(units))
    print(f"base_cell_moved: {name} ({master}) from ({x}, {y}) to ({int(x) + int(step)}, {y}) in {moved_database}, "
          f"and its reference {shift} units east in {moved_layout}")
