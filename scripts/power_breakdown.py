#!/usr/bin/env python3
"""Power of a sign-off run split by group, with gate duties, delay-cell causes and savings estimates."""

import argparse
import gzip
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.001
BANK_MACRO = "fakeram_256x128"
QUEUE_MACRO = "fakeram7_64x256"
TREE_SWAP = ("BUFx24_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_SL")
PAD_SWAP = ("BUFx24_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL")
SLEW_PS = 20.0
SLEW_RANGE_PS = (10.0, 40.0)
REGATE_FLOOR_MW = 0.2
TARGET_CAP_MW = 68.9

CLOCK_SUBGROUPS = [
    ("trunk", re.compile(r"clock_(root|repeater\d+|tap\d+)$")),
    ("gate and register drivers", re.compile(r"clock_tap\d+_(gates\d+|registers)$")),
    ("branch pads", re.compile(r"clock_pad\d+$")),
    ("tree and leaf buffers", re.compile(r"clkbuf_")),
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"spare_g\d+_")


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty input {path}")
    return path


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]


def parse_group_text(text):
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-!*]+|[(){}:;,]', text.replace("\\\n", " "))
    root, stack, index = Group("root", []), [], 0
    stack.append(root)
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attrs[word] = tokens[index + 2].strip('"')
            index += 3
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs[word] = args
                index = close + 1
            continue
        index += 1
    return root


class Liberty:
    """Pin directions, capacitances and clock flags of every cell, and whole groups of a few cells."""

    def __init__(self, paths, detail):
        self.pins = {}
        self.cap_unit = {}
        self.cells = {}
        for path in paths:
            self.read(need(path), detail)

    def read(self, path, detail):
        stack, cell, pin, unit, capture = [], None, None, 1e-15, None
        for line in open_text(path):
            line = re.sub(r"/\*.*?\*/", "", line)
            unit_match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if unit_match:
                unit = float(unit_match.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit_match.group(2).lower()]
            if capture is not None:
                capture.append(line)
            opens, closes = line.count("{"), line.count("}")
            if opens:
                match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("?", "")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = name
                    self.pins[cell] = {}
                    self.cap_unit[cell] = unit
                    if cell in detail:
                        capture = [line]
                elif kind in ("pin", "bus") and cell:
                    pin = name
                    self.pins[cell].setdefault(pin, {"bus": kind == "bus"})
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute and pin and stack and stack[-1] in ("pin", "bus"):
                key, value = attribute.groups()
                if key in ("direction", "capacitance", "clock"):
                    self.pins[cell][pin][key] = value.strip()
            for _ in range(closes):
                kind = stack.pop()
                if kind in ("pin", "bus"):
                    pin = None
                if kind == "cell" and len(stack) == 1:
                    if capture is not None:
                        self.cells[cell] = parse_group_text("".join(capture)).groups[0]
                    cell, capture = None, None
        if stack:
            raise InputError(f"unbalanced braces in {path}")

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        info = self.pins.get(cell, {}).get(pin) or self.pins.get(cell, {}).get(base)
        if not info or "direction" not in info:
            raise InputError(f"no direction for {cell}/{pin} in the Liberty files")
        return info["direction"]

    def capacitance(self, cell, pin):
        info = self.pins.get(cell, {}).get(pin) or self.pins.get(cell, {}).get(pin.split("[")[0])
        return float(info.get("capacitance", 0.0)) * self.cap_unit[cell]

    def clock_pin(self, cell):
        return [p for p, info in self.pins.get(cell, {}).items() if info.get("clock") == "true"]


def table_value(table, x, y=None):
    index_1 = [float(v) for v in table.attrs["index_1"][0].split(",")]
    rows = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    if y is None:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        return interpolate(index_1, row, x)
    index_2 = [float(v) for v in table.attrs["index_2"][0].split(",")]
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = max(0, min(len(axis) - 2, next((i - 1 for i, a in enumerate(axis) if a > x), len(axis) - 2)))
    span = axis[low + 1] - axis[low]
    return values[low] + (values[low + 1] - values[low]) * (x - axis[low]) / span


def output_energy(liberty, cell, slew_ps, load_ff):
    """Rise plus fall internal energy of the Y arc in library units, summed over its groups."""
    group = liberty.cells[cell]
    total = 0.0
    for power in group.find("pin", "Y")[0].find("internal_power"):
        for kind in ("rise_power", "fall_power"):
            for table in power.find(kind):
                total += table_value(table, slew_ps, load_ff)
    return total


def cell_leakage(liberty, cell):
    group = liberty.cells[cell]
    if "cell_leakage_power" in group.attrs:
        return float(group.attrs["cell_leakage_power"])
    values = [float(g.attrs["value"]) for g in group.find("leakage_power")]
    return sum(values) / len(values)


def macro_clock_energy(liberty, cell):
    """Joules per clock-pin edge: the mean of the rise and fall tables at their first point."""
    clock = liberty.clock_pin(cell)[0]
    pin = [g for g in liberty.cells[cell].groups if g.kind == "pin" and g.args == [clock]][0]
    energies = [table_value(t, 0.0) for p in pin.find("internal_power") for kind in ("rise_power", "fall_power")
                for t in p.find(kind)]
    if not energies:
        raise InputError(f"no clock-pin internal power for {cell}")
    return statistics.mean(energies) * liberty.cap_unit[cell]


# Run inputs

def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(v) for v in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed figures") from None
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"{path}:{number}: components do not add up to the row's total")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"no rows in {path}")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity, tail = {}, False
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip("\n")
        if tail:
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach {objects setter}"):
            tail = True
        else:
            raise InputError(f"{path}:{number}: unparsed line")
    if not tail:
        raise InputError(f"{path} ends without the block that applies the activity")
    return activity


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [n.strip().lstrip("\\") for n in expression[1:-1].split(",")]
    return [expression.lstrip("\\")] if expression else []


def read_netlist(path, liberty):
    text = open(need(path)).read()
    header = re.search(r"^module\s+(\S+)\s*\(.*?\);", text, re.S | re.M)
    if not header or text.count("\nendmodule") != 1:
        raise InputError(f"{path} is not a flat netlist of one module")
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    cells, pins_of, driver, sinks = {}, {}, {}, defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise InputError(f"unparsed port declaration in {path}: {statement[:80]}")
            names = [match.group(4)] if match.group(2) is None else [
                f"{match.group(4)}[{i}]" for i in range(int(match.group(3)), int(match.group(2)) + 1)]
            for name in names:
                ports[name] = word
            continue
        if word == "wire":
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"unparsed statement in {path}: {statement[:80]}")
        cell, instance, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cells[instance] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            nets = split_nets(expression)
            if len(nets) == 1 and not liberty.pins.get(cell, {}).get(pin, {}).get("bus"):
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        pins_of[instance] = pins
        for pin, net in pins.items():
            if liberty.direction(cell, pin) == "output":
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
        else:
            sinks[port].append((None, port))
    return ports, cells, pins_of, driver, sinks


def read_wire_caps(path, nets):
    """Wire capacitance in farads of the named nets; the extractor leaves pin capacitance out."""
    wanted, codes, caps, unit = set(nets), {}, {}, None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, scale, name = line.split()
                unit = float(scale) * {"FF": 1e-15, "PF": 1e-12}[name.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and codes is not None:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name = parts[1].replace("\\", "")
                    if name in wanted:
                        codes[parts[0]] = name
            if line.startswith("*D_NET"):
                _, code, total = line.split()[:3]
                if code in codes:
                    caps[codes[code]] = float(total) * unit
    missing = wanted - set(caps)
    if unit is None or missing:
        raise InputError(f"{path}: {len(missing)} clock nets without parasitics")
    return caps


# Report helpers

def mw(watts):
    return watts * 1e3


def table(title, header, rows, out):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    out.append(title)
    out.append("  " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    for row in rows:
        out.append("  " + "  ".join(str(x).rjust(w) if i else str(x).ljust(w)
                                    for i, (x, w) in enumerate(zip(row, widths))))
    out.append("")


def f3(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--design", default="binner")
    parser.add_argument("--limits", default="signoff/binner.limits.toml")
    parser.add_argument("--report")
    args = parser.parse_args()
    out = []
    try:
        status = breakdown(args, out)
    except InputError as error:
        out.append(f"POWER_BREAKDOWN FAIL: {error}")
        status = 1
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return status


def breakdown(args, out):
    build = Path(args.build)
    signoff = build / "signoff" / args.design
    results = build / args.design
    power_dir = signoff / "power"

    # Sign-off figures and the fixed macro figures
    report = json.loads(need(signoff / "report.json").read_text())
    figures = {k: v["value"] for k, v in report["checks"]["power"]["figures"].items()}
    limits = tomllib.loads(need(args.limits).read_text())
    fixed_per_macro = limits["power"]["macro_mw"]

    libraries = re.search(r"set ::so::libs \[list (.*)\]", need(power_dir / "power.tcl").read_text())
    if not libraries:
        raise InputError("no Liberty list in power.tcl")
    library_paths = re.findall(r'"([^"]+)"', libraries.group(1))
    detail = {BANK_MACRO, QUEUE_MACRO, *TREE_SWAP, *PAD_SWAP}
    liberty = Liberty(library_paths, detail)
    missing = detail - set(liberty.cells)
    if missing:
        raise InputError(f"cells not in the power run's Liberty files: {sorted(missing)}")

    rows = read_instances(power_dir / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    ports, cells, pins_of, driver, sinks = read_netlist(results / "6_final.v", liberty)

    # Netlist and table must name the same cells
    only_netlist = set(cells) - set(rows)
    only_table = {name for name, row in rows.items() if name not in cells and not PHYSICAL.match(row[0])}
    if only_netlist or only_table:
        raise InputError(f"netlist and power table differ: {len(only_netlist)} instances only in the netlist, "
                         f"{len(only_table)} only in the table")
    for name, cell in cells.items():
        if rows[name][0] != cell:
            raise InputError(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")

    def density(instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key][0]

    table_total = sum(r[4] for r in rows.values())
    component_total = [sum(r[i] for r in rows.values()) for i in (1, 2, 3)]

    # Confirm the sign-off figure
    macro_count = Counter(row[0] for row in rows.values() if row[0] in fixed_per_macro)
    fixed = sum(fixed_per_macro[cell] * count for cell, count in macro_count.items()) * 1e-3
    out.append(f"Power breakdown of {build} at TT on the workload run")
    out.append("")
    out.append(f"table total {mw(table_total):.3f} mW (internal {mw(component_total[0]):.3f}, switching "
               f"{mw(component_total[1]):.3f}, leakage {mw(component_total[2]):.3f})")
    out.append("fixed macro figures of the specification: " + ", ".join(
        f"{fixed_per_macro[c]:.1f} mW x {n} {c}" for c, n in sorted(macro_count.items())) + f" = {mw(fixed):.3f} mW")
    out.append(f"sign-off power {figures['power_mw']:.3f} mW, table plus fixed {mw(table_total + fixed):.3f} mW")
    out.append(f"sign-off macro power {figures['macro_power_mw']:.3f} mW, clock power "
               f"{figures['clock_power_mw']:.3f} mW")
    out.append("")
    sign_off_ok = math.isclose(figures["power_mw"], mw(table_total + fixed), abs_tol=0.01)

    # Clock network from the clock ports
    clock_names = [n for clock in limits["timing"]["clock"] for n in clock["name"] if n in ports]
    clock_root_of, gate_of, order = {}, {}, []
    frontier = [(net, net, None) for net in clock_names]
    clock_sinks = []
    while frontier:
        net, root, gate = frontier.pop()
        for instance, pin in sinks.get(net, []):
            if instance is None:
                continue
            cell = cells[instance]
            if cell.startswith("ICG") and pin == "CLK":
                output, next_gate = pins_of[instance]["GCLK"], re.sub(r"_clone\d+$", "", instance)
            elif re.match(r"(BUF|INV)", cell) and pin == "A":
                output = pins_of[instance]["Y"]
                next_gate = instance if re.match(r"clock_tap\d+_registers$", instance) else gate
            else:
                clock_sinks.append((instance, pin, root, gate))
                continue
            if instance in clock_root_of:
                continue
            clock_root_of[instance], gate_of[instance] = root, gate
            order.append(instance)
            frontier.append((output, root, next_gate))
    root_density = {name: density(None, name) for name in clock_names}
    core = clock_names[0]
    core_density = root_density[core]

    # Macros
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])

    def add(group, internal=0.0, switching=0.0, leakage=0.0):
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage

    macros = sorted(n for n, c in cells.items() if c in (BANK_MACRO, QUEUE_MACRO))
    macro_rows = []
    for name in macros:
        cell, internal, switching, leakage, total = rows[name]
        clock_pin = liberty.clock_pin(cell)[0]
        energy = macro_clock_energy(liberty, cell)
        clock_part = energy * density(name, clock_pin)
        if clock_part > internal * (1 + 1e-6):
            raise InputError(f"{name}: clock-pin estimate exceeds the macro's internal power")
        kind = "bank" if cell == BANK_MACRO else "queue"
        add(f"macro clock pins ({kind})", internal=clock_part)
        add("macro data pins", internal=internal - clock_part, switching=switching)
        add("macro leakage", leakage=leakage)
        macro_rows.append((name, cell, energy, clock_part, internal - clock_part + switching, leakage))

    # Flops and their clock pins
    flops = [n for n, c in cells.items() if liberty.clock_pin(c) and not c.startswith("ICG")
             and c not in (BANK_MACRO, QUEUE_MACRO) and not SPARE.match(n)]
    per_clock_edge = defaultdict(list)
    flop_clock = {}
    for name in flops:
        cell = cells[name]
        clock_pin = liberty.clock_pin(cell)[0]
        clock_density = density(name, clock_pin)
        other = [p for p in pins_of[name] if p != clock_pin]
        if clock_density > 0 and all(density(name, p) == 0 for p in other):
            per_clock_edge[cell].append(rows[name][1] / clock_density)
        flop_clock[name] = clock_density
    edge_energy = {}
    for cell in {cells[n] for n in flops}:
        if per_clock_edge[cell]:
            edge_energy[cell] = (statistics.median(per_clock_edge[cell]), len(per_clock_edge[cell]), "idle flops")
        else:
            samples = [rows[n][1] / flop_clock[n] for n in flops if cells[n] == cell and flop_clock[n] > 0]
            edge_energy[cell] = (min(samples) if samples else 0.0, 0, "lowest of its flops")
    flop_clock_power = {}
    for name in flops:
        cell, internal, switching, leakage, total = rows[name]
        part = min(internal, edge_energy[cell][0] * flop_clock[name])
        flop_clock_power[name] = part
        add("register clock pins", internal=part)
        add("registers, data and leakage", internal=internal - part, switching=switching, leakage=leakage)

    # Everything else
    clock_members = {}
    for name in order:
        subgroup = "other clock buffers"
        if cells[name].startswith("ICG"):
            subgroup = "clock gates (ICG)"
        else:
            for label, pattern in CLOCK_SUBGROUPS:
                if pattern.match(name):
                    subgroup = label
                    break
        clock_members[name] = subgroup
    flop_set, macro_set = set(flops), set(macros)
    delay_cells = []
    for name, row in rows.items():
        cell, internal, switching, leakage, total = row
        if name in flop_set or name in macro_set:
            continue
        if PHYSICAL.match(cell):
            group = "tap and filler cells"
        elif SPARE.match(name):
            group = "spare cells"
        elif name in clock_members:
            group = f"clock: {clock_members[name]}"
        elif re.match(r"HB\d", cell):
            group = "delay cells (HB)"
            delay_cells.append(name)
        elif re.match(r"(BUF|INV)", cell):
            group = "data buffers and inverters"
        else:
            group = "combinational logic"
        add(group, internal, switching, leakage)

    group_order = ["macro clock pins (bank)", "macro clock pins (queue)", "macro data pins", "macro leakage",
                   "clock: trunk", "clock: gate and register drivers", "clock: branch pads",
                   "clock: tree and leaf buffers", "clock: clock gates (ICG)", "clock: other clock buffers",
                   "register clock pins", "registers, data and leakage", "combinational logic",
                   "data buffers and inverters", "delay cells (HB)", "spare cells", "tap and filler cells"]
    unknown = set(groups) - set(group_order)
    if unknown:
        raise InputError(f"groups without a place in the report: {sorted(unknown)}")
    group_rows = []
    for group in group_order:
        if group in groups:
            internal, switching, leakage = groups[group]
            group_rows.append([group, f3(mw(internal)), f3(mw(switching)), f3(mw(leakage)),
                               f3(mw(internal + switching + leakage)),
                               f"{100 * (internal + switching + leakage) / table_total:.1f}"])
    group_sum = sum(sum(v) for v in groups.values())
    group_rows.append(["sum of groups", f3(mw(sum(v[0] for v in groups.values()))),
                       f3(mw(sum(v[1] for v in groups.values()))), f3(mw(sum(v[2] for v in groups.values()))),
                       f3(mw(group_sum)), "100.0"])
    group_rows.append(["fixed macro figures", "", "", "", f3(mw(fixed)), ""])
    group_rows.append(["sign-off total", "", "", "", f3(mw(group_sum + fixed)), ""])
    table("Power by group (mW)", ["group", "internal", "switching", "leakage", "total", "% of table"],
          group_rows, out)
    error = abs(group_sum - table_total) / table_total
    out.append(f"check: groups {mw(group_sum):.4f} mW against table {mw(table_total):.4f} mW, "
               f"difference {100 * error:.4f} % (limit {100 * TOLERANCE:.1f} %)")
    out.append(f"check: table plus fixed {mw(table_total + fixed):.3f} mW against sign-off "
               f"{figures['power_mw']:.3f} mW")
    out.append("")

    # Clock network by master
    by_master = defaultdict(lambda: [0, 0.0])
    for name, subgroup in clock_members.items():
        entry = by_master[(subgroup, cells[name])]
        entry[0] += 1
        entry[1] += rows[name][4]
    table("Clock network by sub-group and master", ["sub-group", "master", "cells", "mW"],
          [[s, m, n, f3(mw(p))] for (s, m), (n, p) in sorted(by_master.items(), key=lambda x: -x[1][1])], out)

    # Flop clock energy
    table("Clock-pin energy per clock transition of each flop master", ["master", "fJ", "from", "flops"],
          [[c, f"{e * 1e15:.3f}", how, sum(1 for n in flops if cells[n] == c) if not k else k]
           for c, (e, k, how) in sorted(edge_energy.items())], out)

    # Leakage by threshold voltage
    leakage_vt = dict.fromkeys(["R", "L", "SL", "macros"], 0.0)
    for name, row in rows.items():
        match = VT_SUFFIX.search(row[0])
        flavour = "macros" if name in macro_set else (match.group(1) if match else "other")
        leakage_vt[flavour] = leakage_vt.get(flavour, 0.0) + row[3]
    table("Leakage by threshold voltage (mW)", ["flavour", "leakage"],
          [[k, f3(mw(v))] for k, v in leakage_vt.items()] +
          [["sum", f3(mw(sum(leakage_vt.values())))]], out)

    # Macros
    table("Macros (mW)", ["macro", "pJ per edge", "clock pin", "data pins", "leakage"],
          [[n, f"{e * 1e12:.3f}", f3(mw(c)), f3(mw(d)), f3(mw(l))] for n, _, e, c, d, l in macro_rows], out)

    # Gate duties
    def upstream_gate(net):
        while True:
            instance, pin = driver.get(net, (None, net))
            if instance is None:
                return None
            if cells[instance].startswith("ICG"):
                return instance
            if re.match(r"clock_tap\d+_registers$", instance):
                return instance
            net = pins_of[instance]["A"]

    gate_rows = []
    gate_duty = {}
    for name in sorted(n for n in clock_members if cells[n].startswith("ICG")):
        duty = density(name, "GCLK") / root_density[clock_root_of[name]]
        gate_duty[name] = duty
        gate_rows.append([name, clock_root_of[name], f"{duty:.4f}", f"{activity[name + '.ENA'][1]:.4f}"])
    table("Clock gates: fraction of root-clock cycles in which GCLK runs", ["gate", "root", "duty", "ENA duty"],
          gate_rows, out)

    bank_rows, bank_saving = [], 0.0
    clock_period_edges = core_density
    for name, cell, energy, clock_part, _, _ in macro_rows:
        gate = upstream_gate(pins_of[name][liberty.clock_pin(cell)[0]])
        access = activity[f"{name}.ce_in"][1]
        duty = gate_duty.get(gate, 1.0) if gate and cells[gate].startswith("ICG") else 1.0
        full = energy * clock_period_edges
        saving = max(0.0, duty - access) * full if cell == BANK_MACRO else 0.0
        bank_saving += saving
        bank_rows.append([name, gate or "-", f"{duty:.4f}", f"{access:.4f}", f"{mw(full):.3f}", f3(mw(saving))])
    table("Macro access against its gate (rates are fractions of core cycles; saving is an SRAM-model estimate)",
          ["macro", "gate", "gate duty", "ce_in high", "mW if every cycle", "saving mW"], bank_rows, out)
    out.append(f"bank macro gates: estimated saving {mw(bank_saving):.3f} mW (SRAM model)")
    out.append("")

    # Delay cells by cause
    def follow(net, seen):
        found = []
        for instance, pin in sinks.get(net, []):
            if instance is None:
                found.append(("other: output port", None))
                continue
            cell = cells[instance]
            if re.match(r"(HB\d|BUF)", cell) and instance not in clock_members:
                if instance not in seen:
                    seen.add(instance)
                    found += follow(pins_of[instance]["Y"], seen)
            elif cell == BANK_MACRO:
                found.append(("bank macro inputs", instance))
            elif cell == QUEUE_MACRO:
                found.append(("queue macro inputs", instance))
            elif instance in flop_set and pin == "SI":
                found.append(("shift mode Q to SI", instance))
            elif instance in flop_set and pin == "D":
                found.append(("functional flop to flop", instance))
            elif instance in flop_set:
                found.append((f"other: flop {pin}", instance))
            elif cell.startswith("ICG"):
                found.append((f"other: clock gate {pin}", instance))
            else:
                found.append(("other: logic input", instance))
        return found

    priority = ["bank macro inputs", "queue macro inputs", "shift mode Q to SI", "functional flop to flop"]
    causes = defaultdict(lambda: [0, 0.0, Counter()])
    mixed = 0
    for name in delay_cells:
        found = {cause for cause, _ in follow(pins_of[name]["Y"], {name})}
        if len(found) > 1:
            mixed += 1
        cause = next((p for p in priority if p in found), min(found) if found else "other: no sink")
        entry = causes[cause]
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2]["hold*" if name.startswith("hold") else "other names"] += 1
    delay_total = sum(v[1] for v in causes.values())
    table("Delay cells by the sink their output reaches", ["cause", "cells", "mW", "hold*", "other names"],
          [[c, v[0], f3(mw(v[1])), v[2]["hold*"], v[2]["other names"]]
           for c, v in sorted(causes.items(), key=lambda x: -x[1][0])] +
          [["all", len(delay_cells), f3(mw(delay_total)),
            sum(v[2]["hold*"] for v in causes.values()), sum(v[2]["other names"] for v in causes.values())]], out)
    out.append(f"{mixed} delay cells reach sinks of more than one cause and are counted once, under the first of: "
               + ", ".join(priority) + ".")
    masters = Counter(cells[n] for n in delay_cells)
    out.append("delay cell masters: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    out.append("")

    # Clock buffer sizes
    swap_nets = [pins_of[n]["Y"] for n, s in clock_members.items()
                 if s in ("tree and leaf buffers", "branch pads") and cells[n] == TREE_SWAP[0]]
    wire = read_wire_caps(results / "6_final.spef", swap_nets)
    voltage = 0.7
    swap_rows, swap_saving = [], {}
    for label, subgroup, (old, new) in (("tree and leaf buffers", "tree and leaf buffers", TREE_SWAP),
                                        ("branch pads", "branch pads", PAD_SWAP)):
        chosen = [n for n, s in clock_members.items() if s == subgroup and cells[n] == old]
        estimates = []
        for slew in (SLEW_PS, *SLEW_RANGE_PS):
            internal_saving = leakage_saving = switching_saving = 0.0
            for name in chosen:
                net = pins_of[name]["Y"]
                load = wire[net] + sum(liberty.capacitance(cells[i], p) for i, p in sinks[net] if i)
                ratio = output_energy(liberty, new, slew, load * 1e15) / output_energy(liberty, old, slew, load * 1e15)
                internal_saving += rows[name][1] * (1 - ratio)
                leakage_saving += rows[name][3] * (1 - cell_leakage(liberty, new) / cell_leakage(liberty, old))
                delta_cap = liberty.capacitance(old, "A") - liberty.capacitance(new, "A")
                switching_saving += 0.5 * delta_cap * voltage ** 2 * density(name, "A")
            estimates.append((internal_saving, switching_saving, leakage_saving))
        internal_saving, switching_saving, leakage_saving = estimates[0]
        total = internal_saving + switching_saving + leakage_saving
        swap_saving[label] = total
        spread = [sum(e) for e in estimates[1:]]
        power = sum(rows[n][4] for n in chosen)
        swap_rows.append([label, f"{old} to {new}", len(chosen), f3(mw(power)), f3(mw(internal_saving)),
                          f3(mw(switching_saving)), f3(mw(leakage_saving)), f3(mw(total)),
                          f"{mw(min(spread)):.2f} to {mw(max(spread)):.2f}"])
    table(f"Clock buffer size, estimated saving (mW) with Liberty energies at {SLEW_PS:.0f} ps input slew and each "
          f"buffer's load, range over {SLEW_RANGE_PS[0]:.0f} to {SLEW_RANGE_PS[1]:.0f} ps",
          ["buffers", "swap", "cells", "now", "internal", "input pins", "leakage", "saving", "range"],
          swap_rows, out)

    # Register groups
    gate_clock = {}
    for name in flops:
        clock_pin = liberty.clock_pin(cells[name])[0]
        gate_clock[name] = upstream_gate(pins_of[name][clock_pin]) or "ungated port"

    def gate_key(gate):
        return re.sub(r"_clone\d+$", "", gate)

    outputs = {}
    for name in flops:
        output = [p for p in pins_of[name] if liberty.direction(cells[name], p) == "output"]
        changes = sum(density(name, p) for p in output[:1])
        outputs[name] = changes
    by_gate = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in flops:
        entry = by_gate[gate_key(gate_clock[name])]
        clocked = flop_clock[name] / 2
        entry[0] += 1
        entry[1] += flop_clock_power[name]
        entry[2] += clocked
        entry[3] += min(outputs[name], clocked)
    gate_table = []
    for gate, (count, power, clocked, changed) in sorted(by_gate.items(), key=lambda x: -x[1][1]):
        idle = 1 - changed / clocked if clocked else 1.0
        gate_table.append([gate, count, f3(mw(power)), f"{idle:.3f}"])
    table("Register groups by clock gate: flop clock-pin power and the share of clocked cycles in which a flop's "
          "output holds", ["gate or driver", "flops", "clock pins mW", "output holds"], gate_table, out)

    registers = defaultdict(list)
    for name in flops:
        register = re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", name))
        if register.startswith("_"):
            register = f"unnamed flops on {gate_key(gate_clock[name])}"
        registers[(register, gate_key(gate_clock[name]))].append(name)
    coarse = defaultdict(lambda: [0, 0.0, 0.0, set(), 0])
    for (register, gate), names in registers.items():
        power = sum(flop_clock_power[n] for n in names)
        busiest = max(min(1.0, 2 * outputs[n] / flop_clock[n]) if flop_clock[n] else 0.0 for n in names)
        key = re.sub(r"\[\d+\]", "[*]", register)
        entry = coarse[key]
        entry[0] += len(names)
        entry[1] += power
        entry[2] += power * (1 - busiest)
        entry[3].add(re.sub(r"\[\d+\]", "[*]", gate))
        entry[4] += 1
    candidates = sorted(((k, v) for k, v in coarse.items() if v[2] > REGATE_FLOOR_MW * 1e-3), key=lambda x: -x[1][2])
    regate_saving = sum(v[2] for _, v in candidates)
    table(f"Register groups where a gate closer to the flops would save over {REGATE_FLOOR_MW} mW (estimate, upper "
          "bound: each word is clocked only in cycles where its busiest bit changes)",
          ["register", "words", "flops", "gate now", "clock pins mW", "saving mW"],
          [[k, v[4], v[0], " ".join(sorted(v[3])), f3(mw(v[1])), f3(mw(v[2]))] for k, v in candidates], out)
    out.append(f"register groups: estimated saving {mw(regate_saving):.3f} mW in {len(candidates)} groups")
    out.append("")

    # Measures and target
    measures = [("bank macro gates (SRAM model)", bank_saving),
                ("tree and leaf buffers to BUFx12f", swap_saving["tree and leaf buffers"]),
                ("branch pads to BUFx8", swap_saving["branch pads"]),
                ("delay cells, all removed (bound)", delay_total)]
    total_saving = sum(v for _, v in measures)
    out.append(f"register groups, left for a later release: {mw(regate_saving):.3f} mW (bound), not in the target")
    release = figures["power_mw"]
    target = min(release - mw(total_saving), TARGET_CAP_MW)
    table("Measures and estimated savings (mW)", ["measure", "saving"],
          [[k, f3(mw(v))] for k, v in measures] + [["sum", f3(mw(total_saving))]], out)
    out.append(f"power target: {release:.2f} mW less {mw(total_saving):.2f} mW = {release - mw(total_saving):.2f} mW, "
               f"capped at 68.9 mW: {target:.2f} mW")
    out.append("")

    if error > TOLERANCE or not sign_off_ok:
        out.append("POWER_BREAKDOWN FAIL: " + ("groups do not add up to the table's total" if error > TOLERANCE
                                                else "table plus fixed macro figures is not the sign-off power"))
        return 1
    out.append(f"POWER_BREAKDOWN PASS: {len(groups)} groups add up to {mw(table_total):.3f} mW, "
               f"{mw(fixed):.1f} mW fixed on top gives {figures['power_mw']:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
