#!/bin/bash
# Power ratios with activity from Poppy
set -u

work=${1:?usage: power_activity.sh WORK POWER_RATIOS_OPTIONS..}
shift
mkdir -p "$work"

# Write the file list and the runs
echo "preparing the netlist simulation in $work"
if ! python3 scripts/power_ratios.py --work "$work" --prepare-only "$@"; then
  echo "FAIL power_ratios: the netlist simulation could not be prepared"
  exit 1
fi

# Simulate the runs side by side, each dumping the whole design
# The dumps pass through a pipe into zstd, because the plain ones of the three runs take over 6 GB.
while read -r name plusargs; do
  echo "simulating $name"
  pipe="$work/$name.pipe"
  rm -f "$work/$name.vcd" "$work/$name.vcd.zst" "$pipe"
  mkfifo "$pipe"
  (
    zstd -q -1 -T1 < "$pipe" > "$work/$name.vcd.zst" &
    compressor=$!
    poppy sim -f "$work/files.f" -nospecify --x-initial 0 -initreg 0 --threads 1 --seed 1 $plusargs \
      -vcd "$pipe" > "$work/$name.log" 2>&1

    # Open and close the pipe once, so that zstd ends even where the simulator never opened it
    exec 3<>"$pipe"
    exec 3>&-
    wait $compressor
    rm -f "$pipe"
  ) &
done < "$work/runs.txt"
wait

# Cut the windows and analyze
python3 scripts/power_ratios.py --work "$work" --activity-dir "$work" "$@" | tee "$work/power.log"
status=${PIPESTATUS[0]}

# Keep the dumps only when no figure came out
if grep -q "power_ratios idle/full" "$work/power.log"; then
  rm -f "$work"/*.vcd "$work"/*.vcd.zst
fi
exit $status
