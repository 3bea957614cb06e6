#!/bin/bash
# Landing checks, each a make target, counted
#
# Targets before --lanes run one after another. Each argument after --lanes is a
# lane, a quoted list of targets that run one after another, and the lanes run
# side by side. A lane's output goes to build/landing/laneN.log, and its result
# lines are shown as they come.

log_dir=build/landing
mkdir -p "$log_dir"
rm -f "$log_dir"/*.counts

# Run targets one after another; print the result lines; leave the counts in a file
run_targets() {
  local label=$1 counts=$2
  shift 2
  local passed=0 failed=0 start target
  for target in "$@"; do
    echo "landing:${label} make $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
      passed=$((passed + 1))
      echo "landing:${label} $target passed in $(( $(date +%s) - start )) s"
    else
      failed=$((failed + 1))
      echo "landing:${label} $target FAILED after $(( $(date +%s) - start )) s"
    fi
  done
  echo "$passed $failed" > "$counts"
}

serial=()
while [ $# -gt 0 ] && [ "$1" != "--lanes" ]; do
  serial+=("$1")
  shift
done
[ "${1:-}" = "--lanes" ] && shift

run_targets "" "$log_dir/serial.counts" "${serial[@]}"

# Start the lanes, each with its own log
lane=0
pids=()
for targets in "$@"; do
  lane=$((lane + 1))
  echo "landing: lane $lane: $targets, log $log_dir/lane$lane.log"
  # shellcheck disable=SC2086
  run_targets " lane $lane:" "$log_dir/lane$lane.counts" $targets > "$log_dir/lane$lane.log" 2>&1 &
  pids+=($!)
done
for lane_index in $(seq 1 "$lane"); do
  tail -n +1 -F --pid="${pids[$((lane_index - 1))]}" "$log_dir/lane$lane_index.log" 2>/dev/null \
    | grep --line-buffered '^landing: lane' &
done
wait "${pids[@]}"
wait

# Add up, and show the log of every lane with a failure
passed=0
failed=0
for counts in "$log_dir/serial.counts" $(seq -f "$log_dir/lane%g.counts" 1 "$lane"); do
  if [ ! -s "$counts" ]; then
    echo "landing: no counts in $counts"
    failed=$((failed + 1))
    continue
  fi
  read -r lane_passed lane_failed < "$counts"
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
done
for lane_index in $(seq 1 "$lane"); do
  if grep -q '^landing: lane [0-9]*: .* FAILED' "$log_dir/lane$lane_index.log"; then
    echo "landing: lane $lane_index failed, the end of its log follows"
    tail -60 "$log_dir/lane$lane_index.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
