# Nets at tip-to-tip gaps of a routed DEF, run as: klayout -zz -r flow/lib/tip_gap_nets.py -rd in_def=... ...
# Expects -rd values: in_def, top, lyt (the platform's KLayout technology), lefs (space-separated), deck (the
# own tip-to-tip deck), work (a folder for the layout and the deck's report) and out (the report written here).
# The routed shapes are streamed with their net names, as the final GDS is streamed but with the cells left
# empty (the kit's cells draw none of the deck's layers), the deck is run on them, and each marker's two line
# ends are traced to the nets whose shapes touch them. The report has a line per marker and a line per net:
#   marker RULE X1,Y1;X2,Y2/X3,Y3;X4,Y4 NET_A NET_B
#   net NAME

import os
import subprocess
import sys

import pya

NET_KEY = 1
LAYERS = {"M4": 40, "M5": 50, "M7": 70}

os.makedirs(work, exist_ok=True)
layout_file = os.path.join(work, "tip_gap_nets.gds")
report_file = os.path.join(work, "tip_gap_nets.lyrdb")
log_file = os.path.join(work, "tip_gap_nets.log")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = NET_KEY

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.write(layout_file)

command = ["klayout", "-b", "-r", deck, "-rd", f"input={layout_file}", "-rd", f"top_cell={top}",
           "-rd", f"report={report_file}", "-rd", f"threads={os.environ.get('THREADS', '4')}"]
if os.path.exists(report_file):
    os.remove(report_file)
with open(log_file, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.exists(report_file):
    print(f"tip_gap_nets: the deck ended with status {status} and report {os.path.exists(report_file)}; see {log_file}")
    sys.exit(1)

database = pya.ReportDatabase("")
database.load(report_file)


def net_of(properties_id):
    for key, value in layout.properties(properties_id) if properties_id else []:
        if key == NET_KEY:
            return str(value)
    return None


def nets_at(layer_number, edge):
    """Nets of the shapes on the layer (drawing and pin datatypes) that make the line end. A via's metal
    carries no net name, so the named wires that touch it, at one remove, name its net."""
    probe = pya.Box(edge.p1, edge.p2).enlarged(400, 400)
    shapes = []
    for datatype in (0, 251):
        index = layout.find_layer(layer_number, datatype)
        if index is None:
            continue
        found = pya.RecursiveShapeIterator(layout, top_cell, index, probe, False)
        while not found.at_end():
            polygon = found.shape().polygon
            if polygon is not None:
                name = net_of(found.shape().prop_id)
                if name is None and found.path():
                    name = net_of(found.path()[-1].inst().prop_id)
                shapes.append((polygon.transformed(found.trans()), name))
            found.next()
    ends = [(polygon, name) for polygon, name in shapes
            if any(e.contains(edge.p1) and e.contains(edge.p2) for e in polygon.each_edge())]
    names = {name for _, name in ends if name}
    for polygon, _ in ends:
        names.update(name for other, name in shapes if name and other.bbox().touches(polygon.bbox()))
    return names or {"?"} if ends else set()


lines = []
nets = set()
unknown = 0
for category in database.each_category():
    rule = category.name()
    layer_number = LAYERS.get(rule.split(".")[0])
    if layer_number is None:
        print(f"tip_gap_nets: the deck's rule {rule} is on no layer known here")
        sys.exit(1)
    for item in database.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            pair = value.edge_pair().to_itype(layout.dbu)
            sides = [nets_at(layer_number, pair.first), nets_at(layer_number, pair.second)]
            names = sorted(sides[0] | sides[1])
            if any(not side or side == {"?"} for side in sides):
                unknown += 1
            nets.update(name for name in names if name != "?")
            lines.append(f"marker {rule} {value.edge_pair()} {' '.join(names)}")

with open(out, "w") as report:
    for line in lines + [f"net {name}" for name in sorted(nets)]:
        report.write(line + "\n")
print(f"tip_gap_nets: {len(lines)} markers, {len(nets)} nets, {unknown} markers with a line end on no named net")
