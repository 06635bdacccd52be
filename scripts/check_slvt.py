#!/usr/bin/env python3
# SLVT share of standard cells
import argparse
import collections
import sys

from netlist_reader import ReadError, default_lefs, read_design, read_lefs

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final netlist (.v) or DEF")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    try:
        print(f"reading {args.design}")
        design = read_design(args.design, args.top)
        cells = read_lefs(args.lef or default_lefs())
    except ReadError as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    # Count logic cells by threshold flavour
    flavours = collections.Counter()
    skipped = collections.Counter()
    for instance in design.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            print(f"FAIL slvt_share: no LEF macro for {instance.master} (instance {instance.name})")
            return 1
        if cell.is_block():
            skipped["macro"] += 1
        elif cell.is_physical_only():
            skipped["tap, fill or decap"] += 1
        else:
            flavour = instance.master.rsplit("_", 1)[-1]
            flavours[flavour] += 1

    total = sum(flavours.values())
    if total == 0:
        print("FAIL slvt_share: no standard cell found")
        return 1
    for kind, count in sorted(skipped.items()):
        print(f"left out: {count} {kind} instances")
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:>4}: {count:8d}  {100.0 * count / total:6.2f}%")

    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share {share:.2f}% of {total} standard cells "
          f"({flavours['SL']} SLVT) against at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
