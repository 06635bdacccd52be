#!/usr/bin/env python3
# Spare cells of the final layout
import argparse
import collections
import re
import sys

from netlist_reader import ReadError, default_lefs, read_def, read_lefs

PREFIX = "spare_"
NAME = re.compile(r"spare_(c\d+)_(.+)")
TIE = ("CORE TIEHIGH", "CORE TIELOW")
PLAN_CLUSTER = re.compile(r"(spare_c\d+)\s+(\d+)\s+(\d+)\s+\(([0-9.]+), ([0-9.]+)\)\s.*")
PLAN_MOVED = re.compile(r"square (\d+) (\d+): cluster (spare_c\d+) placed in square (\d+) (\d+)")


def fail(message):
    print(f"FAIL check_spares: {message}")
    sys.exit(1)


def microns(value):
    return round(float(value) * 1000)


# Pitch, kept squares, each cluster's square and the clusters placed away from their own
def read_plan(path):
    plan = {"pitch": None, "kept": None, "clusters": {}, "moved": {}}
    section = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"the plan cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not line.startswith(" "):
            match = re.match(r"pitch ([0-9.]+) um", line)
            if match:
                plan["pitch"] = microns(match.group(1))
            match = re.match(r"squares with rows: \d+, kept (\d+)", line)
            if match:
                plan["kept"] = int(match.group(1))
            section = "moved" if line.startswith("squares without room") else "clusters" if line.startswith("clusters (") else None
            continue
        if section == "moved" and line.strip() != "none":
            match = PLAN_MOVED.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            plan["moved"][match.group(3)] = ((int(match.group(1)), int(match.group(2))),
                                             (int(match.group(4)), int(match.group(5))))
        elif section == "clusters":
            match = PLAN_CLUSTER.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            plan["clusters"][match.group(1)] = {"square": (int(match.group(2)), int(match.group(3))),
                                                "x": microns(match.group(4)), "y": microns(match.group(5))}
    if plan["pitch"] is None or plan["kept"] is None or not plan["clusters"]:
        fail(f"{path}: no pitch, count of kept squares or cluster table")
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--plan", required=True, help="spare plan of the placement stage")
    parser.add_argument("--lef", nargs="+", default=None)
    args = parser.parse_args()

    # Read the layout and the plan
    print(f"reading {args.def_file}")
    try:
        design = read_def(args.def_file)
        cells = read_lefs(args.lef or default_lefs())
    except ReadError as error:
        fail(str(error))
    plan = read_plan(args.plan)
    print(f"plan: {len(plan['clusters'])} clusters in {plan['kept']} kept squares, pitch {plan['pitch'] / 1000:.2f} um, "
          f"{len(plan['moved'])} placed in another square")

    # Collect the pins of every net, ports included
    net_pins = collections.defaultdict(list)
    for instance in design.instances.values():
        for pin, net in instance.pins.items():
            net_pins[net].append((instance.name, pin))
    for port, net in design.aliases:
        net_pins[net].append(("PIN", port))

    # Gather the spares by cluster
    faults = collections.defaultdict(list)
    clusters = collections.defaultdict(list)
    for instance in design.instances.values():
        if not instance.name.startswith(PREFIX):
            continue
        if instance.master not in cells:
            fail(f"no LEF macro for {instance.master} (instance {instance.name})")
        match = NAME.fullmatch(instance.name)
        if not match:
            faults["name without a cluster"].append(instance.name)
            continue
        clusters[f"spare_{match.group(1)}"].append(instance)

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return cells[design.instances[owner].master].pins.get(pin, {}).get("direction", "UNKNOWN")

    # Check the tie cell and tie net of each cluster
    masters = collections.Counter()
    table = []
    for cluster in sorted(clusters):
        members = {i.name for i in clusters[cluster]}
        tie_name = f"{cluster}_tie"
        tie_net = f"{cluster}_tie_lo"
        tie = design.instances.get(tie_name)
        if tie is None:
            faults["cluster without its tie cell"].append(cluster)
        elif cells[tie.master].kind not in TIE:
            faults["tie cell of another class"].append(f"{tie_name} ({tie.master})")
        drivers = sorted(f"{owner}/{pin}" for owner, pin in net_pins.get(tie_net, []) if direction(owner, pin) != "INPUT")
        if len(drivers) != 1 or not drivers[0].startswith(f"{tie_name}/"):
            faults["tie net not driven by its tie cell alone"].append(f"{tie_net} ({' '.join(drivers) or 'no driver'})")
        strangers = [f"{owner}/{pin}" for owner, pin in net_pins.get(tie_net, []) if owner not in members]
        if strangers:
            faults["tie net reaching outside its cluster"].append(f"{tie_net} ({' '.join(strangers[:3])})")

        # Check every signal pin of the spares
        tied = 0
        for instance in clusters[cluster]:
            masters[instance.master] += 1
            if instance.name == tie_name:
                continue
            for pin, attributes in cells[instance.master].pins.items():
                if attributes["use"] in ("POWER", "GROUND"):
                    continue
                net = instance.pins.get(pin)
                where = f"{instance.name}/{pin}"
                if attributes["direction"] == "OUTPUT":
                    if net is not None:
                        faults["output connected"].append(f"{where} ({net})")
                elif net is None:
                    faults["input open"].append(where)
                elif net != tie_net:
                    faults["input on another net"].append(f"{where} ({net})")
                else:
                    tied += 1

        # Check that the cluster lies in the square that the plan gives it
        place = plan["clusters"].get(cluster)
        boxes = []
        for instance in clusters[cluster]:
            if instance.placed is None:
                faults["cell not placed"].append(instance.name)
                continue
            x, y, orient = instance.placed
            width = round(cells[instance.master].width * design.units)
            height = round(cells[instance.master].height * design.units)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        square = "-"
        if place is None:
            faults["cluster missing from the plan"].append(cluster)
        elif boxes:
            square = f"{place['square'][0]} {place['square'][1]}"
            x0, y0 = place["x"], place["y"]
            x1, y1 = x0 + plan["pitch"], y0 + plan["pitch"]
            outside = [b for b in boxes if b[0] < x0 or b[1] < y0 or b[2] > x1 or b[3] > y1]
            if outside:
                faults["cluster outside its square"].append(f"{cluster} ({len(outside)} cells outside square {square})")
        table.append((cluster, len(clusters[cluster]), tied, square))

    # Check that every kept square holds its cluster or lists where the cluster went
    for cluster in sorted(set(plan["clusters"]) - set(clusters)):
        faults["cluster of the plan missing from the layout"].append(cluster)
    homes = {place["square"] for cluster, place in plan["clusters"].items() if cluster not in plan["moved"]}
    for cluster, (home, taken) in plan["moved"].items():
        if cluster in plan["clusters"] and plan["clusters"][cluster]["square"] != taken:
            faults["cluster not in the square that took it"].append(cluster)
        homes.add(home)
    if len(homes) != plan["kept"]:
        faults["kept square without a cluster or a listed reason"].append(
            f"{plan['kept'] - len(homes)} of {plan['kept']} squares")

    # Report the counts
    total = sum(masters.values())
    print(f"spares: {total} cells in {len(clusters)} clusters")
    print("cells by master")
    for master, count in sorted(masters.items()):
        print(f"  {master:24s} {count:5d}")
    print("clusters (cells, inputs on the tie net, square)")
    for cluster, count, tied, square in table:
        print(f"  {cluster:12s} {count:3d} {tied:4d}  {square}")

    if not clusters:
        fail("no spare cells in the layout")
    if faults:
        for kind, items in faults.items():
            print(f"  {kind}: {len(items)}, such as {', '.join(items[:5])}")
        fail(", ".join(f"{len(items)} {kind}" for kind, items in faults.items()))
    print(f"PASS check_spares {len(clusters)} clusters, {total} cells, every input on its cluster's tie net, "
          "no output connected, every cluster in its square")
    return 0


if __name__ == "__main__":
    sys.exit(main())
