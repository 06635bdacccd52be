#!/usr/bin/env python3
# Share of flops behind clock gates
import argparse
import collections
import re
import sys

from netlist_reader import Connectivity, ReadError, default_lefs, read_design, read_lefs

LIMIT_PCT = 92.0
FLOP = r"^(DFF|SDF|ASYNC_DFF)"
GATE = r"^ICG"
REPEATER = r"^(BUF|HB|INV|CKINV)"
INVERTER = r"^(INV|CKINV)"


# Walk from a clock pin towards the root through repeaters, stopping at the first gate
def trace_clock(connectivity, net, patterns):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = connectivity.driver_of(net)
        if driver is None:
            return ("no single driver", net)
        owner, pin = driver
        if owner in ("port", "constant"):
            return (owner, pin)
        master = connectivity.design.instances[owner].master
        if re.search(patterns["gate"], master):
            return ("gate", owner)
        if not re.search(patterns["repeater"], master):
            return ("logic", owner)
        inputs = [p for p, bit in connectivity.design.instances[owner].pins.items()
                  if connectivity.cells[master].pins[p]["direction"] == "INPUT"]
        if len(inputs) != 1:
            return ("logic", owner)
        net = connectivity.net_of(owner, inputs[0])
    return ("loop", net)


def gate_is_tied_on(connectivity, gate):
    instance = connectivity.design.instances[gate]
    enable = instance.pins.get("ENA")
    if enable is None:
        return False
    driver = connectivity.driver_of(connectivity.find(enable))
    if driver is None:
        return False
    if driver[0] == "constant":
        return driver[1] == "1'b1"
    if driver[0] == "port":
        return False
    return connectivity.cells[connectivity.design.instances[driver[0]].master].kind == "CORE TIEHIGH"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final netlist (.v) or DEF")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent, at least")
    parser.add_argument("--flop", default=FLOP, help="regular expression for flop masters")
    parser.add_argument("--gate", default=GATE, help="regular expression for clock-gate masters")
    parser.add_argument("--repeater", default=REPEATER, help="regular expression for buffers and inverters")
    parser.add_argument("--list", type=int, default=10, help="ungated flops to print")
    args = parser.parse_args()
    patterns = {"gate": args.gate, "repeater": args.repeater}

    try:
        print(f"reading {args.design}")
        design = read_design(args.design, args.top)
        connectivity = Connectivity(design, read_lefs(args.lef or default_lefs()))
    except ReadError as error:
        print(f"FAIL clock_gated_flops: {error}")
        return 1

    # Trace every flop clock pin
    flops = [i for i in design.instances.values() if re.search(args.flop, i.master)]
    if not flops:
        print("FAIL clock_gated_flops: no flop found")
        return 1
    outcome = collections.Counter()
    gates = collections.Counter()
    ungated = []
    tied_on = set()
    for flop in flops:
        clock = flop.pins.get("CLK")
        if clock is None:
            print(f"FAIL clock_gated_flops: flop {flop.name} has no CLK connection")
            return 1
        kind, where = trace_clock(connectivity, connectivity.find(clock), patterns)
        if kind == "gate" and gate_is_tied_on(connectivity, where):
            tied_on.add(where)
            kind = "gate tied on"
        outcome[kind] += 1
        if kind == "gate":
            gates[where] += 1
        else:
            ungated.append((flop.name, kind, where))

    # Report
    print(f"{len(flops)} flops, {len(gates)} clock gates in use")
    for kind, count in sorted(outcome.items()):
        print(f"  clock from {kind}: {count}")
    for gate in sorted(tied_on):
        print(f"  gate {gate} has its enable tied high and is not counted")
    for name, kind, where in ungated[:args.list]:
        print(f"  ungated: {name} (clock from {kind} {where})")
    if len(ungated) > args.list:
        print(f"  ... and {len(ungated) - args.list} more ungated flops")
    unresolved = sum(outcome[k] for k in ("no single driver", "loop"))
    if unresolved:
        print(f"FAIL clock_gated_flops: {unresolved} clock pins could not be traced")
        return 1

    share = 100.0 * outcome["gate"] / len(flops)
    verdict = "PASS" if share >= args.limit else "FAIL"
    print(f"{verdict} clock_gated_flops {share:.2f}% of {len(flops)} flops "
          f"({outcome['gate']} gated) against at least {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
