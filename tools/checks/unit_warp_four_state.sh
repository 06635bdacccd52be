#!/bin/bash
# Warp path unit testbench in Poppy
set -u

usage="usage: unit_warp_four_state.sh LANES WORK RTL_FILE.."
lanes=${1:?$usage}
work=${2:?$usage}
shift 2
if [ $# -eq 0 ]; then
  echo "$usage"
  exit 1
fi
cell_models=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Write the file list: the lane count, macro and clock gate models, RTL and bench
for file in "$cell_models" tb/models/fakeram_256x64.sv tests/unit/gdc_warp_tb.sv "$@"; do
  if [ ! -f "$file" ]; then
    echo "FAIL unit_warp_four_state lanes $lanes: missing $file"
    exit 1
  fi
done
{
  echo "+define+GDC_LANES=$lanes"
  echo "-v $cell_models"
  echo "tb/models/fakeram_256x64.sv"
  printf '%s\n' "$@"
  echo "tests/unit/gdc_warp_tb.sv"
} > "$work/files.f"

# Run in four states from unknown registers
echo "running the warp path unit testbench at $lanes lanes in Poppy"
poppy sim -f "$work/files.f" --top gdc_warp_tb --timescale 1ns/1ps --threads 1 --seed 1 > "$work/four_state.log" 2>&1
status=$?
grep -E "^(gdc_warp_tb|UNIT)" "$work/four_state.log"

# Judge the run by its exit, its errors and its last verdict
verdict=$(grep -E "^UNIT (PASS|FAIL)" "$work/four_state.log" | tail -1)
errors=$(grep -ciE "%error|^error" "$work/four_state.log")
case "$verdict" in
  "UNIT PASS"*) passed=1 ;;
  *) passed=0 ;;
esac
if [ $status -ne 0 ] || [ $passed -ne 1 ] || [ "$errors" -ne 0 ]; then
  grep -m5 -E "^ERROR|%Error|Fatal" "$work/four_state.log"
  echo "FAIL unit_warp_four_state lanes $lanes: exit $status, $errors errors, verdict '${verdict:-none}', see $work/four_state.log"
  exit 1
fi
echo "PASS unit_warp_four_state lanes $lanes: $verdict"
