#!/usr/bin/env python3
"""Cell counts of a flat netlist by unit."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if "." not in name and "/" not in name:
        return "top level"
    indexed = re.match(r"(?:g_|gen_)?([a-z_]+)\[(\d+)\]", head)
    if indexed:
        return f"{indexed.group(1)} {indexed.group(2)}"
    return head.removeprefix("u_")


def main():
    cells = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            unit = unit_of(name)
            cells[unit] += 1
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
            if master.startswith("ICG"):
                gates[unit] += 1
    print(f"{'unit':<16}{'cells':>8}{'flops':>8}{'gates':>8}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<16}{count:>8}{flops[unit]:>8}{gates[unit]:>8}")
    print(f"{'total':<16}{sum(cells.values()):>8}{sum(flops.values()):>8}{sum(gates.values()):>8}")


if __name__ == "__main__":
    main()
