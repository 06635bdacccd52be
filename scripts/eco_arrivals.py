#!/usr/bin/env python3
"""Clock arrival table of the vertex table macro clock gate ECO."""
import argparse
import os
import sys


def read(folder, name, corner):
    path = os.path.join(folder, f"{name}_{corner}.txt")
    if not os.path.exists(path):
        sys.exit(f"FAIL eco_arrivals: no file {path}")
    macros, sinks, slacks = {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 3 or words[0] != corner:
                sys.exit(f"FAIL eco_arrivals: {path}:{number}: unparsed line: {line.rstrip()}")
            kind, pin = words[1], words[2].replace("\\", "")
            try:
                if kind == "macro":
                    macros[pin] = float(words[3])
                elif kind in ("read_setup", "write_setup", "input_hold"):
                    slacks[(kind, pin)] = float(words[3])
                elif kind in ("sink", "gate"):
                    sinks[pin] = (kind, float(words[3]), words[4], words[5].replace("\\", ""))
                elif kind != "tap_driver":
                    raise ValueError(kind)
            except (IndexError, ValueError):
                sys.exit(f"FAIL eco_arrivals: {path}:{number}: unparsed line: {line.rstrip()}")
    if not macros:
        sys.exit(f"FAIL eco_arrivals: {path} names no macro")
    return macros, sinks, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="before_slow.txt, before_fast.txt, after_slow.txt and after_fast.txt")
    args = parser.parse_args()

    data = {(name, corner): read(args.folder, name, corner)
            for name in ("before", "after") for corner in ("slow", "fast")}
    failures = []
    lines = ["Clock arrival (ps) at the vertex table macros and at the other sinks of each tap",
             "",
             f"{'Pin':<52} {'SS before':>10} {'SS after':>9} {'change':>7} {'FF before':>10} {'FF after':>9} {'change':>7}"]

    def row(pin, values):
        cells = []
        for corner in ("slow", "fast"):
            before, after = values[corner]
            change = "" if before is None or after is None else f"{after - before:+.1f}"
            cells += [f"{before:.1f}" if before is not None else "-", f"{after:.1f}" if after is not None else "-", change]
        lines.append(f"{pin:<52} {cells[0]:>10} {cells[1]:>9} {cells[2]:>7} {cells[3]:>10} {cells[4]:>9} {cells[5]:>7}")

    # macros, with the read path's slack at SS as the bound on a later arrival there
    for pin in sorted(data[("before", "slow")][0]):
        values = {c: (data[("before", c)][0].get(pin), data[("after", c)][0].get(pin)) for c in ("slow", "fast")}
        row(pin, values)
        if None in values["slow"] or None in values["fast"]:
            failures.append(f"{pin} lacks an arrival")
            continue
        later_fast = values["fast"][1] - values["fast"][0]
        later_slow = values["slow"][1] - values["slow"][0]
        read_slack = data[("before", "slow")][2].get(("read_setup", pin))
        if later_fast > 0.05:
            failures.append(f"{pin} is clocked {later_fast:.1f} ps later at FF")
        if read_slack is None or later_slow >= read_slack:
            failures.append(f"{pin} is clocked {later_slow:.1f} ps later at SS, its read path has {read_slack} ps")

    # the other sinks of each tap net, the gates among them
    lines += ["", "Other sinks of the tapped nets"]
    pins = sorted(set(data[("before", "slow")][1]) | set(data[("after", "slow")][1]))
    for pin in pins:
        values = {}
        for corner in ("slow", "fast"):
            before = data[("before", corner)][1].get(pin)
            after = data[("after", corner)][1].get(pin)
            values[corner] = (before[1] if before else None, after[1] if after else None)
        entry = data[("after", "slow")][1].get(pin) or data[("before", "slow")][1].get(pin)
        row(f"{pin} ({entry[2]})", values)

    # slack of the macros' own paths
    lines += ["", f"{'Macro path slack (ps)':<52} {'before':>10} {'after':>9}"]
    for corner, kind in (("slow", "read_setup"), ("slow", "write_setup"), ("fast", "input_hold")):
        for key in sorted(k for k in data[("before", corner)][2] if k[0] == kind):
            before = data[("before", corner)][2][key]
            after = data[("after", corner)][2].get(key)
            label = f"{key[1].split('/')[0]} {kind.replace('_', ' ')} at {'SS' if corner == 'slow' else 'FF'}"
            lines.append(f"{label:<52} {before:>10.1f} {after if after is None else format(after, '.1f'):>9}")

    print("\n".join(lines))
    print()
    if failures:
        for failure in failures:
            print(f"FAIL eco_arrivals: {failure}")
        return 1
    print("PASS eco_arrivals: no macro clocked later at FF, and at SS within its read path's slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
