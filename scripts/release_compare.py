#!/usr/bin/env python3
"""Before-and-after tables of two sign-off runs, read from their build folders.

Each run (one or more) is given as NAME=BUILD, where BUILD is the build folder of a `make signoff` run after
`make power-breakdown`. The script reads, for each run:

  signoff/<design>/report.json     slack by check, mode and corner, cells, utilization, power
  checks/power_breakdown.txt       power by group and delay cells by cause (make power-breakdown)
  checks/utilization.txt           growth after the floorplan by class (make layout-checks)
  checks/clock.log                 insertion, skew and each macro's offset (make layout-checks),
                                   or the file given by --clock NAME=LOG
  flow/<design>/logs/*.log         stage times, from the logs' modification times, with --start NAME=EPOCH
  flow/<design>/logs/5_*.log       the detailed router's own peak memory (DRT-0267)
  a memory sampler's log           resident peaks, with --memory NAME=LOG (lines "epoch pid rss_kB comm args")

With --earlier NAME=FILE, a column NAME is copied from FILE, an earlier output of this script, and put
first, for a run whose build folder no longer exists; a row that FILE lacks says "not in the files".

A figure that a run's files do not hold is printed as "not in the files", never as zero, and the script
exits non-zero if a required file is missing or a table it needs has no rows.
"""
import argparse
import collections
import contextlib
import io
import json
import os
import re
import sys

STAGES = [  # log name prefix, stage
    ("1_", "synthesis"),
    ("2_", "floorplan and power grid"),
    ("3_", "placement"),
    ("4_", "clock tree and shift hold"),
    ("5_1_global_route", "global route and repair"),
    ("5_2_", "detailed route"),
    ("5_3_", "post-route ECO"),
    ("6_handoff_compare", None),  # the hand-off check, run beside the sign-off command
    ("6_final", "final and GDS"),
    ("6_gds", "final and GDS"),
    ("6_", "hand-off views and picture"),
]
MISSING = "not in the files"


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def table_after(lines, title, stop=re.compile(r"^\S")):
    """Rows of the indented table that follows a line starting with title, header line dropped."""
    for index, line in enumerate(lines):
        if line.startswith(title):
            rows = []
            for row in lines[index + 2:]:
                if not row.strip() or stop.match(row):
                    break
                rows.append(row)
            if not rows:
                raise Failure(f"table '{title}' has no rows")
            return rows
    raise Failure(f"no table '{title}'")


def power_groups(build):
    lines = open(need(os.path.join(build, "checks", "power_breakdown.txt"))).read().splitlines()
    groups = collections.OrderedDict()
    for row in table_after(lines, "Power by group"):
        match = re.match(r"\s+(.+?)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s+[-\d.]+)?\s*$", row)
        if match:
            groups[match.group(1)] = float(match.group(5))
        else:
            match = re.match(r"\s+(.+?)\s+([-\d.]+)\s*$", row)
            if not match:
                raise Failure(f"power table line not parsed: {row!r}")
            groups[match.group(1)] = float(match.group(2))
    causes = collections.OrderedDict()
    for row in table_after(lines, "Delay cells by the sink"):
        match = re.match(r"\s+(.+?)\s+(\d+)\s+([-\d.]+)\s+(\d+)\s+(\d+)\s*$", row)
        if not match:
            raise Failure(f"delay-cell line not parsed: {row!r}")
        causes[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    masters = [line for line in lines if line.startswith("delay cell masters:")]
    return groups, causes, masters[0][len("delay cell masters:"):].strip() if masters else MISSING


def growth(build):
    lines = open(need(os.path.join(build, "checks", "utilization.txt"))).read().splitlines()
    classes = collections.OrderedDict()
    start = [i for i, line in enumerate(lines) if line.startswith("growth after the floorplan")]
    if not start:
        raise Failure("utilization.txt has no growth table")
    for line in lines[start[0] + 1:]:
        match = re.match(r"^(\s*)(.+?)\s+(-?\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", line)
        if not match:
            break
        name = ("  " if match.group(1) else "") + match.group(2)
        classes[name] = (int(match.group(3)), float(match.group(4)))
    if not classes:
        raise Failure("growth table has no rows")
    utilization = {}
    for line in lines:
        match = re.search(r"utilization ([\d.]+) % with the hold allowance", line)
        if match:
            utilization["floorplan"] = float(match.group(1))
        match = re.match(r"\s+utilization ([\d.]+) % \(", line)
        if match:
            utilization["final"] = float(match.group(1))
    return classes, utilization


def report(build, design):
    data = json.load(open(need(os.path.join(build, "signoff", design, "report.json"))))
    return data


def clock(path):
    lines = open(need(path)).read().splitlines()
    tree = {}
    offsets = collections.OrderedDict()
    for line in lines:
        match = re.match(r"^func (\w+)\s+core_clk\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            tree[match.group(1)] = (float(match.group(3)), float(match.group(5)))
        match = re.match(r"^func (\w+)\s+(\S+/clk)\s+([\d.]+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s*$",
                         line)
        if match:
            offsets.setdefault(match.group(2), {})[match.group(1)] = float(match.group(8))
    if not tree:
        raise Failure(f"{path}: no core_clk line of the func mode")
    return tree, offsets


def stage_times(build, design, start):
    folder = os.path.join(build, "flow", design, "logs")
    logs = sorted((os.path.getmtime(os.path.join(folder, name)), name) for name in os.listdir(folder)
                  if name.endswith(".log"))
    minutes = collections.OrderedDict()
    previous = start
    signoff_log = os.path.join(build, "signoff", design, "report.json")
    end = os.path.getmtime(signoff_log) if os.path.isfile(signoff_log) else None
    for stamp, name in logs:
        if end is not None and stamp > end:
            continue  # the hand-off check's sessions, run after the sign-off command

        stage = next((label for prefix, label in STAGES if name.startswith(prefix)), None)
        if stage is None:
            continue  # not a stage's log, or a session that runs beside the sign-off command
        if previous is not None:
            minutes[stage] = minutes.get(stage, 0.0) + (stamp - previous) / 60.0
        previous = stamp
    if end is not None and previous is not None:
        minutes["sign-off command (from the last log to its report)"] = (end - previous) / 60.0
    return minutes


def router_peaks(build, design):
    """The detailed router's own peak figures (DRT-0267 'peak = N (MB)') in each stage log that has them."""
    folder = os.path.join(build, "flow", design, "logs")
    peaks = {}
    for name in sorted(os.listdir(folder)):
        if name.startswith("5_") and name.endswith(".log"):
            found = re.findall(r"peak = ([\d.]+) \(MB\)", open(os.path.join(folder, name), errors="replace").read())
            if found:
                peaks[name[:-4]] = max(float(value) for value in found)
    return peaks


def memory(path):
    peaks = {}
    for line in open(need(path)):
        fields = line.split(None, 4)
        if len(fields) < 5 or fields[1] == "free":
            continue
        match = re.search(r"-log \S*/([\w.]+)\.log", fields[4])
        if not match or "openroad" not in fields[3]:
            continue
        stage = match.group(1)
        peaks[stage] = max(peaks.get(stage, 0), int(fields[2]) // 1024)
    if not peaks:
        raise Failure(f"{path}: no openroad process with a -log argument")
    return peaks


def union(mappings):
    """Keys of several mappings in first-seen order."""
    keys = []
    for mapping in mappings:
        keys.extend(mapping)
    return list(dict.fromkeys(keys))


def earlier_column(path, name):
    """Rows of an earlier output of this script: (section, label) -> the value in column name."""
    lines = open(need(path)).read().splitlines()
    column, section, values = None, None, {}
    for line in lines:
        if line and not line.startswith(" "):
            section = line
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if section and section.startswith("Resident memory") or len(fields) < 2:
            continue
        if fields[0] == "group" and name in fields[1:]:
            column = fields.index(name)
        if column is None:
            raise Failure(f"{path}: no column {name} in its first table")
        if len(fields) > column:
            values[(section, fields[0])] = fields[column]
    if column is None:
        raise Failure(f"{path}: no column {name}")
    return values


def merge_earlier(text, name, path, values):
    """Put the earlier run's column first in each row of this output; a row it lacks says so."""
    out, section, used = [], None, set()
    for line in text.splitlines():
        if line.startswith("Generated by"):
            out.append(line + f"; the {name} column is copied from {path}, an earlier output of this script")
            continue
        if line and not line.startswith(" "):
            section = line
            out.append(line)
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if section is None or section.startswith("Resident memory") or len(fields) < 2:
            out.append(line)
            continue
        width = 52 if section.startswith("Minutes") else 44
        key = (section, fields[0])
        used.add(key)
        value = name if fields[0] == "group" else values.get(key, MISSING)
        label = line[2:len(line) - len(line.lstrip())] + fields[0]
        out.append(f"  {label:<{width}}" + "".join(f"{v:>20}" for v in [value] + fields[1:]))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", metavar="NAME=BUILD")
    parser.add_argument("--earlier", metavar="NAME=FILE",
                        help="put first a column NAME copied from an earlier output FILE of this script")
    parser.add_argument("--design", default="binner")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=LOG")
    parser.add_argument("--start", action="append", default=[], metavar="NAME=EPOCH")
    parser.add_argument("--memory", action="append", default=[], metavar="NAME=LOG")
    args = parser.parse_args()

    runs = [tuple(item.split("=", 1)) for item in args.runs]
    names = [name for name, _ in runs]
    extra = {key: dict(item.split("=", 1) for item in getattr(args, key)) for key in ("clock", "start", "memory")}

    earlier = None
    try:
        if args.earlier:
            earlier_name, earlier_path = args.earlier.split("=", 1)
            earlier = (earlier_name, earlier_path, earlier_column(earlier_path, earlier_name))
        power, causes, masters, classes, util, reports, trees, offsets, times = {}, {}, {}, {}, {}, {}, {}, {}, {}
        for name, build in runs:
            power[name], causes[name], masters[name] = power_groups(build)
            classes[name], util[name] = growth(build)
            reports[name] = report(build, args.design)
            trees[name], offsets[name] = clock(extra["clock"].get(name, os.path.join(build, "checks", "clock.log")))
            start = extra["start"].get(name)
            times[name] = stage_times(build, args.design, float(start) if start else None)
        peaks = {name: memory(path) for name, path in extra["memory"].items()}
        routers = {name: router_peaks(build, args.design) for name, build in runs}
    except Failure as error:
        print(f"RELEASE_COMPARE FAIL: {error}")
        return 1

    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        print_tables(names, power, causes, masters, classes, util, reports, trees, offsets, times, peaks, routers)
    text = buffer.getvalue()
    if earlier:
        text = merge_earlier(text, *earlier)
    sys.stdout.write(text)
    return 0


def print_tables(names, power, causes, masters, classes, util, reports, trees, offsets, times, peaks, routers):
    def row(label, values, width=44):
        print(f"  {label:<{width}}" + "".join(f"{value:>20}" for value in values))

    def get(mapping, key, fmt):
        return fmt.format(mapping[key]) if key in mapping else MISSING

    print(f"Generated by scripts/release_compare.py from the build folder{'s' if len(names) > 1 else ''} of "
          + " and ".join(names))
    print()
    print("Power at TT on the workload run (mW)")
    row("group", names)
    for group in union(power[name] for name in names):
        row(group, [get(power[name], group, "{:.3f}") for name in names])
    row("sign-off power_mw", [f"{reports[name]['figures'].get('power_mw', float('nan')):.3f}" for name in names])
    print()
    print("Cells")
    for key in ("synth_cells", "placed_cells", "cell_area_um2"):
        row(key, [get(reports[name]["figures"], key, "{:.0f}" if key != "cell_area_um2" else "{:.1f}") for name in names])
    print("  growth after the floorplan by class (cells)")
    for cls in union(classes[name] for name in names):
        row(cls, [str(classes[name][cls][0]) if cls in classes[name] else MISSING for name in names])
    print()
    print("Delay cells by cause (cells)")
    for cause in union(causes[name] for name in names):
        row(cause, [str(causes[name][cause][0]) if cause in causes[name] else MISSING for name in names])
    row("masters", [masters[name].replace("_ASAP7_75t", "") for name in names])
    print()
    print("Utilization (%)")
    for key in ("floorplan", "final"):
        row(key, [get(util[name], key, "{:.2f}") for name in names])
    print()
    print("Slack (ps) by check, mode and corner")
    for check in ("setup", "hold"):
        for mode in ("func", "scan_shift"):
            for corner in ("SS", "TT", "FF"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                row(f"{check} {mode} {corner}",
                    [f"{reports[name]['figures'][key] * 1000:+.1f}" if key in reports[name]["figures"] else MISSING
                     for name in names])
    print()
    print("Core clock on the routed block, func mode (ps, 5 % late derate)")
    for corner in ("ss", "ff", "tt"):
        row(f"insertion {corner}", [f"{trees[name][corner][0]:.1f}" if corner in trees[name] else MISSING
                                    for name in names])
        row(f"skew {corner}", [f"{trees[name][corner][1]:.1f}" if corner in trees[name] else MISSING for name in names])
    print()
    print("Macro offset: mean arrival at its unit's registers less the macro pin's (ps, positive = macro early)")
    pins = union(offsets[name] for name in names)
    if not pins:
        print("  no macro offsets in either clock log")
    for pin in pins:
        for corner in ("ss", "ff"):
            row(f"{pin.replace('.u_sram.u_macro/clk', '')} {corner}",
                [f"{offsets[name][pin][corner]:+.1f}" if corner in offsets[name].get(pin, {}) else MISSING
                 for name in names])
    print()
    print("Minutes per stage (from the stage logs' times)")
    for stage in union(times[name] for name in names):
        row(stage, [get(times[name], stage, "{:.1f}") for name in names], width=52)
    print()
    print("Detailed router's own peak (MB, DRT-0267 in the stage logs)")
    for log in union(routers[name] for name in names):
        row(log, [get(routers[name], log, "{:.0f}") for name in names])
    if peaks:
        print()
        print("Resident memory peaks of OpenROAD sessions (MB, the largest sample in the memory sampler's log)")
        for name, stages in peaks.items():
            for stage, mb in sorted(stages.items()):
                print(f"  {name:<14} {stage:<30} {mb:>8}")


if __name__ == "__main__":
    sys.exit(main())
