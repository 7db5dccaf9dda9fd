#!/usr/bin/env python3
"""Read back the hand-off views of the routed block."""

import argparse
import math
import os
import re
import subprocess
import sys

# Ports that carry no timing in the functional mode, with the reason
NO_TIMING = {
    "axi_awlen": "constant, every write is one beat",
    "axi_awsize": "constant, every write is one beat",
    "axi_awburst": "constant, every write is one beat",
    "axi_awlock": "constant, every write is one beat",
    "axi_wlast": "constant, every write is one beat",
    "axi_awaddr[0]": "constant, beats are 16-byte aligned",
    "axi_awaddr[1]": "constant, beats are 16-byte aligned",
    "axi_awaddr[2]": "constant, beats are 16-byte aligned",
    "axi_awaddr[3]": "constant, beats are 16-byte aligned",
    "axi_wstrb[0]": "constant, word 0 of a beat is always written",
    "axi_wstrb[1]": "constant, word 0 of a beat is always written",
    "axi_wstrb[2]": "constant, word 0 of a beat is always written",
    "axi_wstrb[3]": "constant, word 0 of a beat is always written",
    "axi_bid": "unread, responses are only counted",
    "ahb_trans[0]": "unread, only bit 1 is decoded",
    "scan_en": "held at 0 by case analysis in the functional mode",
    "test_mode": "held at 0 by case analysis in the functional mode",
}

CLOCKS = ("core_clk", "fabric_clk")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
MODES = {
    "func": {"periods": {"core_clk": 1176.0, "fabric_clk": 2352.0}, "scan_en": "0"},
    "scan_shift": {"periods": {"core_clk": 10000.0, "fabric_clk": 10000.0}, "scan_en": "1"},
}
TOLERANCE_PS = 2.0

results = []


def record(name, problems, figure):
    verdict = "FAIL" if problems else "PASS"
    results.append((name, verdict))
    print(f"{verdict}  {name}: {figure if not problems else '; '.join(problems[:8])}"
          + (f" (and {len(problems) - 8} more)" if len(problems) > 8 else ""))


def port_clock(port):
    if port.startswith(("prim_", "axi_")) or port == "core_rst_n":
        return "core_clk"
    if port.startswith("ahb_") or port in ("irq", "fabric_rst_n"):
        return "fabric_clk"
    if port.startswith(("scan_in[", "scan_out[")):
        return "fabric_clk" if port.endswith("[15]") else "core_clk"
    return None


def exempt(port):
    return port in NO_TIMING or port.split("[")[0] in NO_TIMING


# DEF of the final database: outline, pins and M9 supply straps
def read_def(path):
    die = None
    pins = {}
    straps = {name: [] for name in SUPPLIES}
    section = None
    current = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("PINS", "SPECIALNETS"):
                if words[1] == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"direction": words[words.index("DIRECTION") + 1], "shapes": [], "at": None}
                    pins[words[1]] = current
                elif words[:2] == ["+", "LAYER"]:
                    current["shapes"].append((words[2], int(words[4]), int(words[5]), int(words[8]), int(words[9])))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    if words[6] != "N":
                        sys.exit(f"check_handoff: pin orientation {words[6]} is not handled")
                    current["at"] = (int(words[3]), int(words[4]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if net in straps and SUPPLY_LAYER in words and "STRIPE" in words:
                    index = words.index(SUPPLY_LAYER)
                    width = int(words[index + 1])
                    points = [int(value) for value in re.findall(r"-?\d+", line.split("STRIPE", 1)[1])[:4]]
                    if width > 0 and len(points) == 4:
                        straps[net].append((width, points))
    if die is None or not pins:
        sys.exit(f"check_handoff: no DIEAREA or PINS in {path}")
    placed = {}
    for name, pin in pins.items():
        x, y = pin["at"]
        placed[name] = {"direction": pin["direction"],
                        "shapes": [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]}
    return die, placed, straps


def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not found:
        return None
    macro = {"name": found.group(1)}
    body = found.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    klass = re.search(r"CLASS (\w+)", body)
    macro["class"] = klass.group(1) if klass else None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        layer = None
        shapes = []
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                              "use": use.group(1) if use else None, "shapes": shapes}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *[float(value) for value in words[1:5]]))
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def check_lef(path, die, def_pins, straps, top):
    problems = []
    macro = read_lef(path) if os.path.exists(path) else None
    if macro is None:
        record("lef", [f"no MACRO in {path}"], "")
        return
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    if macro["name"] != top or macro["class"] != "BLOCK":
        problems.append(f"macro {macro['name']} of class {macro['class']}")
    if macro["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(macro["size"], (width, height))):
        problems.append(f"size {macro['size']} against the outline {width} x {height}")
    for name, pin in def_pins.items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(f"pin {name} missing")
            continue
        if name in SUPPLIES and lef_pin["use"] != SUPPLIES[name]:
            problems.append(f"pin {name} has USE {lef_pin['use']}")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            shape = (layer, x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000)
            if not any(s[0] == layer and all(abs(a - b) < 0.0005 for a, b in zip(s[1:], shape[1:]))
                       for s in lef_pin["shapes"]):
                problems.append(f"pin {name} has no {layer} shape at {shape[1:]}")
    for name in macro["pins"]:
        if name not in def_pins:
            problems.append(f"pin {name} is not in the layout")
    for name, segments in straps.items():
        shapes = [s for s in macro["pins"].get(name, {"shapes": []})["shapes"] if s[0] == SUPPLY_LAYER]
        for strap_width, (x0, y0, x1, y1) in segments:
            half = strap_width / 2000
            box = (min(x0, x1) / 1000 - (half if x0 == x1 else 0), min(y0, y1) / 1000 - (half if y0 == y1 else 0),
                   max(x0, x1) / 1000 + (half if x0 == x1 else 0), max(y0, y1) / 1000 + (half if y0 == y1 else 0))
            if not any(s[1] <= box[0] + 0.0005 and s[2] <= box[1] + 0.0005 and s[3] >= box[2] - 0.0005
                       and s[4] >= box[3] - 0.0005 for s in shapes):
                problems.append(f"{name} strap on {SUPPLY_LAYER} at x {box[0]:.3f} to {box[2]:.3f} is not a pin")
    for layer in SIGNAL_LAYERS:
        if not any(o[0] == layer and o[1] <= 0 and o[2] <= 0 and o[3] >= width - 0.0005 and o[4] >= height - 0.0005
                   for o in macro["obstructions"]):
            problems.append(f"no obstruction over the outline on {layer}")
    for obstruction in macro["obstructions"]:
        if obstruction[0] != SUPPLY_LAYER:
            continue
        for name in SUPPLIES:
            for s in macro["pins"].get(name, {"shapes": []})["shapes"]:
                if s[1] < obstruction[3] and obstruction[1] < s[3] and s[2] < obstruction[4] and obstruction[2] < s[4]:
                    problems.append(f"an {SUPPLY_LAYER} obstruction covers the {name} pin")
                    break
    supply_shapes = sum(len(macro["pins"].get(name, {"shapes": []})["shapes"]) for name in SUPPLIES)
    record("lef", problems, f"{len(def_pins)} pins at their layout places, {supply_shapes} supply shapes on "
           f"{SUPPLY_LAYER}, obstructions on {', '.join(sorted({o[0] for o in macro['obstructions']}))}")


def read_layer_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#"):
                layers[(words[0], words[1])] = (int(words[2]), int(words[3]))
    return layers


def check_gds(path, die, def_pins, layer_map, top):
    problems = []
    try:
        import klayout.db as db
    except ImportError as error:
        record("gds", [f"no KLayout module: {error}"], "")
        return
    if not os.path.exists(path):
        record("gds", [f"{path} is missing"], "")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        record("gds", [f"top cells {tops}"], "")
        return
    cell = layout.cell(top)
    box = cell.dbbox()
    width, height = (die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        problems.append(f"layout {box} reaches past the outline")
    index = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        index[(info.layer, info.datatype)] = layer_index
    for name in SIGNAL_LAYERS + ["M8", "M9"] + VIA_LAYERS:
        number = layer_map.get((name, "NET"))
        if number is None:
            problems.append(f"layer map has no {name}")
        elif number not in index or cell.begin_shapes_rec(index[number]).at_end():
            problems.append(f"no {name} shapes on {number[0]}/{number[1]}")
    labels = {}
    for (name, purpose), number in layer_map.items():
        if purpose == "LABEL" and number in index:
            shapes = cell.shapes(index[number])
            for shape in shapes.each(db.Shapes.STexts):
                labels.setdefault(shape.text_string, []).append((name, shape.text_dpos.x, shape.text_dpos.y))
    for name, pin in def_pins.items():
        found = labels.get(name, [])
        layers = {shape[0] for shape in pin["shapes"]}
        inside = [label for label in found if label[0] in layers and any(
            s[1] / 1000 - 0.0005 <= label[1] <= s[3] / 1000 + 0.0005
            and s[2] / 1000 - 0.0005 <= label[2] <= s[4] / 1000 + 0.0005 for s in pin["shapes"])]
        if not inside:
            problems.append(f"pin {name} has no label on {'/'.join(sorted(layers))} at its place")
    empty = [c.name for c in layout.each_cell() if c.is_empty() and not c.name.startswith("fakeram")]
    if empty:
        problems.append(f"{len(empty)} cells without layout, first {empty[0]}")
    record("gds", problems, f"top {top}, {layout.cells()} cells, metal and via layers of the kit's map, "
           f"{len(def_pins)} pin labels at their places")


# Netlists: module ports, instance counts, physical-only cells
def read_netlist(path):
    ports = set()
    masters = {}
    supplies = 0
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;")
    instance = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(")
    with open(path) as handle:
        for line in handle:
            found = declaration.match(line)
            if found:
                name = found.group(4)
                if found.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                continue
            found = instance.match(line)
            if found:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
            if ".VDD(" in line:
                supplies += 1
    return ports, masters, supplies


def check_netlists(logical, physical, def_path, def_pins):
    components = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                components[master] = components.get(master, 0) + 1
    physical_only = {m for m in components if re.match(r"(FILLER|TAPCELL|DECAP|ENDCAP)", m)}
    expected_logical = sum(n for m, n in components.items() if m not in physical_only)
    signal_ports = {name for name in def_pins if name not in SUPPLIES}
    for name, path, expected, keeps in (("netlist", logical, expected_logical, False),
                                        ("netlist_physical", physical, sum(components.values()), True)):
        problems = []
        if not os.path.exists(path):
            record(name, [f"{path} is missing"], "")
            continue
        ports, masters, supplies = read_netlist(path)
        count = sum(masters.values())
        if not signal_ports <= ports:
            problems.append(f"ports missing: {sorted(signal_ports - ports)[:5]}")
        if count != expected:
            problems.append(f"{count} instances against {expected} in the layout")
        kept = sum(n for m, n in masters.items() if m in physical_only)
        if keeps and kept != sum(components[m] for m in physical_only):
            problems.append(f"{kept} physical-only cells against {sum(components[m] for m in physical_only)}")
        if not keeps and kept:
            problems.append(f"{kept} physical-only cells ({', '.join(sorted(m for m in masters if m in physical_only))})")
        if keeps and supplies == 0:
            problems.append("no supply connections")
        record(name, problems, f"{count} instances, {len(ports)} port bits"
               + (f", {kept} physical-only cells with supplies" if keeps else ", no physical-only cell"))


# Liberty: a small reader for the groups and attributes that a model holds
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*\{|([\w.]+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*;|([\w.]+)\s*\(([^)]*)\)\s*;|(\}))')
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        found = token.match(text, position)
        if not found:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty near: {text[position:position + 60]!r}")
            break
        position = found.end()
        if found.group(1):
            group = {"type": found.group(1), "name": found.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif found.group(3):
            stack[-1]["attrs"][found.group(3)] = found.group(4).strip('"')
        elif found.group(5):
            stack[-1]["attrs"].setdefault(found.group(5), []).append(found.group(6))
        else:
            stack.pop()
    if len(stack) != 1 or not root["groups"]:
        raise ValueError("unbalanced Liberty groups")
    return root["groups"][0]


def model_arcs(cell):
    pins = {}
    for group in cell["groups"]:
        members = [group] if group["type"] in ("pin", "pg_pin") else \
            [g for g in group["groups"] if g["type"] == "pin"] if group["type"] == "bus" else []
        for pin in members:
            arcs = []
            for timing in (g for g in pin["groups"] if g["type"] == "timing"):
                values = {}
                for table in timing["groups"]:
                    numbers = re.findall(r"-?[\d.]+(?:e-?\d+)?", " ".join(table["attrs"].get("values", [""])))
                    if numbers:
                        values[table["type"]] = [float(n) for n in numbers]
                arcs.append((timing["attrs"].get("timing_type", "combinational"),
                             timing["attrs"].get("related_pin", ""), values))
            pins[pin["name"]] = {"kind": pin["type"], "attrs": pin["attrs"], "arcs": arcs}
    return pins


def check_liberty(path, corner, voltage, netlist_ports, top):
    problems = []
    if not os.path.exists(path):
        record(f"liberty_{corner}", [f"{path} is missing"], "")
        return None
    try:
        library = read_liberty(path)
    except ValueError as error:
        record(f"liberty_{corner}", [str(error)], "")
        return None
    if library["name"] != f"{top}_{corner}":
        problems.append(f"library {library['name']}")
    nominal = float(library["attrs"].get("nom_voltage", "nan"))
    if not math.isclose(nominal, voltage, abs_tol=1e-6):
        problems.append(f"nom_voltage {nominal} against {voltage} V")
    cells = [g for g in library["groups"] if g["type"] == "cell" and g["name"] == top]
    if not cells:
        record(f"liberty_{corner}", problems + [f"no cell {top}"], "")
        return None
    cell = cells[0]
    if not re.fullmatch(r"[\d.]+", cell["attrs"].get("area", "")) or float(cell["attrs"]["area"]) <= 0:
        problems.append(f"area {cell['attrs'].get('area')!r}")
    pins = model_arcs(cell)
    for name in SUPPLIES:
        if pins.get(name, {}).get("kind") != "pg_pin":
            problems.append(f"{name} is not a pg_pin")
    arcs = 0
    for port in sorted(netlist_ports):
        pin = pins.get(port)
        if pin is None:
            problems.append(f"pin {port} missing")
            continue
        kinds = {(arc[0], arc[1]) for arc in pin["arcs"]}
        arcs += len(kinds)
        if port in CLOCKS:
            if pin["attrs"].get("clock") != "true" or not {("min_clock_tree_path", ""), ("max_clock_tree_path", "")} <= kinds:
                problems.append(f"clock {port} has no clock tree latency")
            continue
        if exempt(port):
            continue
        clock = port_clock(port)
        direction = pin["attrs"].get("direction")
        if direction == "input":
            needed = {("setup_rising", clock)}
            if not port.endswith("_rst_n"):
                needed.add(("hold_rising", clock))
        else:
            needed = {("rising_edge", clock)}
        if clock is None or not needed <= kinds:
            problems.append(f"{port} lacks {sorted(needed - kinds)}")
    latency = {}
    for clock in CLOCKS:
        for arc in pins.get(clock, {"arcs": []})["arcs"]:
            if arc[0].endswith("clock_tree_path"):
                latency[(clock, arc[0][:3])] = max(arc[2].get("cell_rise", [math.nan]))
    figure = ", ".join(f"{clock} {latency.get((clock, 'min'), math.nan):.1f} to "
                       f"{latency.get((clock, 'max'), math.nan):.1f} ps" for clock in CLOCKS)
    record(f"liberty_{corner}", problems, f"{arcs} arcs on {len(netlist_ports)} ports, clock tree {figure}")
    return pins


def check_spef(path, corner, ports, nets, top):
    problems = []
    if not os.path.exists(path):
        record(f"spef_{corner}", [f"{path} is missing"], "")
        return
    design = None
    listed = set()
    names = {}
    count = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                count += 1
            elif section == "names" and line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                word = line.split()[0]
                if word.startswith("*") and word not in names:
                    section = None
                else:
                    listed.add(names.get(word, word).replace("\\", ""))
    if design != top:
        problems.append(f"design {design}")
    missing = ports - listed
    if missing:
        problems.append(f"{len(missing)} ports not in *PORTS, first {sorted(missing)[0]}")
    # A net without wires, such as that of an unread input, gets no D_NET.
    if count < 0.999 * nets:
        problems.append(f"{count} nets against {nets} in the layout")
    record(f"spef_{corner}", problems, f"{count} nets, {len(listed)} ports")


def check_sdc(path, mode, signal_ports):
    problems = []
    if not os.path.exists(path):
        record(f"sdc_{mode}", [f"{path} is missing"], "")
        return
    text = open(path).read()
    statements = re.sub(r"\\\n\s*", " ", text).splitlines()
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("source", "read_sdc", "include", "set", "proc", "namespace", "foreach", "if"):
            problems.append(f"'{words[0]}' reads or computes outside the file: {statement[:60]}")
        unbraced = re.sub(r"\{[^{}]*\}", "", statement)
        if "$" in unbraced or "[expr" in unbraced:
            problems.append(f"a variable or expression is left: {statement[:60]}")
    for clock, period in MODES[mode]["periods"].items():
        found = re.search(r"create_clock -name %s -period ([\d.]+)" % clock, text)
        if not found or abs(float(found.group(1)) - period) > 1e-3:
            problems.append(f"{clock} period {found.group(1) if found else 'missing'} against {period}")
    if not re.search(r"set_case_analysis %s \[get_ports \{scan_en\}\]" % MODES[mode]["scan_en"], text):
        problems.append(f"scan_en is not held at {MODES[mode]['scan_en']}")
    constrained = set(re.findall(r"set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]\s*$", text, re.M))
    held = set(re.findall(r"set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text))
    open_ports = sorted(p for p in signal_ports - constrained - held - set(CLOCKS) if not exempt(p))
    if open_ports:
        problems.append(f"{len(open_ports)} ports without a delay, first {open_ports[0]}")
    record(f"sdc_{mode}", problems, f"{len(constrained)} port delays, clocks "
           + ", ".join(f"{clock} {period:g} ps" for clock, period in MODES[mode]["periods"].items()))


# Sessions of OpenROAD that read the views as an integrator's timing run would
def run_session(name, command, script, work):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    try:
        result = subprocess.run(command.split() + [path], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return 1, ["timed out"]
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    complaints = [line for line in (result.stdout + result.stderr).splitlines()
                  if re.search(r"\b(Warning|Error|ERROR|WARNING)\b", line) and not re.search(r"Warning 1212:|STA-1212", line)]
    if "READBACK DONE" not in result.stdout:
        complaints.append(f"session stopped, see {log}")
    return result.returncode, complaints


def readback(args, libraries, ports):
    quoted = " ".join("{%s}" % lib for lib in libraries)
    for mode in args.modes:
        spef = f"read_spef {os.path.abspath(os.path.join(args.handoff, args.top + '_' + args.corners[0] + '.spef'))}\n" \
            if mode == args.modes[0] else ""
        script = (f"suppress_msg 1212\nforeach lib {{{quoted}}} {{ read_liberty $lib }}\n"
                  f"read_verilog {os.path.abspath(os.path.join(args.handoff, args.top + '.v'))}\n"
                  f"link_design {args.top}\n{spef}"
                  f"read_sdc {os.path.abspath(os.path.join(args.handoff, f'{args.top}_{mode}.sdc'))}\n"
                  "report_checks -path_delay max -group_path_count 1 -format end\nputs \"READBACK DONE\"\n")
        status, complaints = run_session(f"readback_{mode}", args.sta, script, args.work)
        if status:
            complaints.append(f"exit {status}")
        record(f"readback_{mode}", complaints, "netlist, " + ("SPEF, " if spef else "") + f"{mode} SDC read and linked")
    models = " ".join("{%s}" % os.path.abspath(os.path.join(args.handoff, f"{args.top}_{corner}.lib"))
                      for corner in args.corners)
    script = f"foreach lib {{{models}}} {{ read_liberty $lib }}\nputs \"READBACK DONE\"\n"
    status, complaints = run_session("readback_models", args.sta, script, args.work)
    record("readback_models", complaints + ([f"exit {status}"] if status else []), "models read by OpenSTA")


# The models' port-to-register figures against the routed database's own timing
def compare(args, models):
    problems = []
    rows = []
    for corner in args.corners:
        path = os.path.join(args.work, f"compare_{corner}.txt")
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        for line in open(path):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 8:
                problems.append(f"unparsed line in {path}: {line.strip()}")
                continue
            _, port, clock, period, setup, hold, setup_signoff, hold_signoff = words
            pins = models.get(corner)
            if pins is None or port not in pins:
                problems.append(f"{corner}: no model pin {port}")
                continue
            figures = {arc[0]: max(max(v) for v in arc[2].values()) for arc in pins[port]["arcs"] if arc[1] == clock}
            period = float(period)
            for kind, slack, signoff_slack in (("setup", setup, setup_signoff), ("hold", hold, hold_signoff)):
                model = figures.get(f"{kind}_rising")
                if model is None or slack == "nan":
                    if model is not None or slack != "nan":
                        problems.append(f"{corner} {port} {kind}: model {model}, block slack {slack}")
                    continue
                block = period - float(slack) if kind == "setup" else -float(slack)
                signoff = period - float(signoff_slack) if kind == "setup" else -float(signoff_slack)
                rows.append((corner, port, kind, model, block, signoff))
                if abs(model - block) > TOLERANCE_PS:
                    problems.append(f"{corner} {port} {kind}: model {model:.1f} ps, block {block:.1f} ps")
    table = os.path.join(args.work, "compare.txt")
    with open(table, "w") as handle:
        handle.write("# corner port check model_ps block_ps block_with_ocv_and_driver_ps\n")
        for row in rows:
            handle.write("%s %s %s %.1f %.1f %.1f\n" % row)
    if not rows:
        problems.append("no figure compared")
    worst = max((abs(r[3] - r[4]) for r in rows), default=math.nan)
    ocv = max((r[5] - r[3] for r in rows), default=math.nan)
    record("model_compare", problems, f"{len(rows)} figures within {worst:.1f} ps of the block's own timing "
           f"(tolerance {TOLERANCE_PS:g} ps); OCV and port driver add up to {ocv:.1f} ps, see {table}")


def tech_value(path, key):
    text = open(path).read()
    found = re.search(r"^set tech\(%s\) (\{[^}]*\}|\S+)" % re.escape(key), text, re.M)
    if not found:
        sys.exit(f"check_handoff: no tech({key}) in {path}")
    return found.group(1).strip("{}").split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True, type=str.split)
    parser.add_argument("--modes", required=True, type=str.split)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--skip-sessions", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    view = lambda suffix: os.path.join(args.handoff, args.top + suffix)
    die, def_pins, straps = read_def(args.def_path)
    with open(args.def_path) as handle:
        nets = next(int(line.split()[1]) for line in handle if line.startswith("NETS "))
    signal_ports = {name for name in def_pins if name not in SUPPLIES}

    check_gds(view(".gds"), die, def_pins, read_layer_map(args.layer_map), args.top)
    check_lef(view(".lef"), die, def_pins, straps, args.top)
    check_netlists(view(".v"), view("_physical.v"), args.def_path, def_pins)
    netlist_ports = read_netlist(view(".v"))[0] if os.path.exists(view(".v")) else signal_ports
    models = {}
    for corner in args.corners:
        voltage = float(tech_value(args.tech, f"voltage,{corner}")[0])
        models[corner] = check_liberty(view(f"_{corner}.lib"), corner, voltage, netlist_ports, args.top)
        check_spef(view(f"_{corner}.spef"), corner, signal_ports, nets, args.top)
    for mode in args.modes:
        check_sdc(view(f"_{mode}.sdc"), mode, signal_ports)
    if args.skip_sessions:
        record("sessions", ["the read-back sessions and the model comparison were skipped (--skip-sessions)"], "")
    else:
        readback(args, tech_value(args.tech, f"lib,{args.corners[0]}"), signal_ports)
        compare(args, models)

    failed = [name for name, verdict in results if verdict == "FAIL"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    print("HANDOFF " + ("FAIL: " + " ".join(failed) if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
