#!/usr/bin/env python3
"""Fingerprint of a routed base (placed instances and base layers of the GDS), and its comparison with a released one."""

import argparse
import gzip
import hashlib
import os
import platform
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SUMMARY = "summary.txt"
INSTANCES = "instances.txt.gz"
SHOWN = 20
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class CannotRun(Exception):
    pass


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


# Instance list, run inside OpenROAD

def write_instances(odb_path, out):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"base_fingerprint: {odb_path} holds no block")
    block = chip.getBlock()

    rows = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        rows.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}")
    rows.sort()

    with gzip.GzipFile(out + ".part", "wb", mtime=0) as handle:
        handle.write(f"# name master x y orientation, DBU {block.getDbUnitsPerMicron()} per micron\n".encode())
        for row in rows:
            handle.write(row.encode() + b"\n")
    os.replace(out + ".part", out)


def read_instances(path):
    """Yields (name, master, x, y, orientation) in name order, and refuses a line it can't read."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    previous = None
    with gzip.open(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 5 or not re.fullmatch(r"-?\d+", words[2]) or not re.fullmatch(r"-?\d+", words[3]):
                raise CannotRun(f"{path} line {number} is not 'name master x y orientation': {line.strip()!r}")
            if previous is not None and words[0] <= previous:
                raise CannotRun(f"{path} line {number}: {words[0]} is out of name order or repeated")
            previous = words[0]
            yield words[0], words[1], int(words[2]), int(words[3]), words[4]


# Base layers by query from the kit

def metal_layers(tech_lef, layer_map):
    """GDS layer numbers of the routing stack from the first routing layer up, which a metal-only change may redraw."""
    stack = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            start = re.match(r"LAYER\s+(\S+)\s*$", line)
            if start:
                current = start.group(1)
                continue
            kind = re.match(r"\s+TYPE\s+(\w+)\s*;", line)
            if current and kind:
                stack.append((current, kind.group(1)))
                current = None
    names = [name for name, _ in stack]
    routing = [name for name, kind in stack if kind == "ROUTING"]
    if not routing:
        raise CannotRun(f"{tech_lef} has no routing layer")
    upper = [name for name, kind in stack[names.index(routing[0]):] if kind in ("ROUTING", "CUT")]

    mapped = {}
    with open(layer_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#"):
                mapped.setdefault(words[0], set()).add((int(words[2]), int(words[3])))
    numbers = {}
    for name in upper:
        for number, _ in mapped.get(name, ()):
            numbers[number] = name
    if routing[0] not in mapped:
        raise CannotRun(f"{layer_map} does not map {routing[0]}, the first routing layer of {tech_lef}")
    return numbers, [name for name in upper if name not in mapped], mapped


def layer_names(lyt, mapped):
    """Names by (layer, datatype), from the layer properties that the KLayout technology names, then the layer map."""
    names = {}
    for name, pairs in mapped.items():
        for pair in pairs:
            names.setdefault(pair, name)
    technology = ElementTree.parse(lyt).getroot()
    properties = technology.findtext("layer-properties_file")
    if not properties:
        raise CannotRun(f"{lyt} names no layer properties file")
    path = os.path.join(os.path.dirname(lyt), properties)
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not source or not label:
            continue
        purpose = label[-1].lower() if len(label) > 1 and label[-1].lower() in PURPOSES else None
        text = "_".join(label[:-1] if purpose else label)
        if purpose and purpose != "drawing":
            text += f".{purpose}"
        names[(int(source.group(1)), int(source.group(2)))] = text
    return names


# Layer digests from the GDS

def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"polygon {shape.polygon}"
    return f"{shape}"


def placement_text(inst):
    text = str(inst.cplx_trans if inst.is_complex() else inst.trans)
    if inst.is_regular_array():
        text += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


def layer_digests(gds, metal):
    """Per base layer: a digest over every cell's own shapes and every placement of a cell that carries the layer.

    A cell's digest on a layer covers its own shapes in sorted order and the sorted placements of its children, each
    given by the child's digest and transformation, so it is independent of file order and of cell names. The top
    cell's digest then changes when any cell on the layer is moved, flipped or swapped for a different layout.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CannotRun(f"{gds} has top cells {tops}, not one")

    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            present[(info.layer, info.datatype)] = index
    layers = sorted(key for key in present if key[0] not in metal)

    digests = {}
    counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {}
        for key in layers:
            own[key] = sorted(shape_text(shape) for shape in cell.shapes(present[key]).each())

        # Placements sorted once by transformation and by the child's whole digest
        children = []
        for inst in cell.each_inst():
            child = digests.get(inst.cell_index)
            if child:
                children.append((placement_text(inst), child["all"], child))
        children.sort(key=lambda entry: (entry[0], entry[1]))

        result = {}
        shapes, references = {}, {}
        for key in layers:
            digest = hashlib.sha256()
            for text in own[key]:
                digest.update(text.encode() + b"\n")
            placed = 0
            for placement, _, child in children:
                if key in child:
                    digest.update(f"{child[key]} {placement}\n".encode())
                    placed += 1
            if own[key] or placed:
                result[key] = digest.hexdigest()
            shapes[key], references[key] = len(own[key]), placed
        if result:
            result["all"] = sha256(f"{key[0]}/{key[1]} {result[key]}" for key in layers if key in result)
        digests[cell_index] = result
        counts[cell_index] = (shapes, references)

    top = layout.cell(tops[0])
    shapes, references = counts[top.cell_index()]
    cells = {key: sum(1 for index in digests if index != top.cell_index() and key in digests[index]) for key in layers}
    return {
        "top": tops[0],
        "dbu": layout.dbu,
        "layers": [(key, digests[top.cell_index()].get(key, "-"), shapes[key], references[key], cells[key])
                   for key in layers],
    }


# Writing

def tool_versions(openroad):
    import klayout.db as db

    try:
        done = subprocess.run([openroad, "-version"], capture_output=True, text=True, timeout=60)
        openroad_version = done.stdout.strip().splitlines()[-1].strip() if done.stdout.strip() else "unknown"
    except (OSError, subprocess.TimeoutExpired):
        openroad_version = "unknown"
    return [("openroad", openroad_version), ("klayout", getattr(db, "__version__", "unknown")),
            ("python", platform.python_version())]


def write(args):
    for path in (args.odb, args.gds, args.tech_lef, args.layer_map, args.lyt):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)
    instances_path = os.path.join(args.out, INSTANCES)

    metal, unmapped, mapped = metal_layers(args.tech_lef, args.layer_map)
    names = layer_names(args.lyt, mapped)

    # The instance list is read by OpenROAD while this process reads the GDS.
    listing = subprocess.Popen(
        [args.openroad, "-python", "-exit", "-no_init", "-threads", "1", os.path.abspath(__file__), "instances",
         "--odb", args.odb, "--out", instances_path + ".tmp"],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        gds = layer_digests(args.gds, metal)
    except BaseException:
        listing.kill()
        raise
    log = listing.communicate()[0]
    if listing.returncode or not os.path.isfile(instances_path + ".tmp"):
        raise CannotRun(f"OpenROAD could not list the instances of {args.odb}:\n{log[-2000:]}")
    os.replace(instances_path + ".tmp", instances_path)

    rows = list(read_instances(instances_path))
    masters = {}
    for _, master, _, _, _ in rows:
        masters[master] = masters.get(master, 0) + 1

    lines = [
        "# Base fingerprint, generated by scripts/base_fingerprint.py",
        "# Compared: top, dbu, instances, masters and base layers. Listed only: sources and tools.",
        f"source odb {args.odb}",
        f"source gds {args.gds}",
        f"source layers {args.tech_lef} {args.layer_map} {args.lyt}",
    ]
    lines += [f"tool {name} {version}" for name, version in tool_versions(args.openroad)]
    lines += [
        f"top {gds['top']}",
        f"gds_dbu {gds['dbu']:g}",
        f"instances {len(rows)} {sha256(' '.join(str(field) for field in row) for row in rows)}",
        "metal " + " ".join(f"{name}={number}" for number, name in sorted(metal.items())),
    ]
    if unmapped:
        lines.append("unmapped " + " ".join(unmapped))
    lines.append("# layer number/datatype name digest shapes-in-top placements-in-top cells")
    for key, digest, shapes, references, cells in gds["layers"]:
        lines.append(f"layer {key[0]}/{key[1]} {names.get(key, '-')} {digest} {shapes} {references} {cells}")
    lines.append("# master count")
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]

    with open(os.path.join(args.out, SUMMARY), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    base = [f"{key[0]}/{key[1]} {names.get(key, '-')}" for key, *_ in gds["layers"]]
    print(f"base_fingerprint: {len(rows)} instances, {len(base)} base layers in {args.out}")
    print("base_fingerprint: base layers " + ", ".join(base))


# Checking

def read_summary(folder):
    path = os.path.join(folder, SUMMARY)
    if not os.path.isfile(path):
        raise CannotRun(f"{path} is missing")
    summary = {"layers": {}, "masters": {}, "tools": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or line.startswith("#"):
                continue
            key = words[0]
            if key == "layer" and len(words) == 7:
                summary["layers"][words[1]] = {"name": words[2], "digest": words[3], "shapes": words[4],
                                               "references": words[5], "cells": words[6]}
            elif key == "master" and len(words) == 3 and words[2].isdigit():
                summary["masters"][words[1]] = int(words[2])
            elif key == "tool" and len(words) >= 3:
                summary["tools"][words[1]] = " ".join(words[2:])
            elif key == "instances" and len(words) == 3 and words[1].isdigit():
                summary["instances"] = (int(words[1]), words[2])
            elif key in ("top", "gds_dbu", "metal", "unmapped", "source") and len(words) >= 2:
                summary.setdefault(key, " ".join(words[1:]))
            else:
                raise CannotRun(f"{path} line {number} is not understood: {line.strip()!r}")
    for key in ("top", "gds_dbu", "instances", "metal"):
        if key not in summary:
            raise CannotRun(f"{path} has no '{key}' line")
    if not summary["layers"]:
        raise CannotRun(f"{path} lists no base layer")
    return summary


def compare_instances(released, rebuilt):
    """Walks both name-sorted lists together and returns the differences, name by name."""
    differences = []
    count = {"released": 0, "rebuilt": 0}
    masters = {"released": {}, "rebuilt": {}}
    digests = {"released": hashlib.sha256(), "rebuilt": hashlib.sha256()}
    sides = {"released": read_instances(released), "rebuilt": read_instances(rebuilt)}
    current = {side: next(rows, None) for side, rows in sides.items()}

    def advance(side):
        row = current[side]
        count[side] += 1
        masters[side][row[1]] = masters[side].get(row[1], 0) + 1
        digests[side].update((" ".join(str(field) for field in row) + "\n").encode())
        current[side] = next(sides[side], None)
        return row

    while current["released"] or current["rebuilt"]:
        old, new = current["released"], current["rebuilt"]
        if new is None or (old is not None and old[0] < new[0]):
            advance("released")
            differences.append(f"instance {old[0]} ({old[1]}) is missing from the rebuilt base")
        elif old is None or new[0] < old[0]:
            advance("rebuilt")
            differences.append(f"instance {new[0]} ({new[1]}) is not in the released base")
        else:
            advance("released")
            advance("rebuilt")
            name = old[0]
            if old[1] != new[1]:
                differences.append(f"instance {name} master changed from {old[1]} to {new[1]}")
            if old[2:4] != new[2:4]:
                differences.append(f"instance {name} moved from ({old[2]}, {old[3]}) to ({new[2]}, {new[3]})")
            if old[4] != new[4]:
                differences.append(f"instance {name} orientation changed from {old[4]} to {new[4]}")
    return differences, count, masters, {side: digest.hexdigest() for side, digest in digests.items()}


def check(args):
    if os.path.realpath(args.released) == os.path.realpath(args.rebuilt):
        raise CannotRun(f"the released and rebuilt fingerprints are the same folder, {args.released}")
    released, rebuilt = read_summary(args.released), read_summary(args.rebuilt)
    instance_differences, count, masters, digests = compare_instances(os.path.join(args.released, INSTANCES),
                                                             os.path.join(args.rebuilt, INSTANCES))

    # Each list must be the one its summary describes
    for side, summary in (("released", released), ("rebuilt", rebuilt)):
        folder = getattr(args, side)
        if summary["instances"] != (count[side], digests[side]) or summary["masters"] != masters[side]:
            raise CannotRun(f"{os.path.join(folder, INSTANCES)} does not match the instances and masters of its summary")

    differences = []
    for key in ("top", "gds_dbu", "metal"):
        if released[key] != rebuilt[key]:
            differences.append(f"{key} changed from {released[key]} to {rebuilt[key]}")
    if released["instances"][0] != rebuilt["instances"][0]:
        differences.append(f"instance count changed from {released['instances'][0]} to {rebuilt['instances'][0]}")

    changed_layers = []
    for layer in sorted(set(released["layers"]) | set(rebuilt["layers"]), key=lambda text: tuple(map(int, text.split("/")))):
        old, new = released["layers"].get(layer), rebuilt["layers"].get(layer)
        if new is None:
            changed_layers.append(f"layer {layer} {old['name']} is missing from the rebuilt base")
        elif old is None:
            changed_layers.append(f"layer {layer} {new['name']} is not in the released base")
        elif old["digest"] != new["digest"]:
            changed_layers.append(
                f"layer {layer} {old['name']} digest changed (shapes in top {old['shapes']} to {new['shapes']}, "
                f"placements {old['references']} to {new['references']}, cells {old['cells']} to {new['cells']})")

    for master in sorted(set(released["masters"]) | set(rebuilt["masters"])):
        old, new = released["masters"].get(master, 0), rebuilt["masters"].get(master, 0)
        if old != new:
            differences.append(f"master {master} count changed from {old} to {new}")

    for tool, version in released["tools"].items():
        if rebuilt["tools"].get(tool) != version:
            print(f"note: {tool} {rebuilt['tools'].get(tool, 'unknown')} built this base, {version} the released one")

    shown = instance_differences[:SHOWN] + changed_layers + differences[:SHOWN]
    for line in shown:
        print(line)
    hidden = len(instance_differences) + len(differences) - len(instance_differences[:SHOWN]) - len(differences[:SHOWN])
    if hidden:
        print(f"... and {hidden} more differences")

    total = len(instance_differences) + len(changed_layers) + len(differences)
    if total:
        print(f"FINGERPRINT FAIL: instances {len(instance_differences)} different, base layers {len(changed_layers)} of "
              f"{len(released['layers'])} changed, other items {len(differences)} changed, against {args.released}")
        return 1
    print(f"FINGERPRINT PASS: {count['rebuilt']} instances and {len(released['layers'])} base layers "
          f"match {args.released}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    writing = commands.add_parser("write", help="fingerprint a routed base")
    writing.add_argument("--odb", required=True)
    writing.add_argument("--gds", required=True)
    writing.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for the layer stack")
    writing.add_argument("--layer-map", required=True, help="the flow's GDS layer map")
    writing.add_argument("--lyt", required=True, help="the kit's KLayout technology, for layer names")
    writing.add_argument("--out", required=True)
    writing.add_argument("--openroad", default="openroad")

    checking = commands.add_parser("check", help="compare a rebuilt base's fingerprint with a released one")
    checking.add_argument("--released", required=True)
    checking.add_argument("--rebuilt", required=True)

    listing = commands.add_parser("instances", help="write the instance list (inside OpenROAD)")
    listing.add_argument("--odb", required=True)
    listing.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "instances":
            write_instances(args.odb, args.out)
        elif args.command == "write":
            write(args)
        else:
            sys.exit(check(args))
    except CannotRun as error:
        print(f"FINGERPRINT FAIL: could not run, {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FINGERPRINT FAIL: could not run, {type(error).__name__}: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
