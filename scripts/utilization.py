# Outline and utilization at the floorplan against the frozen outline, and growth of the final layout (openroad -python)

import argparse
import collections
import os
import re
import sys

import odb

# Frozen outline of the specification's Floorplan section, in um
DIE_UM = (0.0, 0.0, 301.374, 190.350)
CORE_UM = (2.160, 2.160, 299.214, 188.190)
ASPECT = 1.6
UTILIZATION_PCT = 53.0
# A netlist changed after the freeze may fill the frozen outline this much under the target (points)
UTILIZATION_BELOW_PCT = 0.5

# Hold allowance of the outline: five HB1 cells on each macro input and 0.28 a scan flop
HOLD_CELL = "HB1xp67_ASAP7_75t_L"
HOLD_CELLS_PER_MACRO_INPUT = 5
HOLD_CELLS_PER_FLOP = 0.28

SYNCHRONIZER = re.compile(r"u_(core|fabric)_reset\.")

# Causes of growth, by the names that the flow and its tools give new cells
CAUSES = [
    ("clock tree", "trunk (clock_root, _repeater*, _branch*, _tap*)", r"clock_(root|repeater\d+|branch\d+_\d+|tap\d+)$"),
    ("clock tree", "gate and register drivers (clock_tap*_*)", r"clock_tap\d+_(gates\d+|registers)$"),
    ("clock tree", "branch delay buffers (clock_pad*)", r"clock_pad\d+$"),
    ("clock tree", "clock gate clones (*_clone*)", r".*_clone\d+$"),
    ("clock tree", "tree buffers (clkbuf_*, *_split)", r"clkbuf_.*"),
    ("clock tree", "latency delay buffers (delaybuf_*)", r"delaybuf_.*"),
    ("clock tree", "dummy loads (clkload*)", r"clkload\d+$"),
    ("hold", "hold buffers and delay cells (hold*, eco_hold_*)", r"(hold\d+|eco_hold_\d+)$"),
    ("repair", "port buffers (input*, output*)", r"(input|output)\d+$"),
    ("repair", "fanout buffers at global placement (place*)", r"place\d+$"),
    ("repair", "gain buffers before global placement (gain*)", r"gain\d+$"),
    ("repair", "slew and wire buffers (load_slew*, wire*, ...)", r"(wire|load_slew|max_cap|max_length|fanout)\d+$"),
    ("repair", "setup buffers (rebuffer*, split*, clone*)", r"(rebuffer|split|clone)\d+$"),
    ("scan", "scan port buffers (scan_in_buffer*, ...)", r"scan_(in|out)_buffer\d+$"),
]
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/binner/2_floorplan.odb")
parser.add_argument("--final", default="build/binner/6_final.odb")
parser.add_argument("--result", help="file that receives the check's line")
parser.add_argument("--report", help="file that receives the growth table")
args = parser.parse_args()


def read_block(path):
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    return database, block


def kind(master):
    if master.isFiller() or master.getType() == "CORE_SPACER":
        return "fill"
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    return "cells"


def cause(inst):
    master = inst.getMaster()
    if re.match(r"spare_g\d+_", inst.getName()):
        return "spares", "spare groups (spare_g*)"
    if kind(master) == "taps":
        return "taps", "tap cells"
    if master.getType() in TIE_TYPES:
        return "tie cells", "tie cells"
    if master.getType() == "CORE_ANTENNACELL":
        return "repair", "antenna diodes"
    name = inst.getName()
    for group, item, pattern in CAUSES:
        if re.fullmatch(pattern, name):
            if item.startswith("clock gate clones") and not master.getName().startswith("ICG"):
                continue
            return group, item
    if name.endswith("_split") and master.getName().startswith("BUF"):
        return "clock tree", CAUSES[2][1]
    return "other", "other"


def points(value, core_area):
    return round(100 * value / core_area, 2) + 0.0


def box_um(box, units):
    return tuple(round(value / units, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area(master, square):
    return master.getWidth() * master.getHeight() / square


problems = []
lines = []
try:
    # Floorplan stage
    database, block = read_block(args.floorplan)
    units = block.getDbUnitsPerMicron()
    square = units ** 2
    die = box_um(block.getDieArea(), units)
    core = box_um(block.getCoreArea(), units)
    if die != DIE_UM:
        problems.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um at the floorplan, "
                        f"not the frozen {DIE_UM[2]:.3f} x {DIE_UM[3]:.3f}")
    if core != CORE_UM:
        problems.append(f"core from ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, "
                        f"not the frozen ({CORE_UM[0]:.3f}, {CORE_UM[1]:.3f}) to ({CORE_UM[2]:.3f}, {CORE_UM[3]:.3f})")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    if core_area <= 0:
        raise ValueError("the core area is empty")

    rows = list(block.getRows())
    if not rows:
        raise ValueError(f"{args.floorplan} has no rows")
    site = rows[0].getSite()
    site_width = site.getWidth() / units
    row_height = site.getHeight() / units

    # The outline rounds the core height up to whole rows and then the width up to whole sites, which is all that
    # may move these figures off the target. The height's rounding lowers the aspect, the width's raises it a
    # little and lowers the utilization.
    aspect = core_width / core_height
    aspect_range = (ASPECT * (1 - row_height / core_height) ** 2, ASPECT + site_width / core_height)
    if not aspect_range[0] <= aspect <= aspect_range[1]:
        problems.append(f"core aspect {aspect:.4f} is outside {aspect_range[0]:.4f} to {aspect_range[1]:.4f}")

    areas = collections.Counter()
    scan_flops = 0
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        areas[kind(master)] += area(master, square)
        name = master.getName()
        if name.startswith("SDF"):
            scan_flops += 1
        elif name.startswith("DFF"):
            plain_flops.append(inst.getName())
    if not areas["cells"]:
        raise ValueError(f"no standard cells in {args.floorplan}")
    unswapped = [name for name in plain_flops if not SYNCHRONIZER.match(name)]
    if unswapped or not scan_flops:
        problems.append(f"{len(unswapped)} flops outside the reset synchronizers are not scan flops "
                        f"({', '.join(unswapped[:3]) or 'no scan flop at all'})")

    hold_master = database.findMaster(HOLD_CELL)
    if hold_master is None:
        raise ValueError(f"{HOLD_CELL} is not in the database's libraries")
    macro_inputs = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()
                       for mterm in inst.getMaster().getMTerms()
                       if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("CLOCK", "POWER", "GROUND")
                       and mterm.getName() != "clk")
    hold_cells = HOLD_CELLS_PER_MACRO_INPUT * macro_inputs + HOLD_CELLS_PER_FLOP * scan_flops
    hold_area = hold_cells * area(hold_master, square)
    planned = 100.0 * (areas["cells"] + hold_area + areas["macros"]) / core_area
    # The outline was sized at RTL freeze to 53 % of the frozen netlist, rounded up to whole rows and sites, and
    # stays fixed. A netlist changed after the freeze (release 1.1's bank macro gates) may therefore fill it to a
    # little under 53 %, never over, and no further under than the allowance below.
    utilization_range = (UTILIZATION_PCT - UTILIZATION_BELOW_PCT, UTILIZATION_PCT)
    if not utilization_range[0] - 1e-6 <= planned <= utilization_range[1] + 1e-6:
        problems.append(f"utilization {planned:.2f} % at the floorplan is outside {utilization_range[0]:.2f} "
                        f"to {utilization_range[1]:.2f} %")
    placed = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area

    lines += [
        f"floorplan {args.floorplan}",
        f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
        f"({core_area:.1f} um2), aspect {aspect:.4f}",
        f"  standard cells {areas['cells']:.1f} um2 ({scan_flops} scan flops, {len(plain_flops)} plain flops "
        f"in the reset synchronizers)",
        f"  hold allowance {hold_area:.1f} um2 ({macro_inputs} macro inputs, {scan_flops} scan flops)",
        f"  macros {areas['macros']:.1f} um2, taps {areas['taps']:.1f} um2 (not in the outline's sizing)",
        f"  utilization {planned:.2f} % with the hold allowance, {placed:.2f} % of cells, taps and macros",
    ]
    floorplan_insts = {inst.getName(): (inst.getMaster().getName(), kind(inst.getMaster()), inst.getMaster().getType(),
                                        area(inst.getMaster(), square)) for inst in block.getInsts()}
    floorplan_counted = areas["cells"] + areas["taps"] + areas["macros"]

    # Final layout
    database, block = read_block(args.final)
    final_die = box_um(block.getDieArea(), units)
    if final_die != DIE_UM:
        problems.append(f"die {final_die[2] - final_die[0]:.3f} x {final_die[3] - final_die[1]:.3f} um "
                        f"in the final layout, not the frozen {DIE_UM[2]:.3f} x {DIE_UM[3]:.3f}")
    final_areas = collections.Counter()
    growth_cells = collections.Counter()
    growth_area = collections.Counter()
    examples = collections.defaultdict(list)
    fill_count = 0
    resized = 0
    final_names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        final_areas[kind(master)] += area(master, square)
        final_names.add(name)
        if kind(master) == "fill":
            fill_count += 1
            continue
        before = floorplan_insts.get(name)
        if before is None:
            key = cause(inst)
            growth_cells[key] += 1
            growth_area[key] += area(master, square)
            if len(examples[key]) < 5:
                examples[key].append(name)
        elif before[0] != master.getName():
            key = ("repair", "resized cells")
            growth_area[key] += area(master, square) - before[3]
            resized += 1
    for name, (_, before_kind, before_type, before_area) in floorplan_insts.items():
        if name not in final_names and before_kind != "fill":
            key = ("tie cells", "tie cells") if before_type in TIE_TYPES else ("repair", "removed cells")
            growth_cells[key] -= 1
            growth_area[key] -= before_area
    final_counted = final_areas["cells"] + final_areas["taps"] + final_areas["macros"]
    final = 100.0 * final_counted / core_area
    growth = sum(growth_area.values())
    if abs(floorplan_counted + growth - final_counted) > 0.01:
        raise ValueError(f"growth of {growth:.1f} um2 by cause does not add up to the "
                         f"{final_counted - floorplan_counted:.1f} um2 between the floorplan and {args.final}")

    lines += [
        f"final {args.final}",
        f"  utilization {final:.2f} % ({final_areas['cells']:.1f} um2 of cells, {final_areas['taps']:.1f} of taps, "
        f"{final_areas['macros']:.1f} of macros), {fill_count} fill cells of {final_areas['fill']:.1f} um2 left out",
        f"  spares {growth_cells[('spares', 'spare groups (spare_g*)')]} cells of "
        f"{growth_area[('spares', 'spare groups (spare_g*)')]:.1f} um2, "
        f"{points(growth_area[('spares', 'spare groups (spare_g*)')], core_area):.2f} points of the utilization",
        "",
        f"{'growth after the floorplan':54s} {'cells':>8s} {'um2':>9s} {'points':>7s}",
    ]
    order = list(dict.fromkeys([entry[1] for entry in CAUSES] + ["resized cells", "removed cells", "antenna diodes"]))
    by_group = collections.OrderedDict()
    for group in ["clock tree", "hold", "repair", "scan", "tie cells", "spares", "taps", "other"]:
        items = sorted((item for key_group, item in growth_area if key_group == group),
                       key=lambda item: order.index(item) if item in order else len(order))
        if not items:
            continue
        by_group[group] = sum(growth_area[(group, item)] for item in items)
        count = sum(growth_cells[(group, item)] for item in items)
        lines.append(f"{group:54s} {count:8d} {by_group[group]:9.1f} {points(by_group[group], core_area):7.2f}")
        for item in items:
            value = growth_area[(group, item)]
            count = resized if item == "resized cells" else growth_cells[(group, item)]
            lines.append(f"  {item:52s} {count:8d} {value:9.1f} {points(value, core_area):7.2f}")
        if group == "other":
            lines.append(f"  unknown names: {', '.join(examples[('other', 'other')])}")
    lines.append(f"{'total':54s} {sum(growth_cells.values()):8d} {growth:9.1f} {points(growth, core_area):7.2f}")

    verdict = "FAIL" if problems else "PASS"
    figure = "; ".join(problems) if problems else (
        f"{planned:.2f} % at the floorplan with the hold allowance, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
        f"core aspect {aspect:.3f}")
    figure += (f"; final {final:.1f} % (report only), {growth:+.0f} um2 after the floorplan: "
               + ", ".join(f"{group} {value:+.0f}" for group, value in by_group.items() if round(value)))
    limit = (f"die {DIE_UM[2]:.3f} x {DIE_UM[3]:.3f} um and core {CORE_UM[2] - CORE_UM[0]:.3f} x "
             f"{CORE_UM[3] - CORE_UM[1]:.3f} um as frozen, "
             f"core aspect {ASPECT:g} ({aspect_range[0]:.3f} to {aspect_range[1]:.3f}), {UTILIZATION_PCT:g} % "
             f"({utilization_range[0]:.2f} to {utilization_range[1]:.2f}) of the scan-swapped netlist with its hold allowance")
except Exception as error:
    verdict, figure = "FAIL", f"could not run: {error}"
    limit = f"frozen outline, core aspect {ASPECT:g}, {UTILIZATION_PCT:g} % at the floorplan"

print("\n".join(lines))
line = f"utilization | {verdict} | {figure} | {limit} | {args.floorplan} {args.final}\n"
print(line, end="")
if args.report:
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + [line]))
if args.result:
    with open(args.result, "w") as handle:
        handle.write(line)
sys.exit(0 if verdict == "PASS" else 1)
