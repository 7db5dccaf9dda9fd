#!/usr/bin/env python3
"""The flow's KLayout deck on every window of the die, held to the rules that sign-off's drc accepted in its windows."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DECK = "platforms/asap7/drc/asap7.lydrc"
LEF_DIR = "platforms/asap7/lef"
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DRAWN, PIN = 0, 251
WINDOW_UM, MARGIN_UM, TAP_REACH_UM = 20.0, 0.6, 31.0
SHOWN = 5


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def rule_name(name, description):
    """The deck names one rule with a blank and runs a few names into their text, so names are cut at ' : '."""
    name = (name or "").strip().strip("'\"").split(" :")[0].strip()
    if not name:
        name = (description or "").split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def plain(name):
    return (name or "").strip().strip("'\"").strip()


def digest(*items):
    sha = hashlib.sha256()
    for item in items:
        if isinstance(item, Path):
            with open(item, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    sha.update(block)
        else:
            sha.update(str(item).encode())
    return sha.hexdigest()


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="binner")
parser.add_argument("--accepted", help="sign-off's drc/violations.txt from a run in which drc passed")
parser.add_argument("--signoff-report", help="that run's report.json, whose drc check must have passed")
parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
parser.add_argument("--work", required=True)
parser.add_argument("--result", help="one line, check | verdict | figure | limit | inputs")
args = parser.parse_args()

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
markers_file, stamp = work / "markers.json", work / "markers.digest"
lines = []


def finish(verdict, figure):
    print("\n".join(lines))
    print(f"DRC_WHOLE_DIE {verdict}: {figure}")
    if args.result:
        with open(args.result, "w") as result:
            result.write(f"drc_whole_die | {verdict} | {figure} | no marker of a rule beyond those that sign-off's drc "
                         f"accepted in its windows | {args.gds}, {args.accepted}\n")
    sys.exit(0 if verdict == "PASS" else 1)


def macro_pins(layout, top):
    """The macros have no layout in the GDS, so their LEF pins are drawn into their empty cells, as metal.

    Returns, for each placed macro and metal, the box around its pins there, grown by 1 nm: a marker of that
    metal's rules inside it belongs to the abstract, not to the block.
    """
    outlines = {}
    for cell in layout.each_cell():
        lef = flow / LEF_DIR / f"{cell.name}.lef"
        if not cell.is_empty() or not lef.is_file():
            continue
        metal, obstruction, boxes = None, False, {}
        for line in lef.read_text().splitlines():
            words = line.replace(";", " ").split()
            if words == ["OBS"]:
                obstruction, metal = True, None
            elif words[:1] == ["END"]:
                obstruction, metal = False, None
            elif words[:1] == ["LAYER"] and not obstruction:
                metal = words[1] if words[1] in METALS else None
            elif words[:1] == ["RECT"] and metal is not None:
                box = db.DBox(*map(float, words[1:5]))
                cell.shapes(layout.layer(METALS[metal], DRAWN)).insert(box)
                boxes[metal] = boxes.get(metal, db.DBox()) + box
        outlines[cell.cell_index()] = boxes
    placed = []
    for instance in top.each_inst():
        for metal, box in outlines.get(instance.cell_index, {}).items():
            placed.append((metal + ".", box.transformed(instance.dcplx_trans).enlarged(0.001, 0.001)))
    return placed


def cut(layout, top, core, taps, path):
    """Every shape that reaches into the window and its margin, whole, and the taps within a latch-up reach."""
    part = db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = core.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    reach = core.enlarged(TAP_REACH_UM, TAP_REACH_UM).to_itype(layout.dbu)
    near = [(tap, place) for tap, place, box in taps if box.touches(reach) and not box.touches(zone)]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype not in (DRAWN, PIN):
            continue
        target = cell.shapes(part.layer(info.layer, DRAWN))
        target.insert(db.Region(top.begin_shapes_rec_touching(index, zone)))
        for tap, place in near:
            target.insert(db.Region(tap.begin_shapes_rec(index)).transformed(place))
    part.write(str(path))


def run(window):
    at, core, path = window
    report = path.with_suffix(".lyrdb")
    command = ["klayout", "-b", "-r", str(deck_copy), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    with open(path.with_suffix(".log"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return at, f"KLayout ended with status {status} on window {at}, see {path.with_suffix('.log')}", []
    try:
        database = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return at, f"no readable report for window {at} ({error})", []
    names = {plain(entry.findtext("name")): rule_name(entry.findtext("name"), entry.findtext("description"))
             for entry in database.iterfind("categories/category")}
    found = []
    for item in database.iterfind("items/item"):
        category = item.findtext("category", "")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(?<=[(;/ ])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            return at, f"a marker without a place in window {at}: {text[:80]}", []
        xs, ys = zip(*points)
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        rule = names.get(plain(category)) or rule_name(category, "")
        if box.touches(core) and not any(rule.startswith(metal) and box.inside(pins) for metal, pins in abstracts):
            found.append([rule, round(box.left, 4), round(box.bottom, 4),
                          round(box.right, 4), round(box.top, 4)])
    return at, None if names else f"the deck declared no rule in window {at}", found


# The deck as the flow ships it, read in place, without its settings for hierarchy, tiles and threads, so that
# each window runs flat on one thread.
flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
deck, gds = flow / DECK, Path(args.gds).resolve()
if not deck.is_file() or not gds.is_file():
    finish("FAIL", f"missing {deck if not deck.is_file() else gds}")
inputs = digest(gds, deck, Path(__file__).resolve())
if not (markers_file.is_file() and stamp.is_file() and stamp.read_text().strip() == inputs):
    import klayout.db as db

    stamp.unlink(missing_ok=True)
    text = ElementTree.parse(deck).findtext("text")
    deck_copy = work / "deck.drc"
    deck_copy.write_text(re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M))
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(args.top):
        finish("FAIL", f"{gds.name} has no cell {args.top}")
    top = layout.cell(args.top)
    abstracts = macro_pins(layout, top)
    taps = []
    search = top.begin_instances_rec()
    search.targets = "TAPCELL*"
    for found in search.each():
        place = found.trans() * found.inst_trans()
        taps.append((found.inst_cell(), place, found.inst_cell().bbox().transformed(place)))

    outline = top.dbbox()
    columns = max(1, round(outline.width() / WINDOW_UM + 0.4999))
    rows = max(1, round(outline.height() / WINDOW_UM + 0.4999))
    windows = []
    folder = work / "windows"
    folder.mkdir(exist_ok=True)
    for old in folder.glob("window*"):
        old.unlink()
    for column in range(columns):
        for row in range(rows):
            left, bottom = outline.left + column * WINDOW_UM, outline.bottom + row * WINDOW_UM
            core = db.DBox(left, bottom, min(left + WINDOW_UM, outline.right), min(bottom + WINDOW_UM, outline.top))
            path = folder / f"window{len(windows)}.gds"
            cut(layout, top, core, taps, path)
            windows.append((len(windows), core, path))
    del layout
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run, windows))
    faults = [fault for _, fault, _ in results if fault]
    if faults:
        finish("FAIL", f"{counted(len(faults), 'window')} did not run: {faults[0]}")
    unique = sorted({tuple(marker) for _, _, found in results for marker in found})
    markers_file.write_text(json.dumps({"windows": len(windows), "window_um": WINDOW_UM, "markers": unique}) + "\n")
    stamp.write_text(inputs + "\n")

try:
    measured = json.loads(markers_file.read_text())
except (OSError, ValueError) as error:
    finish("FAIL", f"no readable markers ({error})")

# Sign-off's judgement of its windows
if not args.accepted:
    finish("FAIL", "no list of the rules that sign-off's drc accepted (--accepted)")
if args.signoff_report:
    try:
        drc = json.load(open(args.signoff_report))["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        finish("FAIL", f"no drc check in {args.signoff_report} ({error})")
    if drc.get("status") != "pass":
        finish("FAIL", f"sign-off's drc did not pass in {args.signoff_report}")
try:
    with open(args.accepted) as listed:
        accepted = {line.split()[0] for line in listed if line.strip() and not line.startswith("#")}
except OSError as error:
    finish("FAIL", f"no list of accepted rules ({error})")

# Markers by rule
counts, places = Counter(), {}
for rule, *box in measured["markers"]:
    counts[rule] += 1
    if len(places.setdefault(rule, [])) < SHOWN:
        places[rule].append("({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*box))
beyond = sorted(rule for rule in counts if rule not in accepted)
for rule in sorted(counts):
    lines.append(f"{'FAIL' if rule in beyond else 'seen'}  {rule}: {counted(counts[rule], 'marker')}"
                 + ("" if rule in beyond else ", accepted by sign-off in its windows"))
    if rule in beyond:
        lines += [f"      {place}" for place in places[rule]]
total, windows = sum(counts.values()), measured["windows"]
if beyond:
    finish("FAIL", f"{counted(sum(counts[rule] for rule in beyond), 'marker')} in {counted(len(beyond), 'rule')} "
                   f"beyond sign-off's ({', '.join(beyond)}), {counted(total, 'marker')} in all on {counted(windows, 'window')}")
finish("PASS", f"{counted(total, 'marker')} in {counted(len(counts), 'rule')} on all {counted(windows, 'window')} of the die, "
               f"each rule one that sign-off's drc accepted in its windows")
