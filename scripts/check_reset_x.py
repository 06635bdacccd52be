#!/usr/bin/env python3
"""Four-state reset check of the top level."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x" / "reset_x_tb.sv"
GATE_CELL = "ICGx1_ASAP7_75t_R"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def say(text):
    print(f"check_reset_x: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default=str(ROOT / "build" / "reset_x"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    args = parser.parse_args()

    # read the design's file list
    design = json.loads(Path(args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    say(f"{len(sources)} design files of {design['top']} from {args.design}")

    # substitute the copies asked for
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        original = (ROOT / original).resolve()
        if original not in [source.resolve() for source in sources]:
            say(f"FAIL: {original} is not a design file")
            return 1
        sources = [Path(copy).resolve() if source.resolve() == original else source for source in sources]
        say(f"using {copy} in place of {original.relative_to(ROOT)}")

    # add the macro models and, unless they have one, the kit's clock gate model
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    if not any(GATE_CELL in model.read_text() for model in models):
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            say("FAIL: FLOW_HOME is not set, so the clock gate cell has no model")
            return 1
        models.append(Path(flow_home) / CELL_MODEL)
    missing = [str(path) for path in models + sources if not path.is_file()]
    if missing:
        say("FAIL: missing files: " + " ".join(missing))
        return 1

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "reset_x.f"
    defines = design.get("defines") or {}
    if not isinstance(defines, dict):
        say("FAIL: the design's defines are not a table of names and values")
        return 1
    file_list.write_text("\n".join([f"+define+{name}={value}" for name, value in defines.items()]
                                   + [str(path) for path in models + sources + [BENCH]]) + "\n")
    say(f"{len(models)} models, file list in {file_list}")

    # run the four-state simulator named by the tool settings
    template = os.environ.get("FOUR_STATE_SIM")
    if not template:
        say("FAIL: FOUR_STATE_SIM is not set (see tools/README.rst)")
        return 1
    command = [word.format(files=file_list, top="reset_x_tb") for word in shlex.split(template)]
    say("running " + " ".join(command))
    log_path = work / "reset_x.log"
    passed = False
    errors = 0
    shown = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            failed = "ERROR" in line or "Error" in line
            if line.startswith("reset_x:") or (failed and shown < 20):
                print("  " + line.rstrip(), flush=True)
                shown += failed
            if line.startswith("reset_x: PASS"):
                passed = True
            errors += failed
        status = process.wait()

    if status != 0 or errors or not passed:
        say(f"FAIL: exit status {status}, {errors} error lines, log in {log_path}")
        return 1
    say("PASS: no control output unknown after reset, packets taken with the root gates closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
