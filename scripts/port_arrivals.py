#!/usr/bin/env python3
# Port gate arrival, enable and bank slack tables
import argparse
import os
import sys

CORNERS = ("slow", "fast")
LAYOUTS = ("before", "after")


def fail(message):
    print(f"FAIL port_arrivals: {message}")
    sys.exit(1)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read one session's lines into tables keyed by pin
def read_session(folder, layout, corner):
    path = os.path.join(folder, f"{layout}_{corner}.txt")
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    session = {"macro": {}, "read_setup": {}, "read_hold": {}, "input_setup": {}, "input_hold": {}, "chip_enable": {},
               "gate_enable": {}, "sinks": {}, "bank": {}}
    with open(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            words = line.split()
            where = f"{path}:{number_of_line}"
            if not words:
                continue
            if words[0] != corner or len(words) < 3:
                fail(f"{where}: not a line of corner {corner}: {line.strip()}")
            kind = words[1]
            if kind == "macro" and len(words) == 6:
                session["macro"][words[2]] = {"arrival": number(words[3], where), "port": words[4], "tap": words[5]}
            elif kind in ("read_setup", "read_hold", "input_setup", "input_hold", "chip_enable") and len(words) == 4:
                session[kind][words[2]] = number(words[3], where)
            elif kind == "gate_enable" and len(words) == 6:
                session["gate_enable"][words[2]] = {"slack": number(words[3], where), "cell": words[4], "net": words[5]}
            elif kind == "tap_driver" and len(words) == 4:
                continue
            elif kind in ("sink", "gate", "removed") and len(words) == 6:
                session["sinks"][words[2]] = {"kind": kind, "arrival": number(words[3], where), "cell": words[4], "tap": words[5]}
            elif kind == "bank" and len(words) == 10 and words[4:10:2] == ["read", "enable", "write"]:
                session["bank"][words[2]] = {"arrival": number(words[3], where), "read": number(words[5], where),
                                             "enable": number(words[7], where), "write": number(words[9], where)}
            else:
                fail(f"{where}: unparsed line: {line.strip()}")
    if len(session["macro"]) != 6:
        fail(f"{path}: {len(session['macro'])} two-port clock pins, not 6")
    if len(session["bank"]) != 8:
        fail(f"{path}: {len(session['bank'])} tile cache banks, not 8")
    return session


def show(value):
    return "-" if value is None else f"{value:.1f}"


def delta(after, before):
    if after is None or before is None:
        return "-"
    return f"{after - before:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of before_/after_ slow/fast tables")
    parser.add_argument("--floor", type=float, required=True,
                        help="setup slack (ps) at SS that the gate enables, the read paths and the input pins keep")
    args = parser.parse_args()

    data = {(layout, corner): read_session(args.folder, layout, corner) for layout in LAYOUTS for corner in CORNERS}
    failures = []
    before_ss, after_ss = data["before", "slow"], data["after", "slow"]
    before_ff, after_ff = data["before", "fast"], data["after", "fast"]

    # clock pins
    print("Clock arrival at the two-port clock pins (ps); release 2.1 before, release 2.2 after")
    print(f"{'pin':58} {'tap after':34} {'SS before':>9} {'after':>7} {'change':>7} {'FF before':>9} {'after':>7} {'change':>7}")
    for pin in sorted(before_ss["macro"]):
        if pin not in after_ss["macro"]:
            fail(f"{pin}: not in the layout after")
        ss = (before_ss["macro"][pin]["arrival"], after_ss["macro"][pin]["arrival"])
        ff = (before_ff["macro"][pin]["arrival"], after_ff["macro"][pin]["arrival"])
        print(f"{pin:58} {after_ss['macro'][pin]['tap']:34} {show(ss[0]):>9} {show(ss[1]):>7} {delta(ss[1], ss[0]):>7} "
              f"{show(ff[0]):>9} {show(ff[1]):>7} {delta(ff[1], ff[0]):>7}")
        if ff[1] > ff[0]:
            failures.append(f"{pin} {ff[1] - ff[0]:.1f} ps later at FF than release 2.1")

    # the macros' own paths
    print()
    print("Setup slack at SS and hold slack at FF of the read path and of the port's input pins (ps)")
    print(f"{'pin':58} {'read SS before':>14} {'after':>7} {'inputs SS before':>16} {'after':>7} "
          f"{'read FF before':>14} {'after':>7} {'inputs FF before':>16} {'after':>7}")
    for pin in sorted(before_ss["macro"]):
        read = (before_ss["read_setup"].get(pin), after_ss["read_setup"].get(pin))
        inputs = (before_ss["input_setup"].get(pin), after_ss["input_setup"].get(pin))
        read_hold = (before_ff["read_hold"].get(pin), after_ff["read_hold"].get(pin))
        hold = (before_ff["input_hold"].get(pin), after_ff["input_hold"].get(pin))
        print(f"{pin:58} {show(read[0]):>14} {show(read[1]):>7} {show(inputs[0]):>16} {show(inputs[1]):>7} "
              f"{show(read_hold[0]):>14} {show(read_hold[1]):>7} {show(hold[0]):>16} {show(hold[1]):>7}")
        if read_hold[1] is not None and read_hold[1] < 0:
            failures.append(f"{pin}: read path hold slack {read_hold[1]:.1f} ps at FF")
        if pin.endswith("/rclk") and (read[1] is None or read_hold[1] is None):
            failures.append(f"{pin}: no read path timed")
        if inputs[1] is None or hold[1] is None:
            failures.append(f"{pin}: no input pin timed")
            continue
        if read[1] is not None and read[1] < args.floor:
            failures.append(f"{pin}: read path slack {read[1]:.1f} ps at SS, below {args.floor:.1f}")
        if inputs[1] < args.floor:
            failures.append(f"{pin}: input pin setup slack {inputs[1]:.1f} ps at SS, below {args.floor:.1f}")
        if hold[1] < 0:
            failures.append(f"{pin}: input pin hold slack {hold[1]:.1f} ps at FF")

    # gate enables
    print()
    print("Gate enable setup slack at SS, against the chip enable pin that each gate copies (ps)")
    print(f"{'gate enable':58} {'cell':24} {'gate':>7} {'chip enable before':>18} {'after':>7}")
    gates = after_ss["gate_enable"]
    if len(gates) != 6:
        failures.append(f"{len(gates)} gate enables timed, not 6")
    for gate_pin in sorted(gates):
        macro = gate_pin.replace("_gate.u_gate/ENA", "")
        port = macro.rsplit(".", 1)[1]
        macro = macro.rsplit(".", 1)[0] + ".u_macro/" + {"u_read": "ren_in", "u_write": "wen_in"}.get(port, "?")
        chip = (before_ss["chip_enable"].get(macro), after_ss["chip_enable"].get(macro))
        slack = gates[gate_pin]["slack"]
        print(f"{gate_pin:58} {gates[gate_pin]['cell']:24} {show(slack):>7} {show(chip[0]):>18} {show(chip[1]):>7}")
        if slack is None:
            failures.append(f"{gate_pin}: not timed")
        elif slack < args.floor:
            failures.append(f"{gate_pin}: enable slack {slack:.1f} ps at SS, below {args.floor:.1f}")

    # other sinks of each tap
    print()
    print("Other sinks of each tap: clock arrival (ps)")
    print(f"{'sink':58} {'cell':24} {'SS before':>9} {'after':>7} {'change':>7} {'FF before':>9} {'after':>7} {'change':>7}")
    for pin in sorted(after_ss["sinks"]):
        sink = after_ss["sinks"][pin]
        if sink["kind"] != "sink":
            continue
        before = before_ss["sinks"].get(pin)
        ss = (before["arrival"] if before else None, sink["arrival"])
        ff_before = before_ff["sinks"].get(pin)
        ff = (ff_before["arrival"] if ff_before else None, after_ff["sinks"][pin]["arrival"])
        print(f"{pin:58} {sink['cell']:24} {show(ss[0]):>9} {show(ss[1]):>7} {delta(ss[1], ss[0]):>7} "
              f"{show(ff[0]):>9} {show(ff[1]):>7} {delta(ff[1], ff[0]):>7}")
    for pin in sorted(before_ss["sinks"]):
        if before_ss["sinks"][pin]["kind"] == "removed" and pin not in after_ss["sinks"]:
            print(f"{pin:58} {before_ss['sinks'][pin]['cell']:24} removed by the ECO")

    # tile cache banks, for a later bank gate job
    print()
    print("Tile cache banks at SS: clock arrival and setup slack of the read path, chip enable and write enable (ps)")
    print(f"{'bank clock pin':52} {'arrival':>8} {'read':>7} {'enable':>7} {'write':>7} {'read before':>11} {'enable before':>13}")
    for pin in sorted(after_ss["bank"]):
        bank = after_ss["bank"][pin]
        old = before_ss["bank"].get(pin, {})
        print(f"{pin:52} {show(bank['arrival']):>8} {show(bank['read']):>7} {show(bank['enable']):>7} {show(bank['write']):>7} "
              f"{show(old.get('read')):>11} {show(old.get('enable')):>13}")

    print()
    for failure in failures:
        print(f"FAIL port_arrivals: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS port_arrivals: six pins no later at FF than release 2.1; gate enables, read paths and input pins "
          f"at or above {args.floor:.1f} ps at SS")


if __name__ == "__main__":
    main()
