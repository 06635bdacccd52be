#!/bin/bash
# Bench runs side by side in Poppy
set -u

jobs=${1:?usage: bench_runs.sh JOBS WORK...}
shift
[ $# -gt 0 ] || { echo "usage: bench_runs.sh JOBS WORK..."; exit 1; }
limit=${BENCH_RUN_SECONDS:-3600}

# Check every folder before starting
for work in "$@"; do
  for file in files.f runs.txt; do
    [ -f "$work/$file" ] || { echo "bench_runs: $work/$file: no such file"; exit 1; }
  done
done

# Run one bench run and keep its exit status beside its log
run_one() {
  local work=$1 name=$2
  shift 2
  local start=$SECONDS
  timeout "$limit" poppy sim -f "$work/files.f" -nospecify --x-initial 0 -initreg 0 --threads 1 --seed 1 "$@" \
    > "$work/$name.log" 2>&1
  local status=$?
  echo $status > "$work/$name.status"
  echo "bench_runs: $work $name exit $status in $((SECONDS - start)) s"
}

# Start at most JOBS runs at a time
running=0
for work in "$@"; do
  while read -r name plusargs; do
    [ -n "$name" ] || continue
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    echo "bench_runs: starting $name in $work"
    # shellcheck disable=SC2086
    run_one "$work" "$name" $plusargs < /dev/null &
    running=$((running + 1))
  done < "$work/runs.txt"
done
wait
echo "bench_runs: done"
