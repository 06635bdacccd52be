#!/usr/bin/env python3
# Sign-off report excerpts
import argparse
import json
import os
import re
import sys

FIGURES = ["setup_slack_func_SS_ns", "setup_slack_func_TT_ns", "setup_slack_func_FF_ns",
           "hold_slack_func_SS_ns", "hold_slack_func_TT_ns", "hold_slack_func_FF_ns",
           "setup_slack_shift_SS_ns", "setup_slack_shift_TT_ns", "setup_slack_shift_FF_ns",
           "hold_slack_shift_SS_ns", "hold_slack_shift_TT_ns", "hold_slack_shift_FF_ns",
           "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
           "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
           "bench_lane_rate", "bench_samples_per_cycle", "bench_mirror_lane_rate", "bench_mirror_samples_per_cycle",
           "power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv",
           "cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted",
           "synth_cells", "placed_cells", "cell_area_um2", "macro_area_um2", "die_area_um2", "utilisation_pct",
           "wire_length_um", "vias"]
OWN_LINE = re.compile(r"^(signoff: make |signoff: failed|PASS |FAIL |.*, as it must|.*failed as expected)")


def fail(message):
    print(f"FAIL report_excerpts: {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"{path}: no such file")
    with open(path) as text:
        return text.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True, help="first line of each excerpt")
    parser.add_argument("--log", help="sign-off log: its check lines become the verdict excerpt")
    parser.add_argument("--report", help="sign-off report.json: its figures become the figure excerpt")
    parser.add_argument("--lanes", nargs="*", default=[], help="logs of make signoff's lanes: own check lines")
    parser.add_argument("--out", required=True, help="file to write")
    args = parser.parse_args()

    lines = [args.title, ""]
    if args.log:
        log = read(args.log).splitlines()
        if not any(line.startswith("SIGNOFF ") for line in log):
            fail(f"{args.log}: no verdict line")
        lines += [line for line in log if not line.startswith("exit ")]
    if args.report:
        figures = json.loads(read(args.report)).get("figures")
        if not figures:
            fail(f"{args.report}: no figures")
        for name in FIGURES:
            if name not in figures:
                fail(f"{args.report}: no figure {name}")
            value = figures[name]
            lines.append(f"{name:34} {value:.4g}" if isinstance(value, float) else f"{name:34} {value}")
    for lane in args.lanes:
        kept = [line for line in read(lane).splitlines() if OWN_LINE.match(line)]
        if not kept:
            fail(f"{lane}: no check line")
        lines += kept
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"report_excerpts: wrote {args.out}, {len(lines)} lines")


if __name__ == "__main__":
    main()
