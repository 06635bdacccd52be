#!/usr/bin/env bash
# Equivalence of a laid-out netlist with the RTL
set -euo pipefail

work=$(realpath -m "$1")
hints=$(realpath "$2")
netlist=$(realpath "$3")
shift 3
rtl=("$@")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# gather the SS libraries of every flavour, macros last
libs=()
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | head -1)")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_64x64.lib")

rm -rf "$work"
mkdir -p "$work/inputs"
echo "eqcheck: writing the reference"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
# the design's defines from design.json (RTL_DEFINES, NAME=VALUE words)
define_args=()
for define in ${RTL_DEFINES:-}; do define_args+=(-D "$define"); done
gatesyn ref --top mythen_gdc "${lib_args[@]}" "${define_args[@]}" -o "$work/inputs/ref.v" --findings "$work/inputs/findings.txt" "${rtl[@]}"

# stop on a read past the end of an array, or a value that the RTL leaves open
# The findings also list x Const and x Index for the reference writer's own enables and trimmed
# arrays. These are left to the proof, which under golden_x: free must show that none is ever seen.
findings=$work/inputs/findings.txt
if [ ! -s "$findings" ]; then
  echo "eqcheck: no findings from the reference writer"
  exit 1
fi
grep -E '^(x|undriven|full_case|parallel_case) ' "$findings" | sed 's/^/eqcheck: finding: /' || true
if grep -E '^(undriven|full_case|parallel_case) |^warning .*can pass the end' "$findings"; then
  echo "eqcheck: the RTL leaves the values above open"
  exit 1
fi

# turn the scan ports of the netlist into wires, with scan_in held low
echo "eqcheck: preparing the netlist"
python3 - "$netlist" "$work/inputs/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_in\b", "", text, count=1)
text = re.sub(r",\s*scan_out\b", "", text, count=1)
width = re.search(r"\binput\s+\[(\d+):0\]\s+scan_in;", text)
if width:
    bits = int(width.group(1)) + 1
    text = text.replace(width.group(0), f"wire [{bits - 1}:0] scan_in;\n assign scan_in = {bits}'b0;")
text = re.sub(r"\boutput\s+(\[\d+:0\])\s+scan_out;", r"wire \1 scan_out;", text)
open(sys.argv[2], "w").write(text)
PY
cp -r "$hints" "$work/inputs/hints"

# write the job
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: 'mythen_gdc'"
  echo "verilog_design2_top: 'mythen_gdc'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'fabric_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {core_rst_n: 0, fabric_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['inputs/hints']"
  sed -n 's/^# the job needs \(.*\)$/\1/p' "$work/inputs/hints/hints.lec"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: ${EQCHECK_WALL:-900}"
  echo "threads: ${NUM_CORES:-4}"
} > "$work/job.yaml"

echo "eqcheck: proving"
cd "$work"
eqcheck --config job.yaml
