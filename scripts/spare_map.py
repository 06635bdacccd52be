#!/usr/bin/env python3
"""Spare cell map of a final layout"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED) (?:\( (-?\d+) (-?\d+) \) (\S+))?")
TIE_NET = re.compile(r"^\s*- (spare_c(\d+)_tie_lo) ")
PIN = re.compile(r"\( (\S+) (\S+) \)")
SUFFIX = "_ASAP7_75t_R"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    tie_nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
                net = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    if status == "UNPLACED":
                        raise ValueError(f"{path}: {name} is not placed")
                    components.append((name, master, int(x), int(y)))
            elif section == "NETS":
                if words[0] == "-":
                    match = TIE_NET.match(line)
                    net = match.group(1) if match else None
                    if net:
                        tie_nets[net] = {"pins": [], "routed": False, "options": False}
                if net:
                    entry = tie_nets[net]
                    if not entry["options"]:
                        entry["pins"] += PIN.findall(line.split("+")[0])
                    if "+" in line:
                        entry["options"] = True
                    if "+ ROUTED" in line:
                        entry["routed"] = True
    if units is None or not rows or not components:
        raise ValueError(f"{path}: no UNITS, ROW or COMPONENTS")
    return units, rows, components, tie_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the spare grid in um")
    args = parser.parse_args()

    print(f"spare_map: reading {args.def_path}", file=sys.stderr, flush=True)
    sizes = read_sizes(args.lef)
    units, rows, components, tie_nets = read_def(args.def_path)
    origin_x = min(x for x, y in rows) / units
    origin_y = min(y for x, y in rows) / units

    clusters = defaultdict(list)
    standard = []
    for name, master, x, y in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        match = re.match(r"spare_c(\d+)_", name)
        if match:
            clusters[int(match.group(1))].append((name, master, x / units, y / units, width, height))
        elif not master.startswith(("FILLER", "TAPCELL")):
            standard.append((name, centre))
    if not clusters:
        print(f"FAIL spare_map: no spare cells in {args.def_path}")
        return 1

    faults = []
    counts = Counter()
    centres = {}
    lines = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        x0 = min(cell[2] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        x1 = max(cell[2] + cell[4] for cell in cells)
        y1 = max(cell[3] + cell[5] for cell in cells)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        centres[cluster] = centre
        column = math.floor((centre[0] - origin_x) / args.pitch)
        row = math.floor((centre[1] - origin_y) / args.pitch)
        by_master = Counter(cell[1] for cell in cells)
        counts.update(by_master)
        prefix = f"spare_c{cluster:02d}"
        tie_net = f"{prefix}_tie_lo"
        if tie_net not in tie_nets:
            faults.append(f"{prefix} has no net {tie_net}")
            tie_text = "none"
        else:
            pins = tie_nets[tie_net]["pins"]
            tie_text = f"{tie_net} ({len(pins)} pins{'' if tie_nets[tie_net]['routed'] else ', unrouted'})"
        listed = ", ".join(f"{count} {master.removesuffix(SUFFIX)}" for master, count in sorted(by_master.items()))
        lines.append(f"{prefix}  {column:2d} {row:2d}  ({centre[0]:7.2f}, {centre[1]:7.2f})  "
                     f"({x0:.2f}, {y0:.2f}) ({x1:.2f}, {y1:.2f})  {tie_text}  {listed}")

    # largest distance from a standard cell's centre to the centre of the nearest cluster
    worst = (0.0, None, None, None)
    points = list(centres.items())
    for name, (x, y) in standard:
        cluster, distance = min(((c, math.hypot(x - cx, y - cy)) for c, (cx, cy) in points), key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, (x, y), cluster)

    print(f"# spare map of {args.def_path}, written by scripts/spare_map.py")
    print(f"# pitch {args.pitch:.2f} um, grid origin ({origin_x:.2f}, {origin_y:.2f}) um; masters without a flavour are {SUFFIX[1:]}")
    print("# cluster, square (column row), centre of its cells (um), bounding box (um), tie net, cells")
    for line in lines:
        print(line)
    print()
    print("counts")
    for master, count in sorted(counts.items()):
        print(f"  {master:24s} {count:5d}")
    print(f"  {'total':24s} {sum(counts.values()):5d} in {len(clusters)} clusters")
    print(f"  {'standard cells':24s} {len(standard):5d} besides spares, taps and fillers")
    distance, name, (x, y), cluster = worst
    print(f"largest distance from a standard cell to a cluster: {distance:.1f} um ({name} at ({x:.2f}, {y:.2f}), "
          f"nearest spare_c{cluster:02d})")
    if faults:
        for fault in faults:
            print(f"FAIL spare_map: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
