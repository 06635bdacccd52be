#!/usr/bin/env python3
# Outline and bump offset of the L-shaped block
import argparse
import math
import os
import re
import sys

TARGET_PCT = 54.0
ASPECT = 1.6
MARGIN = 2.16
GRID = 0.54
PITCH = 50.0
PAD = 16.0
EDGE_REACH = 35.0
OFFSET_STEP = 0.5
REPO = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def core_area(width, height, margin):
    return (width - 2 * margin) * (height / 2 - 2 * margin) + (width / 2 - 2 * margin) * height / 2


def size_outline(area_needed, margin):
    # solve the core area for H with W = 1.6 H, round both halves up to the grid, then
    # take the smallest of that L and its neighbours one grid step narrower or lower that
    # still holds the area, so that the utilization is as near the target as the grid allows
    a = ASPECT / 2 + ASPECT / 4
    b = -2 * margin * (ASPECT + 0.5) - margin
    c = 4 * margin * margin - area_needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    half_width = math.ceil(ASPECT * height / 2 / GRID - 1e-9)
    half_height = math.ceil(height / 2 / GRID - 1e-9)
    best = None
    for narrower in (0, 1):
        for lower in (0, 1):
            width = round(2 * (half_width - narrower) * GRID, 4)
            height = round(2 * (half_height - lower) * GRID, 4)
            area = core_area(width, height, margin)
            if area < area_needed - 1e-6:
                continue
            key = (area, abs(width / height - ASPECT))
            if best is None or key < best[0]:
                best = (key, width, height)
    return best[1], best[2]


def core_polygon(width, height, margin):
    return [(margin, margin), (width - margin, margin), (width - margin, height / 2 - margin),
            (width / 2 - margin, height / 2 - margin), (width / 2 - margin, height - margin),
            (margin, height - margin)]


def in_core(x, y, width, height, margin):
    inside = margin < x < width - margin and margin < y < height - margin
    return inside and not (x > width / 2 - margin and y > height / 2 - margin)


def pad_in_core(x, y, width, height, margin):
    return all(in_core(x + dx, y + dy, width, height, margin) for dx in (-PAD / 2, PAD / 2) for dy in (-PAD / 2, PAD / 2))


def bumps_of(offset_x, offset_y, width, height, margin):
    """Bump centres inside the core, with VDD where i + j is even."""
    bumps = []
    for i in range(int(width // PITCH) + 2):
        for j in range(int(height // PITCH) + 2):
            x = offset_x + i * PITCH
            y = offset_y + j * PITCH
            if in_core(x, y, width, height, margin):
                bumps.append((x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
    return bumps


def edges_of(width, height, margin):
    """Each core edge as (name, axis, position, low, high); axis y is a horizontal edge."""
    return [
        ("south", "y", margin, margin, width - margin),
        ("east", "x", width - margin, margin, height / 2 - margin),
        ("band north", "y", height / 2 - margin, width / 2 - margin, width - margin),
        ("arm east", "x", width / 2 - margin, height / 2 - margin, height - margin),
        ("arm north", "y", height - margin, margin, width / 2 - margin),
        ("west", "x", margin, margin, height - margin),
    ]


def edge_reach(bumps, edge):
    """Distance from an edge to the nearest bump row (or column) that has bumps of both nets along it."""
    _, axis, position, low, high = edge
    lines = {}
    for x, y, net in bumps:
        along, across = (x, y) if axis == "y" else (y, x)
        if low <= along <= high:
            lines.setdefault(across, set()).add(net)
    reaches = [abs(across - position) for across, nets in lines.items() if nets == {"VDD", "VSS"}]
    return min(reaches) if reaches else math.inf


def worst_distance(bumps, points):
    """Largest distance from a core point to the nearest bump of either net."""
    import numpy
    worst = 0.0
    for net in ("VDD", "VSS"):
        centres = numpy.array([(x, y) for x, y, name in bumps if name == net])
        if len(centres) == 0:
            return math.inf
        distance = numpy.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        worst = max(worst, float(distance.max()))
    return worst


def choose_offset(width, height, margin):
    import numpy
    points = numpy.array([(x, y) for x in numpy.arange(margin, width - margin, 2.0)
                          for y in numpy.arange(margin, height - margin, 2.0) if in_core(x, y, width, height, margin)])
    best = None
    for offset_x in numpy.arange(0, PITCH, OFFSET_STEP):
        for offset_y in numpy.arange(0, PITCH, OFFSET_STEP):
            bumps = bumps_of(float(offset_x), float(offset_y), width, height, margin)
            reach = max(edge_reach(bumps, edge) for edge in edges_of(width, height, margin))
            if reach > EDGE_REACH:
                continue
            overhang = sum(1 for x, y, _ in bumps if not pad_in_core(x, y, width, height, margin))
            score = (round(worst_distance(bumps, points), 1), overhang, reach)
            if best is None or score < best[0]:
                best = (score, float(offset_x), float(offset_y), bumps)
    return best


def cell_areas(outline_path):
    values = {}
    with open(outline_path) as text:
        for line in text:
            key, value = line.split()
            values[key] = float(value)
    return values["cell_area"], values["macro_area"]


def command_size(args):
    # size the L for the target with the allowance
    cells, macros = cell_areas(args.areas)
    allowance = args.allowance_cells * args.mean_cell_area
    needed = (cells + allowance + macros) / (args.target / 100)
    print(f"outline: cells {cells:.1f} um2, allowance {args.allowance_cells} cells x {args.mean_cell_area} um2 "
          f"= {allowance:.1f} um2, macros {macros:.1f} um2")
    print(f"outline: core needed at {args.target:g}% is {needed:.1f} um2")
    width, height = size_outline(needed, MARGIN)
    area = core_area(width, height, MARGIN)
    print(f"outline: die {width:.2f} x {height:.2f} um, core {area:.1f} um2, "
          f"utilization {100 * (cells + macros) / area:.2f}% now and "
          f"{100 * (cells + allowance + macros) / area:.2f}% with the allowance")
    die = [(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)]
    core = core_polygon(width, height, MARGIN)

    # choose the bump offset for this outline
    print("outline: choosing the bump offset")
    (worst, overhang, reach), offset_x, offset_y, bumps = choose_offset(width, height, MARGIN)
    print(f"outline: bumps at ({offset_x:g} + 50i, {offset_y:g} + 50j) um, {len(bumps)} inside the core, "
          f"{overhang} pads over a core edge")
    print(f"outline: farthest core point {worst:.1f} um from a bump of one net, edges within {reach:.1f} um")
    for edge in edges_of(width, height, MARGIN):
        print(f"outline:   {edge[0]} edge {edge_reach(bumps, edge):.1f} um from a row or column of both nets")

    # print the settings for flow/config.mk
    def corners(points):
        return " ".join(f"{x:g} {y:g}" for x, y in ((round(x, 4), round(y, 4)) for x, y in points))
    print(f"export DIE_AREA = {corners(die)}")
    print(f"export CORE_AREA = {corners(core)}")
    print(f"export BUMP_OFFSET_X = {offset_x:g}")
    print(f"export BUMP_OFFSET_Y = {offset_y:g}")
    return 0


def tidy(item):
    layer, x, y = (word.strip() for word in item.strip("[]").split(","))
    return f"[{layer}, {float(x)!r}, {float(y)!r}]"


def read_bump_sources(path):
    sources = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^sources\.(\w+) = \[(.*)\]\s*$", line)
            if match:
                sources[match.group(1)] = [tidy(item) for item in re.findall(r"\[[^\[\]]*\]", match.group(2))]
    if set(sources) != {"VDD", "VSS"}:
        raise ValueError(f"{path} does not list sources.VDD and sources.VSS")
    return sources


def toml_sources(path):
    """The feed points of the sign-off configuration's [power] table, as text items."""
    with open(path) as text:
        content = text.read()
    sources = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{net} = \[(.*?)^\]", content, re.S | re.M)
        if not match:
            raise ValueError(f"{path} has no sources.{net} list")
        sources[net] = [tidy(item) for item in re.findall(r"\[[^\[\]]*\]", match.group(1))]
    return sources


def write_toml_sources(path, sources):
    with open(path) as text:
        content = text.read()
    for net in ("VDD", "VSS"):
        rows = [", ".join(sources[net][k:k + 5]) + "," for k in range(0, len(sources[net]), 5)]
        block = f"sources.{net} = [\n" + "".join(f"  {row}\n" for row in rows) + "]"
        content, count = re.subn(rf"^sources\.{net} = \[.*?^\]", lambda _: block, content, flags=re.S | re.M)
        if count != 1:
            raise ValueError(f"{path} has no sources.{net} list to replace")
    with open(path, "w") as output:
        output.write(content)


def command_sources(args):
    try:
        wanted = read_bump_sources(args.bumps)
        given = toml_sources(args.toml)
    except (OSError, ValueError) as error:
        print(f"FAIL bump_sources: {error}")
        return 1
    # rewrite or compare the sign-off lists
    if args.write:
        write_toml_sources(args.toml, wanted)
        print(f"outline: wrote {len(wanted['VDD'])} VDD and {len(wanted['VSS'])} VSS feed points into {args.toml}")
        return 0
    for net in ("VDD", "VSS"):
        if given[net] != wanted[net]:
            print(f"FAIL bump_sources: {args.toml} lists {len(given[net])} {net} points, the floorplan "
                  f"{len(wanted[net])}, and they differ")
            return 1
    print(f"PASS bump_sources: {args.toml} feeds the floorplan's bumps")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    size = commands.add_parser("size", help="outline and bump offset from the netlist's areas")
    size.add_argument("--areas", default="build/flow/floorplan/outline.txt", help="the floorplan's outline.txt")
    size.add_argument("--target", type=float, default=TARGET_PCT, help="percent")
    size.add_argument("--allowance-cells", type=int, default=0, help="cells still to come before the freeze")
    size.add_argument("--mean-cell-area", type=float, default=0.146, help="um2")
    sources = commands.add_parser("sources", help="the sign-off [power] sources from the floorplan's bumps")
    sources.add_argument("--bumps", default="build/flow/floorplan/bumps.toml")
    sources.add_argument("--toml", default=os.path.relpath(os.path.join(REPO, "signoff", "mythen_gdc_block.toml")))
    sources.add_argument("--write", action="store_true", help="rewrite the lists rather than compare them")
    args = parser.parse_args()
    return command_size(args) if args.command == "size" else command_sources(args)


if __name__ == "__main__":
    sys.exit(main())
