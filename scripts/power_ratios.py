#!/usr/bin/env python3
# Idle and fit-only power against full load
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

from netlist_reader import ReadError, default_lefs, read_lefs, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IDLE_LIMIT = 0.15
FIT_LIMIT = 0.35
UNIT_MACROS = "u_vertex_table"
GROUPS = ["Clock", "Sequential", "Combinational", "Macro", "Pad"]
NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:e[-+]?[0-9]+)?"
ROLES = ["Full load", "Fit-only", "Idle"]
RUNS = [("workload", "+test=workload", "warp"),
        ("fit_only", "+test=fit_only", "fit"),
        ("idle", "+test=idle", "idle")]
LIBRARY_GROUPS = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                  "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]

HARNESS = r"""
#include <verilated.h>
#include <verilated_saif_c.h>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include "Vbench.h"

static double plus_number(VerilatedContext* context, const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    if (match.empty()) return -1.0;
    return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "TOP");

    // window in simulation time units
    double scale = 1.0;
    for (int power = context->timeprecision(); power < -9; ++power) scale *= 10.0;
    double from_ns = plus_number(context.get(), "power_from_ns=");
    double to_ns = plus_number(context.get(), "power_to_ns=");
    std::string file = context->commandArgsPlusMatch("power_saif=");
    bool wanted = !file.empty() && from_ns >= 0.0 && to_ns > from_ns;
    uint64_t from = static_cast<uint64_t>(from_ns * scale + 0.5);
    uint64_t to = static_cast<uint64_t>(to_ns * scale + 0.5);
    VerilatedSaifC trace;
    bool open = false;
    bool done = false;
    if (wanted) top->trace(&trace, 99);

    while (!context->gotFinish()) {
        top->eval();
        if (open && context->time() > from) trace.dump(context->time() - from);
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();
        if (wanted && !open && !done && next >= from) {
            context->time(from > context->time() ? from : context->time());
            trace.open(file.substr(std::string("+power_saif=").size()).c_str());
            // Dump from zero, because the SAIF durations count from the first time stamp
            from = context->time();
            trace.dump(0);
            open = true;
            std::printf("POWER trace from %.3f ns\n", context->time() / scale);
        }
        if (open && next >= to) {
            context->time(to);
            trace.dump(to - from);
            trace.close();
            open = false;
            done = true;
            std::printf("POWER trace to %.3f ns\n", to / scale);
        }
        context->time(next);
    }
    if (open) trace.close();
    if (wanted && !done) std::printf("POWER window not reached\n");
    top->final();
    return 0;
}
"""

POWER_TCL = """
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
read_spef {spef}
read_saif -scope {scope} {saif}
report_activity_annotation
foreach master {{{macros}}} {{
  set macros [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  puts "MACRO_COUNT $master [llength $macros]"
  if {{[llength $macros] > 0}} {{
    report_power -instances $macros -digits 6
  }}
}}
report_power -digits 6
set origins [dict create]
foreach instance [get_cells -hierarchical *] {{
  foreach pin [get_pins -quiet -of_objects $instance] {{
    if {{[get_property $pin direction] eq "internal" || [get_nets -quiet -of_objects $pin] eq ""}} {{
      continue
    }}
    dict incr origins [lindex [get_property $pin activity] 2]
  }}
}}
dict for {{origin count}} $origins {{
  puts "ACTIVITY_ORIGIN $origin $count"
}}
"""


def fail(message):
    print(f"FAIL power_ratios: {message}")
    sys.exit(1)


def run_logged(command, log, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


def figures(text):
    return {m.group(1): float(m.group(2))
            for m in re.finditer(r"^FIGURE\s+(\S+)\s+(-?[0-9.]+)", text, re.M)}


# Rename escaped names that hold '/', which the SAIF reader takes as a hierarchy divider
def without_slashes(netlist, spef, work):
    with open(netlist) as handle:
        text = handle.read()
    names = set(re.findall(r"\\\S+", text))
    slashed = {n for n in names if "/" in n}
    if not slashed:
        return netlist, spef, 0
    renamed = {n.replace("/", ".") for n in names}
    if len(renamed) != len(names):
        raise ValueError("renaming '/' to '.' would merge names")
    new_netlist = os.path.join(work, "netlist.v")
    with open(new_netlist, "w") as handle:
        handle.write(re.sub(r"\\\S+", lambda m: m.group(0).replace("/", "."), text))
    new_spef = os.path.join(work, "parasitics.spef")
    with open(spef) as source, open(new_spef, "w") as target:
        for line in source:
            target.write(line.replace("\\/", "."))
    return new_netlist, new_spef, len(slashed)


# Drop the scopes of unnamed primitives, which the SAIF reader refuses
def clean_saif(path):
    cleaned = path + ".tmp"
    skipping = 0
    with open(path) as source, open(cleaned, "w") as target:
        for line in source:
            if skipping:
                skipping += line.count("(") - line.count(")")
                continue
            if re.match(r"\s*\(INSTANCE \$", line):
                skipping = line.count("(") - line.count(")")
                continue
            target.write(line)
    os.replace(cleaned, path)


# Turn a VCD of a whole run into a SAIF of one window, for the design's scope alone
def vcd_to_saif(vcd, saif, scope, start_ns, end_ns, pins):
    signals = {}
    path = []
    scale = None
    statement = []
    reader = None
    if vcd.endswith(".zst"):
        reader = subprocess.Popen(["zstd", "-dc", vcd], stdout=subprocess.PIPE, text=True, bufsize=1 << 20)
        handle = reader.stdout
    else:
        handle = open(vcd)
    for line in handle:
        statement += line.split()
        if not statement or statement[-1] != "$end":
            continue
        keyword, words, statement = statement[0], statement[1:-1], []
        if keyword == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(words))
            if not match:
                raise ValueError(f"timescale {' '.join(words)} not understood")
            exponent = {"s": 0, "ms": -3, "us": -6, "ns": -9, "ps": -12, "fs": -15}[match.group(2)]
            scale = int(match.group(1)) * 10.0 ** (exponent + 9)
        elif keyword == "$scope":
            path.append(words[1].lstrip("\\"))
        elif keyword == "$upscope":
            path.pop()
        elif keyword == "$var" and path[:len(scope)] == scope:
            inner = tuple(path[len(scope):])
            if any(part.startswith("$") for part in inner):
                continue
            width, code, name = int(words[1]), words[2], words[3]
            if (inner and name not in pins) or name.startswith("\\"):
                continue
            bits = [name] if width == 1 else [f"{name}\\[{b}\\]" for b in range(width - 1, -1, -1)]
            if width > 1 and len(words) > 4:
                match = re.fullmatch(r"\[(\d+):(\d+)\]", words[4])
                if match:
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}\\[{b}\\]" for b in range(msb, lsb + step, step)]
            entry = signals.setdefault(code, {"width": width, "nets": [], "value": "x" * width, "last": 0.0,
                                              "t0": [0.0] * width, "t1": [0.0] * width,
                                              "tx": [0.0] * width, "tc": [0] * width})
            entry["nets"].append((inner, bits))
        elif keyword == "$enddefinitions":
            break
    if scale is None:
        raise ValueError("no timescale in the VCD")
    if not signals:
        raise ValueError(f"no signal under {'/'.join(scope)} in the VCD")
    start, end = start_ns / scale, end_ns / scale

    # Account each bit's time and toggles inside the window
    def change(entry, value, now):
        value = value.lower().rjust(entry["width"], "0" if value[0] in "01" else value[0])
        low, high = max(entry["last"], start), min(now, end)
        old = entry["value"]
        for bit in range(entry["width"]):
            if high > low:
                key = "t0" if old[bit] == "0" else "t1" if old[bit] == "1" else "tx"
                entry[key][bit] += high - low
            if start < now <= end and old[bit] != value[bit] and old[bit] in "01" and value[bit] in "01":
                entry["tc"][bit] += 1
        entry["value"] = value
        entry["last"] = now

    # Keep single bits in plain lists, because they carry nearly every change
    fast = {code: [entry["value"], 0.0, 0.0, 0.0, 0.0, 0] for code, entry in signals.items() if entry["width"] == 1}
    slot = {"0": 2, "1": 3}
    now = 0.0
    for line in handle:
        head = line[0]
        if head in "bB":
            value, code = line[1:].split()
            entry = signals.get(code)
            if entry is None:
                continue
            if entry["width"] > 1:
                change(entry, value, now)
                continue
            line = value[-1] + code
            head = line[0]
        if head in "01xzXZ":
            state = fast.get(line[1:].rstrip("\n"))
            if state is None:
                continue
            head = head.lower()
            old = state[0]
            if old == head:
                continue
            low = state[1] if state[1] > start else start
            if now > low:
                state[slot.get(old, 4)] += now - low
            if now > start and old in "01" and head in "01":
                state[5] += 1
            state[0] = head
            state[1] = now
        elif head == "#":
            now = float(line[1:])
            if now > end:
                break
    handle.close()
    if reader:
        reader.kill()
        reader.wait()
    if now < end:
        raise ValueError(f"the VCD ends at {now * scale:.1f} ns, before the window ends")
    for code, state in fast.items():
        low = state[1] if state[1] > start else start
        if end > low:
            state[slot.get(state[0], 4)] += end - low
        entry = signals[code]
        entry["t0"], entry["t1"], entry["tx"], entry["tc"] = [state[2]], [state[3]], [state[4]], [state[5]]
    for entry in signals.values():
        if entry["width"] > 1:
            change(entry, entry["value"], end)

    # Write the nets by instance
    by_instance = {}
    for entry in signals.values():
        for inner, bits in entry["nets"]:
            nets = by_instance.setdefault(inner, [])
            for bit, name in enumerate(bits):
                nets.append((name, entry["t0"][bit], entry["t1"][bit], entry["tx"][bit], entry["tc"][bit]))
    count = 0
    with open(saif, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                  f"(TIMESCALE {scale * 1000:g} ps)\n(DURATION {end - start:.0f})\n")
        for part in scope:
            out.write(f"(INSTANCE {part}\n")
        for inner in sorted(by_instance):
            for part in inner:
                out.write(f"(INSTANCE {part}\n")
            out.write("(NET\n")
            for name, t0, t1, tx, tc in by_instance[inner]:
                out.write(f"({name} (T0 {t0:.0f}) (T1 {t1:.0f}) (TX {tx:.0f}) (TC {tc}))\n")
                count += 1
            out.write(")\n" + ")\n" * len(inner))
        out.write(")\n" * len(scope) + ")\n")
    return count


# Read a run that another simulator made: its log and its VCD
def read_activity(run, args, work):
    name, _, window = run
    log = os.path.join(args.activity_dir, f"{name}.log")
    vcd = os.path.join(args.activity_dir, f"{name}.vcd")
    if not os.path.isfile(vcd) and os.path.isfile(vcd + ".zst"):
        vcd += ".zst"
    for path in (log, vcd):
        if not os.path.isfile(path):
            return f"{name}: {path}: no such file"
    text = open(log).read()
    found = figures(text)
    start, end = found.get(f"{window}_start_ns"), found.get(f"{window}_end_ns")
    if start is None or end is None or end <= start:
        return f"{name}: no FIGURE {window}_start_ns and {window}_end_ns window in {log}"
    saif = os.path.join(work, f"{name}.saif")
    try:
        pins = {re.sub(r"\[\d+\]$", "", pin) for cell in read_lefs(default_lefs()).values() for pin in cell.pins}
        nets = vcd_to_saif(vcd, saif, [args.bench_top, "dut"], start, end, pins)
    except ValueError as error:
        return f"{name}: {error}"
    print(f"  {name}: {nets} nets from {os.path.basename(vcd)}")
    bench_passed = re.search(r"^BENCH PASS", text, re.M) and "BENCH FAIL" not in text
    return {"start": start, "end": end, "saif": saif, "scope": f"{args.bench_top}/dut",
            "bench": None if bench_passed else f"the bench failed on the netlist in {name}, see {log}"}


# Sums of six-digit figures agree within a small part of the whole
def close(first, second, whole):
    return abs(first - second) <= 1e-4 * abs(whole) + 1e-12


def passed(result):
    return (result.returncode == 0 and re.search(r"^BENCH PASS", result.stdout, re.M)
            and "BENCH FAIL" not in result.stdout)


def simulate(run, args, work, binaries):
    name, plusargs, window = run
    # Start the flops at zero, because the windows open long after reset and sign-off's gate
    # simulation judges the start from random states.
    common = [*plusargs.split(), f"+period_ns={args.period_ns}", "+verilator+rand+reset+0",
              f"+verilator+seed+{args.seed}"]

    # Find the window in the RTL run
    first = run_logged([binaries["rtl"], *common], os.path.join(work, f"{name}.rtl.log"), ROOT, args.timeout)
    if first is None:
        return f"{name}: the RTL simulation timed out"
    if not passed(first):
        return f"{name}: the bench did not pass on the RTL (exit {first.returncode}), see {name}.rtl.log"
    found = figures(first.stdout)
    start, end = found.get(f"{window}_start_ns"), found.get(f"{window}_end_ns")
    if start is None or end is None or end <= start:
        return f"{name}: no FIGURE {window}_start_ns and {window}_end_ns window in its output"

    # Trace the same window in the netlist run
    saif = os.path.join(work, f"{name}.saif")
    second = run_logged([binaries["netlist"], *common, f"+power_saif={saif}", f"+power_from_ns={start}",
                         f"+power_to_ns={end}"], os.path.join(work, f"{name}.netlist.log"), ROOT, args.timeout)
    if second is None:
        return f"{name}: the netlist simulation timed out"
    if "POWER trace to" not in second.stdout or not os.path.isfile(saif):
        return f"{name}: the trace window was not written, see {name}.netlist.log"
    clean_saif(saif)
    bench = None
    if not passed(second):
        bench = f"the bench failed on the netlist in {name}, see {name}.netlist.log"
    elif figures(second.stdout) != found:
        bench = f"the netlist run of {name} printed other figures than the RTL run"
    return {"start": start, "end": end, "saif": saif, "scope": args.scope, "bench": bench}


def analyze(run, window, args, work):
    name = run[0]
    start, end, saif = window["start"], window["end"], window["saif"]
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(POWER_TCL.format(libraries=" ".join(args.libraries), netlist=os.path.abspath(args.netlist),
                                      top=args.top, sdc=os.path.abspath(args.sdc),
                                      spef=os.path.abspath(args.spef), scope=window["scope"], saif=saif,
                                      macros=" ".join(args.macros)))
    result = run_logged([args.sta, "-exit", "-no_init", "-threads", "1", script],
                        os.path.join(work, f"{name}.power.log"), ROOT, args.timeout)
    if result is None:
        return f"{name}: power analysis timed out"
    text = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        return f"{name}: power analysis failed, see {name}.power.log"

    # Count the pins whose power rests on a measured activity, which is the dump's, a clock's or a constant
    origins = {m.group(1): int(m.group(2)) for m in re.finditer(r"^ACTIVITY_ORIGIN (\S+) (\d+)$", text, re.M)}
    if not origins:
        return f"{name}: no count of activity sources in the power report"
    measured = sum(origins.get(origin, 0) for origin in ("saif", "clock", "constant"))
    share = 100.0 * measured / sum(origins.values())

    # Power groups as internal, switching, leakage and total
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                             r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M):
        try:
            groups[match.group(1)] = [float(match.group(k)) for k in range(2, 6)]
        except ValueError:
            return f"{name}: power report line not understood: {match.group(0)}"
    missing = [g for g in GROUPS + ["Total"] if g not in groups]
    if missing:
        return f"{name}: power report lacks {', '.join(missing)}"
    total = groups["Total"][3]
    for group, (internal, switching, leakage, power) in groups.items():
        if not close(internal + switching + leakage, power, total):
            return f"{name}: the {group} line of the power report does not add up"
    if not close(sum(groups[g][3] for g in GROUPS), total, total):
        return f"{name}: the power groups do not add up to the total"

    # Each macro instance, which must account for the whole macro group
    macros = {}
    for master in args.macros:
        found = re.search(rf"^MACRO_COUNT {re.escape(master)} (\d+)\n", text, re.M)
        if not found:
            return f"{name}: no instance count of {master} in the power report"
        expected = int(found.group(1))
        section = re.split(r"^(?:MACRO_COUNT|Group) ", text[found.end():], maxsplit=1, flags=re.M)[0]
        rows = re.findall(rf"^ *({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +(\S+)$", section, re.M)
        instances = [(row[4], *[float(v) for v in row[:4]]) for row in rows]
        if len(instances) != expected:
            return f"{name}: {len(instances)} power lines for {expected} instances of {master}"
        macros[master] = instances
    listed = sum(power for instances in macros.values() for *_, power in instances)
    if not close(listed, groups["Macro"][3], total):
        return f"{name}: the macro group holds {groups['Macro'][3] * 1e3:.3f} mW, " \
               f"the listed macros {listed * 1e3:.3f} mW"
    cells = total - groups["Macro"][3] - groups["Pad"][3]
    return {"window": (start, end), "annotated": share, "origins": origins, "groups": groups, "cells": cells,
            "macros": macros}


def build_simulations(args, work, models):
    harness = os.path.join(work, "power_harness.cpp")
    with open(harness, "w") as handle:
        handle.write("// Generated by scripts/power_ratios.py; do not edit\n" + HARNESS)
    common = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
              "--top-module", args.bench_top, *[f"-I{os.path.join(ROOT, d)}" for d in args.bench_inc],
              *[f"-D{name}={value}" for name, value in args.defines.items()]]
    builds = {
        "rtl": common + ["--binary", "--Mdir", os.path.join(work, "obj_rtl"), "-o", "bench_rtl",
                         *args.bench, *args.rtl, *args.macro_models, *models],
        "netlist": common + ["--cc", "--exe", "--build", "--trace-saif", "--trace-underscore",
                             "--output-groups", "0", "--prefix", "Vbench", "--Mdir", os.path.join(work, "obj"),
                             "-o", "power_sim", *args.bench, os.path.abspath(args.netlist),
                             *args.macro_models, *models, harness],
    }
    for kind, command in builds.items():
        print(f"building the {kind} simulation")
        build = run_logged(command, os.path.join(work, f"build_{kind}.log"), work, args.timeout)
        if build is None or build.returncode != 0:
            fail(f"the {kind} simulation build failed, see {work}/build_{kind}.log")
    return {"rtl": os.path.join(work, "obj_rtl", "bench_rtl"), "netlist": os.path.join(work, "obj", "power_sim")}


def main():
    design_file = os.path.join(ROOT, "design.json")
    design = json.load(open(design_file)) if os.path.isfile(design_file) else {}
    bench = design.get("bench") or {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")

    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--sdc", default=(design.get("flow") or {}).get("sdc", [None])[0])
    parser.add_argument("--top", default=design.get("top"))
    parser.add_argument("--rtl", nargs="+", default=design.get("files"), help="RTL files, which give the windows")
    parser.add_argument("--bench", nargs="+", default=bench.get("files"))
    parser.add_argument("--bench-top", default=bench.get("top"))
    parser.add_argument("--bench-inc", nargs="*", default=bench.get("inc", []))
    parser.add_argument("--macro-models", nargs="*",
                        default=sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))))
    parser.add_argument("--macros", nargs="*", default=design.get("macros", []))
    parser.add_argument("--scope", help="SAIF path of the design, default TOP/BENCH_TOP/dut")
    parser.add_argument("--run", nargs=3, action="append", metavar=("NAME", "PLUSARGS", "WINDOW"),
                        help="a run and the FIGURE prefix of its window; the first is full load")
    parser.add_argument("--period-ns", type=float,
                        default=(design.get("clocks") or [{}])[0].get("period_ns"))
    parser.add_argument("--corner", help="default: the sign-off power corner, or TT")
    parser.add_argument("--signoff-config", default=os.path.join(ROOT, "signoff", f"{design.get('top')}.toml"),
                        help="sign-off configuration, whose [power] gives the corner and the added macro power")
    parser.add_argument("--idle-limit", type=float, default=IDLE_LIMIT)
    parser.add_argument("--fit-limit", type=float, default=FIT_LIMIT)
    parser.add_argument("--unit-macros", default=UNIT_MACROS, help="hierarchy whose macros get rows of their own")
    parser.add_argument("--unit-macros-idle-mw", type=float,
                        help="limit on the Liberty power of those macros in the idle run")
    parser.add_argument("--macro-group", action="append", default=[], metavar="HIERARCHY",
                        help="macros under this hierarchy get rows of their own, in place of the rows by master")
    parser.add_argument("--group-limit-mw", nargs=3, action="append", default=[], metavar=("HIERARCHY", "RUN", "MW"),
                        help="limit on the Liberty power of a group's macros in one run")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins")
    parser.add_argument("--cell-models", default=os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power"))
    parser.add_argument("--sta", default="sta", help="static timing analyzer that reads SAIF")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds for each step")
    parser.add_argument("--prepare-only", action="store_true",
                        help="write the file list and runs for another simulator, and stop")
    parser.add_argument("--activity-dir",
                        help="take NAME.log and NAME.vcd of each run from this folder instead of simulating")
    args = parser.parse_args()
    runs = [tuple(r) for r in args.run] if args.run else RUNS
    if len(runs) != 3:
        fail("three runs are needed: full load, fit-only and idle")
    args.scope = args.scope or f"TOP/{args.bench_top}/dut"
    group_limits = []
    for hierarchy, run, limit in args.group_limit_mw:
        if hierarchy not in args.macro_group:
            fail(f"--group-limit-mw {hierarchy}: no --macro-group {hierarchy}")
        if run not in [r[0] for r in runs]:
            fail(f"--group-limit-mw {hierarchy} {run}: no such run")
        try:
            group_limits.append((hierarchy, run, float(limit)))
        except ValueError:
            fail(f"--group-limit-mw {hierarchy} {run} {limit}: the limit is not a number")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Check the inputs
    for label, value in (("top", args.top), ("bench", args.bench), ("bench top", args.bench_top),
                         ("SDC", args.sdc), ("clock period", args.period_ns)):
        if not value:
            fail(f"no {label} given")
    args.bench = [os.path.join(ROOT, path) for path in args.bench]
    args.rtl = [os.path.join(ROOT, path) for path in args.rtl or []]
    args.defines = {**(design.get("defines") or {}), **(bench.get("defines") or {})}
    if not args.rtl and not (args.prepare_only or args.activity_dir):
        fail("no RTL files given")
    for path in [args.netlist, args.spef, args.sdc, *args.bench, *args.rtl, *args.macro_models]:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    try:
        power = signoff_power(args.signoff_config)
    except (OSError, ValueError) as error:
        fail(f"{args.signoff_config}: {error}")
    args.corner = args.corner or power.get("corner", "TT")
    args.macro_mw = power.get("macro_mw", {})
    for macro in args.macros:
        if macro not in args.macro_mw:
            print(f"{macro}: no [power] macro_mw, so nothing is added to its Liberty power")
            args.macro_mw[macro] = 0.0
        elif not isinstance(args.macro_mw[macro], (int, float)):
            fail(f"{args.signoff_config}: [power] macro_mw for {macro} is not a number")
    args.netlist_given, args.spef_given = args.netlist, args.spef
    args.libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        args.libraries += [os.path.join(library_dir, "asap7sc7p5t_" + g.format(vt=vt, corner=args.corner))
                           for g in LIBRARY_GROUPS]
    for path in args.libraries + [os.path.join(library_dir, f"{macro}.lib") for macro in args.macros]:
        if not os.path.isfile(path):
            fail(f"{path}: no such library")

    # Drop the macros' output arcs in run-time copies of their Liberty files, because the analyzer
    # never visits a pin behind a clock-to-output arc of a cell without flops, and would leave the
    # read data and the logic it drives with no activity.
    os.makedirs(os.path.join(work, "liberty"), exist_ok=True)
    for macro in args.macros:
        copy = os.path.join(work, "liberty", f"{macro}.lib")
        try:
            removed = without_output_arcs(os.path.join(library_dir, f"{macro}.lib"), copy)
        except ValueError as error:
            fail(f"{macro}.lib: {error}")
        print(f"{macro}: {removed} output arcs left out of its Liberty copy")
        args.libraries.append(copy)
    print(f"corner {args.corner}, constraints {args.sdc}, clock {args.period_ns} ns")

    # Prepare the netlist and the models
    try:
        args.netlist, args.spef, count = without_slashes(args.netlist, args.spef, work)
    except ValueError as error:
        fail(str(error))
    if count:
        print(f"renamed {count} names that hold '/' in copies of the netlist and the SPEF")
    try:
        models = write_cell_models(args.cell_models, os.path.join(work, "cells"))
    except ReadError as error:
        fail(str(error))

    # Hand the netlist simulation to another simulator
    if args.prepare_only:
        sources = [*args.bench, os.path.abspath(args.netlist), *args.macro_models, *models]
        with open(os.path.join(work, "files.f"), "w") as handle:
            handle.write(f"--top {args.bench_top}\n--timescale 1ns/1ps\n")
            handle.write("".join(f"-I{os.path.join(ROOT, d)}\n" for d in args.bench_inc))
            handle.write("".join(f"+define+{name}={value}\n" for name, value in args.defines.items()))
            handle.write("\n".join(sources) + "\n")
        with open(os.path.join(work, "runs.txt"), "w") as handle:
            for name, plusargs, _ in runs:
                handle.write(f"{name} {plusargs} +period_ns={args.period_ns}\n")
        print(f"prepared {work}/files.f and {work}/runs.txt")
        return 0

    # Simulate the runs, or read those of another simulator
    if args.activity_dir:
        print(f"reading activity from {args.activity_dir}")
        with concurrent.futures.ProcessPoolExecutor(max_workers=min(3, args.threads)) as pool:
            windows = dict(zip([r[0] for r in runs],
                               pool.map(read_activity, runs, [args] * len(runs), [work] * len(runs))))
    else:
        binaries = build_simulations(args, work, models)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, args.threads)) as pool:
            print(f"simulating {', '.join(r[0] for r in runs)}")
            windows = dict(zip([r[0] for r in runs], pool.map(lambda r: simulate(r, args, work, binaries), runs)))
    for name, window in windows.items():
        if isinstance(window, str):
            fail(window)
        print(f"  {name}: window {window['start']:.1f} to {window['end']:.1f} ns")

    # Analyze the three windows side by side
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(3, args.threads)) as pool:
        print("analyzing power")
        analyses = pool.map(lambda r: analyze(r, windows[r[0]], args, work), runs)
        for run, analysis in zip(runs, analyses):
            if isinstance(analysis, str):
                fail(analysis)
            results[run[0]] = analysis
            print(f"  {run[0]}: {analysis['cells'] * 1e3:.3f} mW of standard cells, "
                  f"{analysis['groups']['Macro'][3] * 1e3:.3f} mW in macro views, "
                  f"{analysis['annotated']:.1f}% of pins annotated")

    # Check the figures before anything is written
    low = [n for n, r in results.items() if r["annotated"] < args.min_annotated]
    if low:
        fail(f"activity reaches under {args.min_annotated:g}% of pins in {', '.join(low)}")
    full, fit, idle = (results[r[0]]["cells"] for r in runs)
    if full <= 0:
        fail("full-load power is not positive")
    idle_ratio = idle / full
    fit_ratio = fit / full
    idle_ok = idle_ratio <= args.idle_limit
    fit_ok = fit_ratio <= args.fit_limit
    bench = [w["bench"] for w in windows.values() if w["bench"]]
    lines = [f"power_idle_ratio {idle_ratio:.3f} against {args.idle_limit:g} {'met' if idle_ok else 'missed'}",
             f"power_fit_only_ratio {fit_ratio:.3f} against {args.fit_limit:g} {'met' if fit_ok else 'missed'}"]

    # Liberty power of the unit's macros at idle
    unit_ok = True
    unit_part = ""
    unit_limit = args.unit_macros_idle_mw
    if unit_limit is not None:
        unit = unit_instances(results[runs[2][0]], args.unit_macros)
        if not unit:
            fail(f"no macro under {args.unit_macros}, so its idle limit can't be checked")
        unit_idle = sum(instance[4] for instance in unit) * 1e3
        unit_ok = unit_idle <= unit_limit
        lines.append(f"power_unit_macros_idle {args.unit_macros} {unit_idle:.3f} mW against {unit_limit:g} "
                     f"{'met' if unit_ok else 'missed'}")
        unit_part = f"{args.unit_macros} macros at idle {unit_idle:.3f} mW (at most {unit_limit:g}), "

    # Each group holds macros of its own, and its Liberty power stays within its limits
    placed = {}
    for hierarchy in args.macro_group:
        members = unit_instances(results[runs[0][0]], hierarchy)
        if not members:
            fail(f"no macro under {hierarchy}, so it can't have rows of its own")
        for instance in members:
            if instance[0] in placed:
                fail(f"{instance[0]} lies under both {placed[instance[0]]} and {hierarchy}")
            placed[instance[0]] = hierarchy
    group_ok = True
    group_part = ""
    for hierarchy, run, limit in group_limits:
        power = sum(instance[4] for instance in unit_instances(results[run], hierarchy)) * 1e3
        within = power <= limit
        group_ok = group_ok and within
        lines.append(f"power_group_macros {hierarchy} {run} {power:.3f} mW against {limit:g} "
                     f"{'met' if within else 'missed'}")
        group_part += f"{hierarchy} macros at {run} {power:.3f} mW (at most {limit:g}), "
    verdict = "PASS" if idle_ok and fit_ok and unit_ok and group_ok and not bench else "FAIL"
    lines += [*[f"not counted: {note}" for note in bench],
              f"{verdict} power_ratios idle/full {idle_ratio:.3f} (at most {args.idle_limit:g}), "
              f"fit-only/full {fit_ratio:.3f} (at most {args.fit_limit:g}), {unit_part}{group_part}"
              f"full load {full * 1e3:.3f} mW of standard cells at {args.corner}"
              f"{', bench failed' if bench else ''}"]

    # Write the tables, then the verdict
    limits = {runs[1][0]: args.fit_limit, runs[2][0]: args.idle_limit}
    if args.macro_group:
        rows = group_rows(runs, results, limits, args.macro_mw, args.macro_group, group_limits)
    else:
        rows = table_rows(runs, results, limits, args.macro_mw, args.unit_macros, unit_limit)
    text, text_file, rst_file = write_tables(rows, runs, results, args, work, lines)
    print("\n".join(text))
    print(f"wrote {text_file} and {rst_file}")
    return 0 if verdict == "PASS" else 1


# Copy a Liberty file without the timing groups of its output pins and buses
def without_output_arcs(source, target):
    with open(source) as handle:
        text = handle.read()
    groups = []
    stack = []
    boundary = 0
    index = 0
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError("unterminated comment")
            index = end + 2
            continue
        if char == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise ValueError("unterminated string")
            index = end + 1
            continue
        if char == "{":
            group = {"header": text[boundary:index].strip(), "start": boundary, "output": False,
                     "parent": stack[-1] if stack else None}
            groups.append(group)
            stack.append(group)
            boundary = index + 1
        elif char == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            stack.pop()["end"] = index + 1
            boundary = index + 1
        elif char == ";":
            if stack and re.fullmatch(r"direction\s*:\s*output", text[boundary:index].strip()):
                stack[-1]["output"] = True
            boundary = index + 1
        index += 1
    if stack:
        raise ValueError("unbalanced braces")
    spans = [(g["start"], g["end"]) for g in groups
             if re.match(r"timing\s*\(", g["header"]) and g["parent"] and g["parent"]["output"]]
    kept = []
    last = 0
    for start, end in spans:
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    with open(target, "w") as handle:
        handle.write("".join(kept))
    return len(spans)


# The [power] table of a sign-off configuration and the files it includes
def signoff_power(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    power = {}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in signoff_power(os.path.join(ROOT, name)).items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power[key] = value
    for key, value in config.get("power", {}).items():
        if isinstance(value, dict):
            power.setdefault(key, {}).update(value)
        else:
            power[key] = value
    return power


def in_unit(instance, unit):
    name = instance.replace("\\", "")
    return bool(unit) and (name == unit or re.match(rf"{re.escape(unit)}[./]", name) is not None)


def unit_instances(result, unit):
    return [i for instances in result["macros"].values() for i in instances if in_unit(i[0], unit)]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


# Rows of the activity table, each a label and one entry for each run
def table_rows(runs, results, limits, macro_mw, unit, unit_limit):
    names = [r[0] for r in runs]
    full = results[names[0]]["cells"]
    dynamic = {group: [milliwatts(sum(results[n]["groups"][group][:2])) for n in names]
               for group in ("Clock", "Sequential", "Combinational")}
    leakage = [milliwatts(sum(results[n]["groups"][g][2] for g in ("Clock", "Sequential", "Combinational")))
               for n in names]
    ratios = []
    for name in names:
        ratio = f"{results[name]['cells'] / full:.3f}"
        ratios.append(f"{ratio} (at most {limits[name]:g})" if name in limits else ratio)
    rows = [("Window (ns)", [f"{results[n]['window'][0]:.1f} to {results[n]['window'][1]:.1f}" for n in names]),
            ("Pins with activity (%)", [f"{results[n]['annotated']:.1f}" for n in names]),
            ("Clock network, dynamic (mW)", dynamic["Clock"]),
            ("Sequential, dynamic (mW)", dynamic["Sequential"]),
            ("Combinational, dynamic (mW)", dynamic["Combinational"]),
            ("Standard-cell leakage (mW)", leakage),
            ("Standard cells (mW)", [milliwatts(results[n]["cells"]) for n in names]),
            ("Standard cells over full load", ratios)]

    # Macros as sign-off counts them: each view's power plus the added figure of its master,
    # with the unit's macros apart from the others of their master
    counted = [results[n]["groups"]["Macro"][3] for n in names]
    unit_masters = {m for m, instances in results[names[0]]["macros"].items()
                    if any(in_unit(i[0], unit) for i in instances)}
    for master, instances in results[names[0]]["macros"].items():
        parts = [("", lambda name: True)]
        if master in unit_masters:
            parts = [(f" under {unit}", lambda name: in_unit(name, unit)),
                     (" elsewhere", lambda name: not in_unit(name, unit))]
        for place, chosen in parts:
            count = sum(1 for i in instances if chosen(i[0]))
            if not count:
                continue
            added = count * macro_mw[master] * 1e-3
            views = [milliwatts(sum(i[4] for i in results[n]["macros"][master] if chosen(i[0]))) for n in names]
            if place.startswith(" under") and unit_limit is not None and len(unit_masters) == 1:
                views[-1] += f" (at most {unit_limit:g})"
            rows.append((f"{master}{place} ({count}), Liberty view (mW)", views))
            if added:
                rows.append((f"{master}{place} ({count}), added {macro_mw[master]:g} mW each (mW)",
                             [milliwatts(added)] * len(names)))
                counted = [c + added for c in counted]
    if len(unit_masters) > 1:
        views = [milliwatts(sum(i[4] for i in unit_instances(results[n], unit))) for n in names]
        if unit_limit is not None:
            views[-1] += f" (at most {unit_limit:g})"
        rows.append((f"Macros under {unit}, Liberty view (mW)", views))
    rows.append(("Macros as sign-off counts them (mW)", [milliwatts(c) for c in counted]))
    rows.append(("Block as sign-off counts it (mW)",
                 [milliwatts(results[n]["cells"] + c) for n, c in zip(names, counted)]))
    return rows


# Rows of the activity table with the macros by group: each group's Liberty power, and that
# power with its masters' added figures, then the same for the macros of no group
def group_rows(runs, results, limits, macro_mw, groups, group_limits):
    rows = table_rows(runs, results, limits, macro_mw, None, None)
    rows = [row for row in rows if not row[0].startswith(tuple(results[runs[0][0]]["macros"]))]
    cells = rows.index(next(row for row in rows if row[0] == "Macros as sign-off counts them (mW)"))
    names = [r[0] for r in runs]
    grouped = []
    for hierarchy in groups + [None]:
        if hierarchy is None:
            chosen = lambda name: not any(in_unit(name, group) for group in groups)
            label = "Other macros"
        else:
            chosen = lambda name, group=hierarchy: in_unit(name, group)
            label = f"Macros under {hierarchy}"
        masters = {master: sum(1 for i in instances if chosen(i[0]))
                   for master, instances in results[names[0]]["macros"].items()}
        masters = {master: count for master, count in masters.items() if count}
        if not masters:
            continue
        label += " (" + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")"
        views = [sum(i[4] for master in masters for i in results[n]["macros"][master] if chosen(i[0])) for n in names]
        added = sum(count * macro_mw[master] for master, count in masters.items()) * 1e-3
        shown = [milliwatts(v) for v in views]
        for limited, run, limit in group_limits:
            if limited == hierarchy:
                shown[names.index(run)] += f" (at most {limit:g})"
        grouped.append((f"{label}, Liberty view (mW)", shown))
        grouped.append((f"{label}, as sign-off counts them (mW)", [milliwatts(v + added) for v in views]))
    return rows[:cells] + grouped + rows[cells:]


def write_tables(rows, runs, results, args, work, lines):
    heads = [f"{role} ({run[0]})" for role, run in zip(ROLES, runs)]
    source = (f"netlist {args.netlist_given}, parasitics {args.spef_given}, constraints {args.sdc}, "
              f"corner {args.corner}")

    # Plain text, with the analyzer's groups and each macro
    width = max(len(label) for label, _ in rows)
    columns = [max(len(h), *(len(values[k]) for _, values in rows)) for k, h in enumerate(heads)]
    windows = ", ".join(f"{run[0]} from {run[2]}_start_ns to {run[2]}_end_ns" for run in runs)
    text = [f"Power by activity at {args.corner}", source, f"windows: {windows}", "",
            "  ".join([" " * width, *(h.rjust(c) for h, c in zip(heads, columns))])]
    for label, values in rows:
        text.append("  ".join([label.ljust(width), *(v.rjust(c) for v, c in zip(values, columns))]))
    text += ["", "Pins by source of their activity"]
    for run in runs:
        origins = results[run[0]]["origins"]
        text.append(f"  {run[0]:<9} " + ", ".join(f"{o} {c}" for o, c in sorted(origins.items())))
    text += ["", "Analyzer groups (mW): internal, switching, leakage, total"]
    for run in runs:
        groups = results[run[0]]["groups"]
        text.append(f"{run[0]}")
        for group in GROUPS + ["Total"]:
            text.append(f"  {group:<14}" + "".join(f"{v * 1e3:12.4f}" for v in groups[group]))
    for master in args.macros:
        text += ["", f"{master} instances (mW): internal, switching, leakage, total, by run"]
        for run in runs:
            for instance in results[run[0]]["macros"][master]:
                text.append(f"  {run[0]:<9} " + "".join(f"{v * 1e3:10.4f}" for v in instance[1:]) +
                            f"  {instance[0]}")
    text += ["", *lines]
    text_file = os.path.join(work, "power_table.txt")
    with open(text_file, "w") as handle:
        handle.write("\n".join(text) + "\n")

    # Table for the documents
    rst = [f".. Generated by scripts/power_ratios.py from the {source}",
           "", f".. list-table:: Power by activity at {args.corner}", "   :header-rows: 1", "   :stub-columns: 1",
           "", "   * - Figure", *(f"     - {h}" for h in heads)]
    for label, values in rows:
        rst += [f"   * - {label}", *(f"     - {v}" for v in values)]
    rst_file = os.path.join(work, "power_table.rst")
    with open(rst_file, "w") as handle:
        handle.write("\n".join(rst) + "\n")
    return text, text_file, rst_file


if __name__ == "__main__":
    sys.exit(main())
