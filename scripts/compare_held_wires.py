#!/usr/bin/env python3
"""Held wires of the spare cell ECO"""

import argparse
import fnmatch
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def read_sections(path, names):
    """Each named section of a DEF as a dict of entry name to entry text."""
    sections = {}
    current = None
    entry = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if current is None:
                if words and words[0] in names and len(words) >= 2 and words[0] not in sections:
                    current = words[0]
                    sections[current] = {}
                    entry = None
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            match = ENTRY.match(line)
            if match:
                entry = match.group(1)
                if entry in sections[current]:
                    raise ValueError(f"{path}: {current} holds {entry} twice")
                sections[current][entry] = [line]
            elif entry is None:
                raise ValueError(f"{path}: {current}: line outside an entry: {line.strip()}")
            else:
                sections[current][entry].append(line)
    if current is not None:
        raise ValueError(f"{path}: {current} has no end")
    for name in names:
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return {name: {net: "".join(lines) for net, lines in entries.items()} for name, entries in sections.items()}


def first_difference(before, after):
    for number, (old, new) in enumerate(zip(before.splitlines(), after.splitlines()), 1):
        if old != new:
            return f"line {number} of the entry: '{old.strip()}' became '{new.strip()}'"
    return f"the entry has {len(before.splitlines())} lines before and {len(after.splitlines())} after"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--routed", required=True, help="DEF after the tie nets were routed")
    parser.add_argument("--held-route", help="DEF of the session that routed the tie nets")
    parser.add_argument("--new", default="spare_c*_tie_lo", help="pattern of the nets that the ECO adds")
    args = parser.parse_args()

    sections = ["NETS", "SPECIALNETS"]
    try:
        print(f"compare_held_wires: reading {args.start}", flush=True)
        start = read_sections(args.start, sections)
        print(f"compare_held_wires: reading {args.routed}", flush=True)
        routed = read_sections(args.routed, sections)
        held_route = None
        if args.held_route:
            print(f"compare_held_wires: reading {args.held_route}", flush=True)
            held_route = read_sections(args.held_route, ["NETS"])
    except (OSError, ValueError) as error:
        print(f"FAIL compare_held_wires: {error}")
        return 1

    faults = []
    for section in sections:
        before = start[section]
        after = routed[section]
        same = 0
        for net, text in before.items():
            if net not in after:
                faults.append(f"{section} {net}: missing after the ECO")
            elif after[net] != text:
                faults.append(f"{section} {net}: {first_difference(text, after[net])}")
            else:
                same += 1
        added = [net for net in after if net not in before]
        print(f"compare_held_wires: {section}: {same} of {len(before)} start entries identical, {len(added)} added")
        for net in added:
            if section != "NETS" or not fnmatch.fnmatchcase(net, args.new):
                faults.append(f"{section} {net}: added, and not a net of the ECO")
            elif "+ ROUTED" not in after[net]:
                faults.append(f"{section} {net}: added without wiring")
            elif held_route is not None and held_route["NETS"].get(net) != after[net]:
                faults.append(f"{section} {net}: wiring differs from the held route's")

    if faults:
        for fault in faults[:50]:
            print(f"compare_held_wires: {fault}")
        if len(faults) > 50:
            print(f"compare_held_wires: {len(faults) - 50} more")
        print(f"FAIL compare_held_wires: {len(faults)} differences beside the ECO's own nets")
        return 1
    print("PASS compare_held_wires: every start net and special net is byte-identical, and only the ECO's nets were added and routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
