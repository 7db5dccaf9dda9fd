# Floorplan and scan targets on a placed database (openroad -python)

import fnmatch
import re
import sys

import odb

ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_UM = (18.0, 26.0)
KEEPOUT_MIN_UM = 10.0
EDGE_UM = 2.0
CORNER_UM = 30.0
CHAINS = 16
FABRIC_CHAIN = 15
MACRO_HALO_UM = 2.0
SPARE_GROUPS_MIN = 60
SPARE_GROUP = {"NAND2x1": 4, "NOR2x1": 2, "INVx2": 2, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "BUFx4": 1,
               "SDFHx1": 2, "TIELOx1": 2}
SPARE_CLUSTER_UM = 20.0
SPARE_CLUSTER_GROUPS = 4

PIN_SIDES = [
    ("prim_*", "west"),
    ("axi_*", "east"),
    ("ahb_*", "south"),
    ("irq", "south"),
    ("fabric_clk", "south"),
    ("fabric_rst_n", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("core_clk", "corner"),
    ("core_rst_n", "corner"),
]

results = []


def record(item, passed, text):
    text = text.replace("\\[", "[").replace("\\]", "]")
    results.append((item, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")


def um(value):
    return value / block.getDbUnitsPerMicron()


def matching(pattern):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().isBlock() and fnmatch.fnmatchcase(inst.getName(), pattern)),
                  key=lambda inst: inst.getBBox().xMin())


def signal_pin_boxes(inst):
    return [(iterm.getMTerm().getName(), iterm.getBBox()) for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]


def pin_side(inst):
    bbox = inst.getBBox()
    centres = [(box.xMin() + box.xMax()) / 2 for _, box in signal_pin_boxes(inst)]
    west = sum(1 for x in centres if abs(x - bbox.xMin()) < abs(x - bbox.xMax()))
    return "west" if west > len(centres) / 2 else "east"


def clock_pin_y(inst):
    for name, box in signal_pin_boxes(inst):
        if name == "clk":
            return (box.yMin() + box.yMax()) / 2
    return None


# Flow settings
settings = {}
with open("flow/binner/setup.tcl") as setup:
    for line in setup:
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.]+)\s*$", line)
        if match:
            settings[match[1]] = float(match[2])
wanted = {
    "utilization": lambda value: value == UTILIZATION / 100,
    "aspect_ratio": lambda value: value == ASPECT,
    "bank_channel": lambda value: CHANNEL_UM[0] <= value <= CHANNEL_UM[1],
    "queue_keepout": lambda value: value >= KEEPOUT_MIN_UM,
}
wrong = [f"{name} = {settings.get(name)}" for name, test in wanted.items() if name not in settings or not test(settings[name])]
record("settings", not wrong, "; ".join(wrong) or ", ".join(f"{name} {settings[name]:g}" for name in wanted))

# Database
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()

# Outline
aspect = core.dx() / core.dy()
record("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
       f"core {um(core.dx()):.1f} x {um(core.dy()):.1f} um, aspect {aspect:.3f} (target {ASPECT})")

# Utilization
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.isFiller():
        continue
    cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / (core.dx() * core.dy())
# Repair buffers join at placement and hold buffers after the tree, so the placed figure may sit a little either side of the target
record("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{utilization:.1f} % of the core (cells, taps and macros), target {UTILIZATION:g} % within {UTILIZATION_TOLERANCE:g} points")

# Bank macros along the north edge in mirrored pairs
banks = matching("*u_bank*u_macro*")
if len(banks) != 8:
    record("banks", False, f"{len(banks)} bank macros found, 8 expected")
else:
    problems = []
    for bank in banks:
        if um(core.yMax() - bank.getBBox().yMax()) > EDGE_UM:
            problems.append(f"{bank.getName()} is {um(core.yMax() - bank.getBBox().yMax()):.1f} um below the north edge")
    for left, right in zip(banks[0::2], banks[1::2]):
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            problems.append(f"channel between {left.getName()} and {right.getName()} is {channel:.1f} um")
        if pin_side(left) != "east" or pin_side(right) != "west":
            problems.append(f"pins of {left.getName()} and {right.getName()} do not face their channel")
        for bank in (left, right):
            middle = (bank.getBBox().yMin() + bank.getBBox().yMax()) / 2
            clock_y = clock_pin_y(bank)
            if clock_y is None or clock_y > middle:
                problems.append(f"clock pin of {bank.getName()} ({bank.getOrient()}) is not at the channel's south end")
    record("banks", not problems, "; ".join(problems) or
           "8 macros on the north edge, pins facing their channels, clock pins south: "
           + " ".join(str(bank.getOrient()) for bank in banks))

# Queue macro on the west edge with a keep-out in front of its pins
queues = matching("*u_queue*u_macro*")
if len(queues) != 1:
    record("queue", False, f"{len(queues)} queue macros found, 1 expected")
    record("keepout", False, "no queue macro to check against")
else:
    queue = queues[0]
    box = queue.getBBox()
    problems = []
    if um(box.xMin() - core.xMin()) > EDGE_UM:
        problems.append(f"{um(box.xMin() - core.xMin()):.1f} um from the west edge")
    if box.yMax() > (core.yMin() + core.yMax()) / 2:
        problems.append("not in the south band")
    if pin_side(queue) != "east":
        problems.append(f"pins face west ({queue.getOrient()})")
    record("queue", not problems, "; ".join(problems) or f"west edge, south band, pins east ({queue.getOrient()})")

    depth = 0.0
    for blockage in block.getBlockages():
        area = blockage.getBBox()
        if blockage.isSoft() or area.xMin() > box.xMax() + 1 or area.xMax() <= box.xMax():
            continue
        if area.yMin() <= box.yMin() + 1000 and area.yMax() >= box.yMax() - 1000:
            depth = max(depth, um(area.xMax() - box.xMax()))
    record("keepout", depth >= KEEPOUT_MIN_UM,
           f"hard placement blockage {depth:.1f} um deep in front of the queue pins (at least {KEEPOUT_MIN_UM})")

# Pin sides
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
    placed, x, y = bterm.getFirstPinLocation()
    if side is None or not placed:
        misplaced.append(f"{name} {'has no side' if side is None else 'is not placed'}")
        continue
    distance = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin()}
    if side == "corner":
        edge = min(distance["west"], distance["south"])
        reach = max(distance["west"], distance["south"])
        if um(edge) > 1.0 or um(reach) > CORNER_UM:
            misplaced.append(f"{name} at ({um(x):.1f}, {um(y):.1f}) is not at the south-west corner")
    elif um(distance[side]) > 1.0:
        misplaced.append(f"{name} at ({um(x):.1f}, {um(y):.1f}) is not on the {side} edge")
record("pins", not misplaced, "; ".join(misplaced[:8]) + (f" and {len(misplaced) - 8} more" if len(misplaced) > 8 else "")
       if misplaced else f"{sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ('POWER', 'GROUND'))} pins on their sides")

# Pin widths
# On M4 to M7 the kit's rule deck allows a width across the layer's direction only as an odd multiple of the
# layer's minimum width, and at most 20 times the minimum (rules W.1 to W.3 of each layer). Sign-off's drc reads
# sampled windows of a die this large, so every port's pin shapes are judged here, on the floorplan's drawing.
WIDTH_RULE_LAYERS = ("M4", "M5", "M6", "M7")
MAX_WIDTH_FACTOR = 20
wrong_width = []
pin_shapes = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_shapes += 1
            layer = box.getTechLayer()
            name = layer.getName() if layer is not None else "no layer"
            if name not in WIDTH_RULE_LAYERS:
                wrong_width.append(f"{bterm.getName()} on {name}, which this check has no width rule for")
                continue
            across = box.getDY() if layer.getDirection() == "HORIZONTAL" else box.getDX()
            minimum = layer.getWidth()
            if across % minimum or (across // minimum) % 2 == 0 or across > MAX_WIDTH_FACTOR * minimum:
                wrong_width.append(f"{bterm.getName()} on {name} is {um(across):.3f} um wide (odd multiples "
                                   f"of {um(minimum):.3f} um up to {um(MAX_WIDTH_FACTOR * minimum):.3f} um)")
record("pin_widths", not wrong_width and pin_shapes > 0,
       "; ".join(wrong_width[:8]) + (f" and {len(wrong_width) - 8} more" if len(wrong_width) > 8 else "")
       if wrong_width else f"{pin_shapes} pin shapes, each an odd multiple of its layer's minimum width")

# Routing layers
low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
names = [layer.getName() for layer in database.getTech().getLayers() if layer.getRoutingLevel() in (low, high) and layer.getRoutingLevel()]
layers = f"{names[0]} to {names[-1]}" if low > 0 and high > 0 and names else "not set in the database"
record("layers", (low, high) == (2, 7), f"signal routing {layers} (M2 to M7)")


# Scan
def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def is_scan(inst):
    return inst.getMaster().getName().startswith("SDF")


def clock_root(iterm):
    # Walk the clock net back through buffers, inverters and clock gates to a port
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [pin for pin in driver.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        clock_inputs = [pin for pin in inputs if pin.getMTerm().getName() in ("CLK", "A")]
        net = (clock_inputs or inputs)[0].getNet() if (clock_inputs or inputs) else None
    return None


def synchronizer(inst):
    return any(part in inst.getName() for part in ("u_core_reset", "u_fabric_reset"))


def is_spare(inst):
    return re.match(r"spare_g\d+_", inst.getName()) is not None


# Spare flops join a chain only in the change that uses them.
flops = [inst for inst in block.getInsts() if is_flop(inst) and not is_spare(inst)]
plain = [inst.getName() for inst in flops if not is_scan(inst) and not synchronizer(inst)]
scan_count = sum(1 for inst in flops if is_scan(inst))
record("scan_swap", not plain, f"{scan_count} of {len(flops)} flops are scan flops"
       + (f", unswapped: {', '.join(plain[:5])}" if plain else ", all but the reset synchronizers"))


def next_in_chain(net, seen):
    # Follow a chain net through buffers and inverters to the next SI pin or scan_out port. The flop's QN also
    # drives its functional loads, so every buffer or inverter on the net is followed, breadth first.
    frontier, visited = [net], set()
    for _ in range(16):
        following = []
        for current in frontier:
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            for pin in current.getITerms():
                if pin.getMTerm().getName() == "SI" and pin.getInst().getName() not in seen:
                    return pin.getInst(), None
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    return None, bterm.getName()
            for pin in current.getITerms():
                master = pin.getInst().getMaster().getName()
                if pin.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
                    following += [out.getNet() for out in pin.getInst().getITerms() if out.isOutputSignal()]
        if not following:
            break
        frontier = following
    return None, None


chains = []
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        chains.append((index, [], None))
        continue
    members, seen, net = [], set(), port.getNet()
    end = None
    while True:
        inst, end = next_in_chain(net, seen)
        if inst is None:
            break
        members.append(inst)
        seen.add(inst.getName())
        output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet() if output else None
    chains.append((index, members, end))

stitched = [chain for chain in chains if chain[1]]
if not stitched:
    record("chains", False, "no scan chain is stitched yet")
else:
    problems = []
    in_chains = set()
    for index, members, end in chains:
        if not members:
            problems.append(f"chain {index} is empty")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end or 'no port'}")
        roots = {clock_root(inst.findITerm('CLK')) for inst in members}
        expected = {"fabric_clk"} if index == FABRIC_CHAIN else {"core_clk"}
        if roots != expected:
            problems.append(f"chain {index} is clocked by {', '.join(sorted(str(root) for root in roots))}")
        if "meta_q" in members[-1].getName():
            problems.append(f"chain {index} ends on the synchronizer stage {members[-1].getName()}")
        in_chains.update(inst.getName() for inst in members)
    loose = [inst.getName() for inst in flops if is_scan(inst) and inst.getName() not in in_chains]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    lengths = [len(members) for _, members, _ in chains]
    record("chains", not problems, "; ".join(problems[:6]) or
           f"{CHAINS} chains, {min(lengths)} to {max(lengths)} flops, one clock each")

# Spare groups
# Each group holds the planned mix, stands clear of every macro halo and hard blockage, has its gates
# dont_touch and its flops free, and at least four groups stand near the fabric clock's registers.
groups = {}
for inst in block.getInsts():
    if is_spare(inst):
        groups.setdefault(inst.getName().split("_")[1], []).append(inst)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = MACRO_HALO_UM * block.getDbUnitsPerMicron()
        keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        keepouts.append(("a placement blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
problems = []
if len(groups) < SPARE_GROUPS_MIN:
    problems.append(f"{len(groups)} groups, fewer than {SPARE_GROUPS_MIN}")
for group, members in sorted(groups.items()):
    mix = {}
    for inst in members:
        master = inst.getMaster().getName().split("_")[0]
        mix[master] = mix.get(master, 0) + 1
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                problems.append(f"{inst.getName()} stands in the halo of {name}")
        if is_flop(inst) == bool(inst.isDoNotTouch()) and not master.startswith("TIE"):
            problems.append(f"{inst.getName()} is {'dont_touch' if is_flop(inst) else 'not dont_touch'}")
    if mix != SPARE_GROUP:
        problems.append(f"group {group} holds {mix}")
if stitched:
    fabric = [inst for index, members, _ in chains if index == FABRIC_CHAIN for inst in members]
    near = set()
    reach = SPARE_CLUSTER_UM * block.getDbUnitsPerMicron()
    for group, members in groups.items():
        x, y = members[0].getLocation()
        if any(abs(x - flop.getLocation()[0]) <= reach and abs(y - flop.getLocation()[1]) <= reach for flop in fabric):
            near.add(group)
    if len(near) < SPARE_CLUSTER_GROUPS:
        problems.append(f"{len(near)} groups within {SPARE_CLUSTER_UM:g} um of the fabric clock's registers, "
                        f"fewer than {SPARE_CLUSTER_GROUPS}")
    near_text = f", {len(near)} within {SPARE_CLUSTER_UM:g} um of the fabric clock's registers"
else:
    near_text = ", fabric clock's registers not judged before the chains are stitched"
record("spares", not problems, "; ".join(problems[:6]) or
       f"{len(groups)} groups of {sum(SPARE_GROUP.values())} cells, none in a halo or keep-out" + near_text)

# Pending rows
pending = {}
try:
    with open("signoff/pending") as rows:
        for row in rows:
            words = row.split(None, 1)
            if words and words[0].startswith("floorplan/"):
                pending[words[0].split("/", 1)[1]] = words[1].strip() if len(words) > 1 else ""
except FileNotFoundError:
    pass
failed = [item for item, passed in results if not passed and item not in pending]
opened = [item for item, passed in results if not passed and item in pending]
stale = [item for item, passed in results if passed and item in pending]
for item in opened:
    print(f"OPEN  {item}: listed in signoff/pending ({pending[item]})")
for item in stale:
    print(f"FAIL  pending/{item}: passes, so its row in signoff/pending must go")
failed += [f"pending/{item}" for item in stale]
print(f"floorplan check: {len(results) - len(failed) - len(opened)} passed, {len(opened)} open, {len(failed)} failed")
sys.exit(1 if failed else 0)
