#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_lanes.sh    CI steps in lanes that run side by side
# ------------------------------------------------------------------------------
#
# Usage: ci_lanes.sh LOG_DIR START_TARGET FREE_LANES "STEPS" "STEPS" ...
#
# The first FREE_LANES lanes of steps start at once. START_TARGET is then
# built alone, since the other lanes all read it, and after it each further
# lane starts.
# Each lane runs its steps one after another with make, each step's output
# in LOG_DIR/<lane>.log. The logs are printed lane by lane at the end with
# one line per step, and the run fails if START_TARGET or any step failed or
# a step left no result.

set -u

log_dir=$1
start_target=$2
free_lanes=$3
shift 3
if [ $# -lt "$free_lanes" ]; then
  echo "ci_lanes: no lanes given"
  exit 2
fi

mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.result

# One lane: its steps one after another, one result line per step
run_lane() {
  local lane=$1 step start status
  shift
  for step in "$@"; do
    start=$(date +%s)
    echo "=== $step" >> "$log_dir/$lane.log"
    make --no-print-directory "$step" >> "$log_dir/$lane.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
      echo "$step pass $(( $(date +%s) - start ))" >> "$log_dir/$lane.result"
    else
      echo "=== $step failed" >> "$log_dir/$lane.log"
      echo "$step fail $(( $(date +%s) - start ))" >> "$log_dir/$lane.result"
    fi
  done
}

expected=$(echo "$@" | wc -w)
begin=$(date +%s)
pids=()
index=1
while [ $index -le "$free_lanes" ]; do
  run_lane lane$index $1 &
  pids+=($!)
  index=$((index + 1))
  shift
done

start=$(date +%s)
echo "=== $start_target" > "$log_dir/start.log"
if make --no-print-directory "$start_target" >> "$log_dir/start.log" 2>&1; then
  echo "$start_target pass $(( $(date +%s) - start ))" > "$log_dir/start.result"
  for lane in "$@"; do
    run_lane lane$index $lane &
    pids+=($!)
    index=$((index + 1))
  done
else
  echo "$start_target fail $(( $(date +%s) - start ))" > "$log_dir/start.result"
  tail -30 "$log_dir/start.log"
fi
wait "${pids[@]}"

# Logs lane by lane, then one line per step
for log in "$log_dir"/lane*.log; do
  cat "$log"
done
passed=0
failed=0
for result in "$log_dir"/start.result "$log_dir"/lane*.result; do
  [ -f "$result" ] || continue
  while read -r step outcome seconds; do
    printf 'ci: %-18s %-4s %5d s\n' "$step" "$outcome" "$seconds"
  done < "$result"
done
for result in "$log_dir"/lane*.result; do
  [ -f "$result" ] || continue
  passed=$((passed + $(grep -c " pass " "$result")))
  failed=$((failed + $(grep -c " fail " "$result")))
done
echo "ci: $(( $(date +%s) - begin )) s"
echo "$passed passed, $failed failed"
grep -q " pass " "$log_dir/start.result" || { echo "ci: $start_target failed, the lanes after it did not run"; exit 1; }
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) results for $expected steps"
  exit 1
fi
test $failed -eq 0
