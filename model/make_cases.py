#!/usr/bin/env python3
"""Writes the bench's primitive streams and their touched bins to tests/cases/."""

import argparse
import random
from pathlib import Path

from binner_model import Frame, grid_legal, pack_prim, to_units, touched_bins, touched_tiles
from throughput import simulate

COMMAND = "python3 model/make_cases.py"
UNIT_MIN = -32768
UNIT_MAX = 32767


def units(points):
    return [(to_units(x), to_units(y)) for x, y in points]


def corner_triangle(corner_x, corner_y, quadrant, near, far):
    """A small triangle at a tile corner that touches the three tiles away from quadrant."""
    sign_x, sign_y = quadrant
    return [(corner_x - sign_x * near, corner_y - sign_y * near),
            (corner_x + sign_x * far, corner_y - sign_y * near),
            (corner_x - sign_x * near, corner_y + sign_y * far)]


def strip_layer(rng, columns, rows):
    """Strip-ordered corner triangles, four at each inner corner of a region of tiles."""
    layer = []
    quadrants = [(1, 1), (-1, 1), (1, -1), (-1, -1)]
    for j in range(1, rows):
        for i in range(1, columns):
            rng.shuffle(quadrants)
            for quadrant in quadrants:
                near = rng.randint(4 * 16, 10 * 16)
                far = rng.randint(16, near - 16)
                layer.append(corner_triangle(512 * i, 512 * j, quadrant, near, far))
    return layer


def sprite(x, y, width, height):
    corners = units([(x, y), (x + width, y), (x + width, y + height), (x, y + height)])
    return [[corners[0], corners[1], corners[3]], [corners[1], corners[2], corners[3]]]


def quad_mesh(origin, size, columns, rows):
    mesh = []
    for row in range(rows):
        for column in range(columns):
            mesh += sprite(origin + size * column, origin + size * row, size, size)
    return mesh


def random_vertex(rng, width, height, spread):
    return (clamp_unit(rng.randint(-spread, width * 512 + spread)),
            clamp_unit(rng.randint(-spread, height * 512 + spread)))


def clamp_unit(value):
    return max(UNIT_MIN, min(UNIT_MAX, value))


def random_triangle(rng, width, height, size):
    x, y = random_vertex(rng, width, height, 4 * 512)
    return [(clamp_unit(x + rng.randint(-size, size)), clamp_unit(y + rng.randint(-size, size)))
            for _ in range(3)]


def mixed(rng, width, height, count):
    """Random sizes, with small triangles most common."""
    prims = []
    for _ in range(count):
        size = rng.choice([48, 160, 160, 512, 512, 1600, 4000])
        prims.append(random_triangle(rng, width, height, size))
    return prims


def awkward(rng, width, height, count):
    """Off-screen, degenerate, extreme and boundary-aligned primitives among ordinary ones."""
    prims = []
    right = width * 512
    bottom = height * 512
    kinds = ["ordinary", "offscreen", "collinear", "repeated", "aligned", "tiny", "nearmiss", "ordinary"]
    for index in range(count):
        kind = kinds[index % len(kinds)]
        if index % 30 == 9:
            kind = "extreme"
        elif index % 30 == 24:
            kind = "big"
        if kind == "ordinary":
            prims.append(random_triangle(rng, width, height, 1200))
        elif kind == "offscreen":
            sides = [(UNIT_MIN, -1, UNIT_MIN, UNIT_MAX), (UNIT_MIN, UNIT_MAX, UNIT_MIN, -1)]
            if right < UNIT_MAX:
                sides.append((right + 1, UNIT_MAX, UNIT_MIN, UNIT_MAX))
            if bottom < UNIT_MAX:
                sides.append((UNIT_MIN, UNIT_MAX, bottom + 1, UNIT_MAX))
            x_low, x_high, y_low, y_high = rng.choice(sides)
            prims.append([(rng.randint(x_low, x_high), rng.randint(y_low, y_high)) for _ in range(3)])
        elif kind == "nearmiss":
            # bounding box overlaps the grid but the triangle stays beyond its top-left corner
            offset = rng.randint(1, 400)
            prims.append([(-offset, 3000), (3000, -offset), (-3000, -3000)])
        elif kind == "collinear":
            x, y = random_vertex(rng, width, height, 512)
            dx, dy = rng.randint(-900, 900), rng.randint(-900, 900)
            prims.append([(x, y), (clamp_unit(x + dx), clamp_unit(y + dy)),
                          (clamp_unit(x + 2 * dx), clamp_unit(y + 2 * dy))])
        elif kind == "repeated":
            x, y = random_vertex(rng, width, height, 0)
            prims.append([(x, y), (x, y), (clamp_unit(x + rng.randint(-900, 900)), y)])
        elif kind == "extreme":
            corners = [(UNIT_MIN, UNIT_MIN), (UNIT_MAX, UNIT_MIN), (UNIT_MAX, UNIT_MAX), (UNIT_MIN, UNIT_MAX)]
            picked = rng.sample(corners, 2)
            if rng.random() < 0.5:
                prims.append(picked + [random_vertex(rng, width, height, 0)])
            else:
                prims.append(picked + [rng.choice(corners)])
        elif kind == "aligned":
            tx, ty = rng.randrange(width), rng.randrange(height)
            size = 512 * rng.randint(1, 3)
            x, y = 512 * tx, 512 * ty
            prims.append([(x, y), (clamp_unit(x + size), y), (x, clamp_unit(y + size))])
        elif kind == "big":
            prims.append(random_triangle(rng, width, height, 30000))
        else:
            x, y = random_vertex(rng, width, height, 0)
            prims.append([(x, y), (clamp_unit(x + 1), y), (x, clamp_unit(y + 1))])
    return prims


def narrowing():
    """Wide at the top, with a last row of groups that touches one group at or past the walker's look-ahead."""
    prims = []
    for dx, dy in [(0, 0), (64, 192), (300, 320)]:
        prims.append(units([(dx, dy), (dx + 1000, dy), (dx + 448, dy + 135)]))
        prims.append(units([(dx + 600, dy), (dx + 1600, dy), (dx + 1180, dy + 135)]))
        prims.append(units([(dx, dy), (dx + 135, dy + 448), (dx, dy + 1000)]))
    return prims


def clipped_top(steps):
    """Large triangles that touch only the top rows of a tall clamped box, so the bound from below does the work."""
    return [units([(-2048, 2040), (977 + 120 * k, -959), (-2048, -959)]) for k in range(steps)]


def with_reversed(rng, prims):
    return [prim[::-1] if rng.random() < 0.5 else prim for prim in prims]


def workload_stream(seed, columns=16, rows=8):
    rng = random.Random(seed)
    return strip_layer(rng, columns, rows)


def cases():
    rng = random.Random(20240611)
    layer = workload_stream(1)
    clipped = units([(-2048, -978), (977, 2047), (-2048, 2047)])
    clipped_mix = []
    for prim in workload_stream(2, 9, 2):
        clipped_mix += [clipped, prim]
    frame_one = mixed(rng, 60, 34, 160)
    frame_two = frame_one[-16:] + mixed(random.Random(7), 20, 10, 64)
    return {
        "workload": (60, 34, layer),
        "sprite64": (60, 34, sprite(330, 330, 64, 64)),
        "sprite5x3": (60, 34, sprite(4, 4, 152, 88)),
        "quadmesh": (60, 34, quad_mesh(16, 64, 14, 8)),
        "sliver": (60, 34, [units([(100, 100), (612, 612), (103, 100)])]),
        "fullscreen": (60, 34, [units([(2047, -2048), (2047, 2047), (-2048, 2047)])]
                       + sprite(0, 0, 1920, 1080)),
        "clipped": (60, 34, clipped_mix),
        "mixed": (60, 34, mixed(rng, 60, 34, 400)),
        "small": (60, 34, mixed(rng, 60, 34, 96)),
        "frame1": (60, 34, frame_one),
        "frame2": (60, 34, frame_two),
        "latency": (60, 34, [units([(170, 170), (180, 170), (170, 180)])]),
        "first_beat": (60, 34, [units([(6, 6), (16, 6), (6, 16)])]),
        "geom60x34": (60, 34, with_reversed(rng, awkward(rng, 60, 34, 150)) + narrowing() + clipped_top(8)),
        "geom61x32": (61, 32, with_reversed(rng, awkward(rng, 61, 32, 150))),
        "geom64x32": (64, 32, with_reversed(rng, awkward(rng, 64, 32, 60))),
        "geom13x64": (13, 64, with_reversed(rng, awkward(rng, 13, 64, 60))),
        "geom1x1": (1, 1, with_reversed(rng, awkward(rng, 1, 1, 64))),
    }


def write_case(folder, name, width, height, prims):
    assert grid_legal(width, height)
    words = [pack_prim(vertices, index) for index, vertices in enumerate(prims)]
    header = f"// Generated by {COMMAND}; do not edit. Case {name}.\n"
    lines = [header, "// one primitive word a line: entry, v2.y, v2.x, v1.y, v1.x, v0.y, v0.x\n"]
    lines += [f"{word:032x}\n" for word in words]
    (folder / f"{name}.prims.hex").write_text("".join(lines))

    frame = Frame(width, height)
    lines = [header, "// width, height, primitives; then per primitive the bin count and the bins\n",
             f"{width:x} {height:x} {len(words):x}\n"]
    for word in words:
        bins = frame.add(word)
        lines.append(" ".join(f"{value:x}" for value in [len(bins)] + bins) + "\n")
    (folder / f"{name}.bins.hex").write_text("".join(lines))
    return frame, words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--estimate", action="store_true", help="print the walker and bank estimate")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, (width, height, prims) in cases().items():
        frame, words = write_case(folder, name, width, height, prims)
        line = (f"{name:12s} {width:2d}x{height:<2d} prims {len(words):4d} appends {frame.appends():5d} "
                f"bins {len(frame.lists):4d} links {frame.blocks_needed():4d} beats {frame.beats():5d}")
        if arguments.estimate:
            repeat = max(1, 2000 // max(1, frame.appends()))
            cycles, appends = simulate(words * repeat, width, height)
            line += f"  estimate {appends / cycles:.2f} appends a cycle, {len(words) * repeat / cycles:.2f} prims"
        print(line)


if __name__ == "__main__":
    main()
