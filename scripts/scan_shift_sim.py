#!/usr/bin/env python3
# Scan shift simulation of a gate netlist
import argparse
import glob
import os
import re
import subprocess
import sys

from netlist_reader import Connectivity, ReadError, default_lefs, read_lefs, read_verilog, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP = r"^(DFF|SDF|ASYNC_DFF)"
REPEATER = r"^(BUF|HB|INV|CKINV)"
INVERTER = r"^(INV|CKINV)"
GATE = r"^ICG"
MACRO_ENABLES = ["fakeram_256x64:ce_in,we_in", "fakeregfile_64x64:ren_in,wen_in"]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def output_pins(connectivity, instance):
    pins = connectivity.cells[instance.master].pins
    return [p for p in instance.pins if pins[p]["direction"] == "OUTPUT"]


# Follow a net through repeaters to the scan inputs and scan outputs that it reaches
def scan_endpoints(connectivity, net, invert, scan_out):
    found = []
    pending = [(net, invert)]
    seen = set()
    while pending:
        net, invert = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in connectivity.loads.get(net, []):
            if owner == "port":
                match = re.fullmatch(rf"{scan_out}(\[(\d+)\])?", pin)
                if match:
                    found.append(("out", int(match.group(2) or 0), invert))
                continue
            instance = connectivity.design.instances[owner]
            if re.search(FLOP, instance.master) and pin == "SI":
                found.append(("flop", owner, invert))
            elif re.search(REPEATER, instance.master):
                for output in output_pins(connectivity, instance):
                    flip = bool(re.search(INVERTER, instance.master))
                    pending.append((connectivity.net_of(owner, output), invert ^ flip))
    return found


# Walk a clock pin back to its port through repeaters and clock gates
def clock_root(connectivity, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = connectivity.driver_of(net)
        if driver is None:
            return None
        owner, pin = driver
        if owner == "port":
            return pin
        if owner == "constant":
            return None
        instance = connectivity.design.instances[owner]
        if re.search(GATE, instance.master):
            net = connectivity.net_of(owner, "CLK")
        elif re.search(REPEATER, instance.master):
            inputs = [p for p in instance.pins if p not in output_pins(connectivity, instance)]
            if len(inputs) != 1:
                return None
            net = connectivity.net_of(owner, inputs[0])
        else:
            return None
    return None


# Follow a net back through buffers and inverter pairs to the port that drives it
def source_port(connectivity, net):
    seen = set()
    invert = False
    while net not in seen:
        seen.add(net)
        driver = connectivity.driver_of(net)
        if driver is None or driver[0] == "constant":
            return None
        owner, pin = driver
        if owner == "port":
            return None if invert else pin
        instance = connectivity.design.instances[owner]
        if not re.search(REPEATER, instance.master):
            return None
        inputs = [p for p in instance.pins if p not in output_pins(connectivity, instance)]
        if len(inputs) != 1:
            return None
        invert ^= bool(re.search(INVERTER, instance.master))
        net = connectivity.net_of(owner, inputs[0])
    return None


def trace_chains(connectivity, args):
    design = connectivity.design
    starts = []
    for bit, direction in design.port_bits:
        match = re.fullmatch(rf"{args.scan_in}(\[(\d+)\])?", bit)
        if match and direction == "input":
            starts.append((int(match.group(2) or 0), bit))
    if not starts:
        fail(f"the netlist has no {args.scan_in} port")
    chains = []
    for index, bit in sorted(starts):
        flops = []
        net = connectivity.find(bit)
        invert = False
        while True:
            found = scan_endpoints(connectivity, net, invert, args.scan_out)
            if len(found) != 1:
                where = flops[-1] if flops else bit
                fail(f"chain {index} reaches {len(found)} scan inputs or outputs after {where}")
            kind, target, invert = found[0]
            if kind == "out":
                if target != index:
                    fail(f"chain {index} ends at {args.scan_out}[{target}]")
                break
            if target in flops:
                fail(f"chain {index} loops at {target}")
            flops.append(target)
            instance = design.instances[target]
            outputs = output_pins(connectivity, instance)
            if len(outputs) != 1:
                fail(f"flop {target} has {len(outputs)} connected outputs")
            if outputs[0] == "QN":
                invert = not invert
            net = connectivity.net_of(target, outputs[0])
        roots = {clock_root(connectivity, connectivity.net_of(f, "CLK")) for f in flops}
        if None in roots:
            fail(f"chain {index} holds a flop whose clock does not trace to a port")
        if len(roots) > 1:
            fail(f"chain {index} mixes clock domains {sorted(roots)}")
        chains.append({"index": index, "flops": flops, "invert": invert,
                       "clock": roots.pop() if roots else None})
        print(f"chain {index}: {len(flops)} flops on {chains[-1]['clock']}, "
              f"{'inverting' if invert else 'non-inverting'}")
    if [c["index"] for c in chains] != list(range(len(chains))):
        fail(f"{args.scan_in} bits are not numbered from 0")
    return chains


def port_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]


def write_includes(design, chains, clocks, macro_pins, args, work):
    chain_of_in = {}
    chain_of_out = {}
    for chain in chains:
        suffix = f"[{chain['index']}]"
        chain_of_in[f"{args.scan_in}{suffix}"] = chain["index"]
        chain_of_out[f"{args.scan_out}{suffix}"] = chain["index"]
    if len(chains) == 1:
        chain_of_in[args.scan_in] = 0
        chain_of_out[args.scan_out] = 0

    # Connect every port bit
    connections = []
    functional = 0
    for name, (direction, bounds) in design.ports.items():
        signals = []
        for bit in port_bits(name, bounds):
            if direction == "input":
                if bit in clocks:
                    signals.append("shift_clock")
                elif bit == args.scan_enable:
                    signals.append("scan_enable")
                elif bit in chain_of_in:
                    signals.append(f"scan_input[{chain_of_in[bit]}]")
                else:
                    signals.append(f"functional_input[{functional}]")
                    functional += 1
            elif bit in chain_of_out:
                signals.append(f"scan_output[{chain_of_out[bit]}]")
        if direction != "input" and not signals:
            connections.append(f"    .\\{name} ()")
        elif len(signals) == 1:
            connections.append(f"    .\\{name} ({signals[0]})")
        else:
            connections.append(f"    .\\{name} ({{{', '.join(signals)}}})")

    lengths = [len(c["flops"]) for c in chains]
    with open(os.path.join(work, "scan_shift_params.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py for "
                     f"{os.path.basename(args.netlist)}; do not edit\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = "
                     f"'{{{', '.join('1' if c['invert'] else '0' for c in chains)}}};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int INPUT_BITS = {max(functional, 1)};\n")
        handle.write(f"localparam int MACRO_PINS = {max(len(macro_pins), 1)};\n")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_shift_sim.py for "
                     f"{os.path.basename(args.netlist)}; do not edit\n")
        handle.write(f"\\{design.top} dut (\n" + ",\n".join(connections) + "\n  );\n")
        if macro_pins:
            references = [f"dut.\\{instance} .{pin}" for instance, pin in macro_pins]
            handle.write("assign macro_enable = {\n    " + ",\n    ".join(references) + "\n  };\n")
        else:
            handle.write("assign macro_enable = 1'b0;\n")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist with scan ports")
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--macro-models", nargs="+",
                        default=sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))))
    parser.add_argument("--macro-enable", nargs="+", default=MACRO_ENABLES,
                        help="MACRO:PIN,PIN pins that must stay low in shift")
    parser.add_argument("--cell-models", default=os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for build and run each")
    parser.add_argument("--prepare-only", action="store_true",
                        help="write the includes, models and file list for another simulator, and stop")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Trace the chains
    try:
        print(f"reading {args.netlist}")
        design = read_verilog(args.netlist, args.top)
        connectivity = Connectivity(design, read_lefs(args.lef or default_lefs()))
    except ReadError as error:
        fail(str(error))
    chains = trace_chains(connectivity, args)
    clocks = {c["clock"] for c in chains}
    flops = [i.name for i in design.instances.values() if re.search(FLOP, i.master)]
    chained = {f for c in chains for f in c["flops"]}
    unchained = [f for f in flops if f not in chained]
    if unchained:
        fail(f"{len(unchained)} of {len(flops)} flops are on no chain, such as {unchained[0]}")
    print(f"{len(chains)} chains hold all {len(flops)} flops, clocks {sorted(clocks)}")

    # Check the test input of every clock gate
    gates = [i for i in design.instances.values() if re.search(GATE, i.master)]
    stray = [g.name for g in gates
             if source_port(connectivity, connectivity.net_of(g.name, "SE")) != args.scan_enable]
    print(f"{len(gates) - len(stray)} of {len(gates)} clock gates take {args.scan_enable} on their test input")
    for name in stray[:5]:
        print(f"  test input not on {args.scan_enable}: {name}")

    # Find the macro enables
    enable_pins = {}
    for entry in args.macro_enable:
        master, pins = entry.split(":")
        enable_pins[master] = pins.split(",")
    macro_pins = []
    for instance in design.instances.values():
        for pin in enable_pins.get(instance.master, []):
            if pin not in instance.pins:
                fail(f"macro {instance.name} has no {pin} connection")
            macro_pins.append((instance.name, pin))
    print(f"{len(macro_pins)} macro enable pins watched")

    # Build and run the bench
    write_includes(design, chains, clocks, macro_pins, args, work)
    try:
        models = write_cell_models(args.cell_models, os.path.join(work, "cells"))
    except ReadError as error:
        fail(str(error))
    for path in [args.bench, *args.macro_models]:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    sources = [os.path.abspath(p) for p in [args.bench, args.netlist, *args.macro_models]] + models
    if args.prepare_only:
        with open(os.path.join(work, "files.f"), "w") as handle:
            handle.write("\n".join(sources) + "\n")
        print(f"prepared {work}/files.f with the includes in {work}")
        return 0
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads), "--output-groups", "0",
               "--top-module", "scan_shift_tb", "-I" + work, "--Mdir", os.path.join(work, "obj"),
               "-o", "scan_shift_sim", *sources]
    print("building the simulation")
    try:
        build = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("the build timed out")
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join([line for line in build.stderr.splitlines() if "%Error" in line][:10]))
        fail(f"the build failed, see {work}/build.log")
    print("running the shift")
    try:
        run = subprocess.run([os.path.join(work, "obj", "scan_shift_sim"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"],
                             cwd=work, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("the simulation timed out")
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if not line.startswith("-"):
            print(f"  {line}")
    output = run.stdout + run.stderr
    passed = re.search(r"^SCAN PASS (\d+) chains, (\d+) bits compared", run.stdout, re.M)
    wrong = re.search(r"SCAN FAIL (\d+) of (\d+) bits wrong", output)
    enabled = re.search(r"macro enable high during shift at (\d+)", output)
    problems = []
    if stray:
        problems.append(f"{len(stray)} of {len(gates)} clock gates have their test input off {args.scan_enable}")
    if enabled:
        problems.append(f"a macro enable is high during shift, first at {enabled.group(1)} in simulation units")
    if wrong:
        problems.append(f"{wrong.group(1)} of {wrong.group(2)} shifted bits wrong")
    if not problems and (run.returncode != 0 or not passed or re.search(r"%Error|Assertion failed", output)):
        problems.append(f"the simulation ended without a verdict (exit {run.returncode}), see {work}/run.log")
    if problems:
        fail(", ".join(problems))
    print(f"PASS scan_shift {len(chains)} chains of {min(len(c['flops']) for c in chains)} to "
          f"{max(len(c['flops']) for c in chains)} flops, {passed.group(2)} bits compared, "
          f"{len(macro_pins)} macro enables low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
