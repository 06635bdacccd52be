#!/bin/bash
# Four-state scan shift in Poppy
set -u

netlist=${1:?usage: scan_shift_four_state.sh NETLIST [WORK]}
work=${2:-build/checks/scan_four_state}

# Trace the chains and write the bench's includes
echo "preparing the bench for $netlist"
if ! python3 scripts/scan_shift_sim.py "$netlist" --work "$work" --prepare-only; then
  echo "FAIL scan_shift_four_state: the bench could not be prepared"
  exit 1
fi

# Shift from unknown flops, with timing checks off
echo "running the shift in Poppy"
poppy sim -f "$work/files.f" "-I$work" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads "${CHECK_THREADS:-4}" --seed 1 > "$work/poppy.log" 2>&1
status=$?
grep -E "^(scan shift|chain|SCAN)" "$work/poppy.log"

# Judge the run
summary=$(grep -m1 "^SCAN PASS" "$work/poppy.log")
errors=$(grep -c "^ERROR" "$work/poppy.log")
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$errors" -ne 0 ]; then
  grep -m3 "^ERROR" "$work/poppy.log"
  echo "FAIL scan_shift_four_state: $errors errors, exit $status, see $work/poppy.log"
  exit 1
fi
echo "PASS scan_shift_four_state ${summary#SCAN PASS }"
