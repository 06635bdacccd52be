#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import collections
import glob
import os
import re
import sys

from outline import read_bump_sources, toml_sources

UTILIZATION_PCT = 54.0
FROZEN = {
    "DIE_AREA": [(0, 0), (275.4, 0), (275.4, 85.86), (137.7, 85.86), (137.7, 171.72), (0, 171.72)],
    "CORE_AREA": [(2.16, 2.16), (273.24, 2.16), (273.24, 83.7), (135.54, 83.7), (135.54, 169.56), (2.16, 169.56)],
}
SIGNOFF_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "mythen_gdc_block.toml")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MIN_ROW_PIECE = 14.0
PIN_SIDES = [
    ("pkt_", "notch"),
    ("pix_", "south"),
    ("status_", "south"),
    ("axi_", "west band"),
    ("scan_", "west"),
    ("core_clk", "south west"),
    ("core_rst_n", "south west"),
    ("fabric_clk", "south west"),
    ("fabric_rst_n", "south west"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"ok   {name}")


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def statements(lines):
    """Join DEF lines into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    section_lines = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die_dbu"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    section_lines = []
                continue
            if words[0] == "END" and words[1:] == [section]:
                parse_section(design, section, section_lines)
                section = None
            else:
                section_lines.append(line)
    if "die_dbu" not in design:
        sys.exit(f"check_floorplan: FAIL no DIEAREA in {path}")
    scale = design["dbu"]
    if len(design["die_dbu"]) == 2:
        (x0, y0), (x1, y1) = design["die_dbu"]
        design["die_dbu"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = [(x / scale, y / scale) for x, y in design["die_dbu"]]
    for component in design["components"].values():
        if component["at"]:
            component["at"] = (component["at"][0] / scale, component["at"][1] / scale)
    for pin in design["pins"].values():
        if pin["at"]:
            pin["at"] = (pin["at"][0] / scale, pin["at"][1] / scale)
    return design


def parse_section(design, section, lines):
    for statement in statements(lines):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            design["components"][name] = {
                "master": words[2],
                "status": match.group(1) if match else "UNPLACED",
                "at": (float(match.group(2)), float(match.group(3))) if match else None,
                "orient": match.group(4) if match else None,
            }
        elif section == "PINS":
            text = " ".join(words)
            net = re.search(r"\+ NET (\S+)", text)
            direction = re.search(r"\+ DIRECTION (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            design["pins"][name] = {
                "net": net.group(1).replace("\\", "") if net else None,
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)), float(place.group(2))) if place else None,
            }
        elif section == "NETS":
            text = " ".join(words)
            routing = text.split("+", 1)
            connections = re.findall(r"\( (\S+) (\S+) \)", routing[0])
            design["nets"][name] = [(owner.replace("\\", ""), pin) for owner, pin in connections]
            if len(routing) > 1:
                design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", routing[1]))
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(words)))


def to_dbu(points, dbu):
    return [(round(x * dbu), round(y * dbu)) for x, y in points]


# Corners counter-clockwise from the south-west one
def normalized(corners):
    corners = list(corners)
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    if twice_area < 0:
        corners.reverse()
    start = corners.index(min(corners, key=lambda corner: (corner[1], corner[0])))
    return corners[start:] + corners[:start]


def polygon_faults(name, corners, frozen, dbu):
    given = normalized(corners)
    wanted = normalized(to_dbu(frozen, dbu))
    if len(given) != len(wanted):
        return [f"{name} has {len(given)} corners, the frozen one {len(wanted)}"]
    return [f"{name} corner {index} is {corner}, the frozen one {expected} (database units)"
            for index, (corner, expected) in enumerate(zip(given, wanted)) if corner != expected]


def check_settings(report, settings, dbu):
    faults = []
    for key, frozen in FROZEN.items():
        numbers = [float(value) for value in settings.get(key, "").split()]
        if len(numbers) < 6 or len(numbers) % 2:
            faults.append(f"{key} is {settings.get(key)!r}, not a list of x y corners")
            continue
        faults += polygon_faults(key, to_dbu(zip(numbers[0::2], numbers[1::2]), dbu), frozen, dbu)
    halo = float(settings["MACRO_ROWS_HALO_X"])
    channel = float(settings["MACRO_CHANNEL"])
    if channel - 2 * halo < MIN_ROW_PIECE:
        faults.append(f"a channel of {channel} um less two halos of {halo} um leaves rows under {MIN_ROW_PIECE} um")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            faults.append(f"{key} is {settings.get(key)}, outside M1 to M7")
    if int(settings.get("SCAN_CHAINS", "0")) < 2:
        faults.append("fewer than two scan chains, one a domain")
    report.check("settings: frozen die and core, channels, routing layers, chains", faults)


def outline_shape(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width = xs[-1] - xs[0]
    height = ys[-1] - ys[0]
    notch = None
    for x, y in die:
        if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]:
            notch = (x, y)
    return width, height, notch


def check_outline(report, design, outline):
    width, height, notch = outline_shape(design["die"])
    dbu = design["dbu"]
    faults = polygon_faults("die", design["die_dbu"], FROZEN["DIE_AREA"], dbu)
    utilization = float(outline.get("utilization", "nan"))
    if not abs(utilization - UTILIZATION_PCT) <= 1.5:
        faults.append(f"utilization at the floorplan is {utilization:.1f}%, not near {UTILIZATION_PCT}%")
    print(f"     outline {width:.2f} x {height:.2f} um, notch at {notch}, utilization {utilization:.1f}%")
    report.check("outline: the frozen L-shaped die, 54% at the floorplan", faults)
    return width, height, notch


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_keepouts(report, design, masters, settings, notch):
    faults = []
    notch_x, notch_y = notch
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    macros = []
    for name, component in design["components"].items():
        if component["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        box = box_of(component, masters)
        if box[2] > notch_x + 1e-6 and box[3] > notch_y + 1e-6:
            faults.append(f"{name} lies in the notch")
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros.append((name, box))
    for name, pin in design["pins"].items():
        if pin["at"] and pin["at"][0] > notch_x + 1e-6 and pin["at"][1] > notch_y + 1e-6:
            faults.append(f"pin {name} lies in the notch")
    cells = [(name, box_of(component, masters)) for name, component in design["components"].items()
             if component["at"] and not masters[component["master"]]["class"].startswith("BLOCK")]
    for macro, (x0, y0, x1, y1) in macros:
        keepout = (x0 - halo_x + 1e-3, y0 - halo_y + 1e-3, x1 + halo_x - 1e-3, y1 + halo_y - 1e-3)
        for name, box in cells:
            if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                faults.append(f"{name} stands in the halo of {macro}")
    print(f"     {len(macros)} macros, {len(cells)} cells, halo {halo_x} x {halo_y} um")
    report.check("keep-outs: nothing in the notch, no cell in a macro halo", faults)
    return macros


def check_macros(report, design, macros, width, notch, settings):
    faults = []
    margin = float(settings["CORE_MARGIN"])
    for name, box in macros:
        component = design["components"][name]
        if component["orient"] not in ("N", "FN"):
            faults.append(f"{name} is turned {component['orient']}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {component['status']}")
    # rows beside a macro are either none or at least the least piece that gets a tap
    for name, (x0, y0, x1, y1) in macros:
        east_edge = width - margin if y1 <= notch[1] - margin + 1e-3 else notch[0] - margin
        neighbours = [box[0] for other, box in macros if other != name and box[1] < y1 and y0 < box[3] and box[0] >= x1 - 1e-3]
        east = min(neighbours + [east_edge])
        gap = east - x1
        if 0.1 < gap < MIN_ROW_PIECE:
            faults.append(f"{name} leaves rows of {gap:.2f} um on its east side")
        west = max([box[2] for other, box in macros if other != name and box[1] < y1 and y0 < box[3] and box[2] <= x0 + 1e-3] + [margin])
        gap = x0 - west
        if 0.1 < gap < MIN_ROW_PIECE:
            faults.append(f"{name} leaves rows of {gap:.2f} um on its west side")
    report.check("macros: upright or mirrored about the vertical axis, fixed, no short rows beside them", faults)


def check_pins(report, design, width, height, notch):
    faults = []
    counts = collections.Counter()
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["at"]
        side = "south" if y < 1.0 else "west" if x < 1.0 else "notch" if abs(x - notch[0]) < 1.0 and y > notch[1] else "other"
        wanted = next((sides for prefix, sides in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None:
            faults.append(f"{name} has no side in the plan")
            continue
        allowed = {"south": ["south"], "notch": ["notch"], "west band": ["west"], "west": ["west"],
                   "south west": ["south", "west"]}[wanted]
        if side not in allowed or (wanted == "west band" and y > notch[1]):
            faults.append(f"{name} is on the {side} edge at ({x:.2f}, {y:.2f}), not the {wanted}")
        counts[side] += 1
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"{name} is on {pin['layer']}")
    print("     pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    report.check("pins: packets on the notch, pixels and status south, AXI and scan west", faults)


def check_layers(report, design):
    faults = [f"signal wiring on {layer}" for layer in sorted(design["wire_layers"]) if layer not in SIGNAL_LAYERS]
    print(f"     signal layers {sorted(design['wire_layers']) or 'none yet'}, supply layers {sorted(design['special_layers'])}")
    report.check("routing layers: signals on M1 to M7", faults)


def check_bumps(report, outline_path, signoff_config):
    faults = []
    bumps = os.path.join(os.path.dirname(outline_path), "bumps.toml")
    try:
        wanted = read_bump_sources(bumps)
        given = toml_sources(signoff_config)
    except (OSError, ValueError) as error:
        faults.append(str(error))
    else:
        for net in ("VDD", "VSS"):
            if given[net] != wanted[net]:
                extra = sorted(set(given[net]) - set(wanted[net]))
                faults.append(f"{net}: {len(given[net])} sign-off points against the floorplan's {len(wanted[net])}"
                              + (f", such as {extra[0]}" if extra else ""))
        print(f"     {len(wanted['VDD'])} VDD and {len(wanted['VSS'])} VSS feed points in {os.path.relpath(bumps)}")
    report.check("bumps: the sign-off supply sources are the floorplan's", faults)


def check_scan(report, design, masters):
    faults = []
    components = design["components"]
    loads = collections.defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif owner in components:
                direction = masters[components[owner]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    driver[net] = (owner, pin)
                else:
                    loads[net].append((owner, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def is_buffer(name):
        return re.match(r"(BUF|INV|HB)", components[name]["master"]) is not None

    def clock_root(name):
        net = net_of.get((name, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            master = components[owner]["master"]
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    def next_in_chain(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif owner != "PIN" and pin == "SI":
                    found.append((owner, pin))
                elif owner != "PIN" and is_buffer(owner):
                    output = net_of.get((owner, "Y"))
                    if output:
                        queue.append(output)
        return found

    flops = {name for name, component in components.items() if re.match(r"(SDF|DFF|DHL|DLL)", component["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("SDF"))
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    chained = set()
    inputs = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    for port in inputs:
        chain = []
        step = next_in_chain(design["pins"][port]["net"])
        while step and step[0][0] != "PIN":
            if len(step) != 1:
                faults.append(f"{port}: a link fans out to {len(step)} scan inputs")
                break
            flop = step[0][0]
            if flop in chained:
                faults.append(f"{port}: {flop} is in two chains")
                break
            chain.append(flop)
            chained.add(flop)
            step = next_in_chain(net_of.get((flop, "QN")))
        if not step:
            faults.append(f"{port}: the chain stops after {len(chain)} flops")
            continue
        domains = collections.Counter(clock_root(flop) for flop in chain)
        if len(domains) != 1:
            faults.append(f"{port}: flops of several clocks {dict(domains)}")
        if chain and "stage1" in chain[-1]:
            faults.append(f"{port}: the chain ends on the synchronizer stage {chain[-1]}")
        print(f"     {port} -> {step[0][1]}: {len(chain)} flops on {', '.join(str(key) for key in domains)}")
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} flops are in no chain, such as {sorted(missing)[0]}")
    report.check("scan: every flop in a chain, each chain on one clock", faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--signoff", default=os.path.relpath(SIGNOFF_CONFIG), help="sign-off configuration with the [power] sources")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]

    print(f"check_floorplan: reading {arguments.def_path}")
    settings = read_settings(arguments.config)
    outline = {}
    with open(arguments.outline) as text:
        for line in text:
            key, value = line.split()
            outline[key] = value
    masters = read_lefs(lefs)
    design = read_def(arguments.def_path)
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    report = Report()
    check_settings(report, settings, design["dbu"])
    width, height, notch = check_outline(report, design, outline)
    if notch is None:
        notch = (width, height)
    macros = check_keepouts(report, design, masters, settings, notch)
    check_macros(report, design, macros, width, notch, settings)
    check_pins(report, design, width, height, notch)
    check_layers(report, design)
    check_scan(report, design, masters)
    check_bumps(report, arguments.outline, arguments.signoff)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
