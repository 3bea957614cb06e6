#!/bin/bash
# Whole sign-off in lanes

set -f
log_dir=build/signoff_lanes
make_command=${MAKE:-make}
dry=
dry_fail=
setup=
last=
bad=
order=
lane_names=()
lane_lists=()

while [ $# -gt 0 ]; do
  case $1 in
    --dry) dry=$2; shift 2 ;;
    --fail) dry_fail=$2; shift 2 ;;
    --setup) setup=$2; shift 2 ;;
    --lane) lane_names+=("$2"); lane_lists+=("$3"); shift 3 ;;
    --order) order=$2; shift 2 ;;
    --last) last=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    *) echo "signoff: unknown argument $1"; exit 2 ;;
  esac
done

rm -rf "$log_dir"
mkdir -p "$log_dir/queue"
: > "$log_dir/steps.txt"
: > "$log_dir/signoff_order.txt"
start_time=$(date +%s)

# Progress line with the time since the start
say() {
  local elapsed=$(( $(date +%s) - start_time ))
  printf 'signoff %d:%02d:%02d %s\n' $((elapsed / 3600)) $((elapsed / 60 % 60)) $((elapsed % 60)) "$*"
}

# Split a list into steps: a NAME=VALUE word belongs to the target before it
split_steps() {
  local word
  steps=()
  for word in $1; do
    if [[ $word == *=* && ${#steps[@]} -gt 0 ]]; then
      steps[-1]+=" $word"
    else
      steps+=("$word")
    fi
  done
}

# Place of a target in the sign-off order, empty for any other step
rank_of() {
  local word rank=0
  for word in $order; do
    rank=$((rank + 1))
    if [ "$word" = "$1" ]; then
      echo "$rank"
      return
    fi
  done
}

# Lane that holds a step
lane_of() {
  local index steps
  for index in "${!lane_names[@]}"; do
    split_steps "${lane_lists[$index]}"
    if printf '%s\n' "${steps[@]}" | sed 's/&$//' | grep -qx -- "$1"; then
      echo "${lane_names[$index]}"
      return
    fi
  done
}

# Every after:STEP must name a step of another lane or one that its own lane has
# started beside it, or the lane would wait for ever
for index in "${!lane_names[@]}"; do
  split_steps "${lane_lists[$index]}"
  beside=()
  for step in "${steps[@]}"; do
    [[ $step == *\& ]] && beside+=("${step%&}")
    [[ $step == after:* ]] || continue
    owner=$(lane_of "${step#after:}")
    if [ -z "$owner" ] || { [ "$owner" = "${lane_names[$index]}" ] \
      && ! printf '%s\n' "${beside[@]}" | grep -qx -- "${step#after:}"; }; then
      echo "signoff: lane ${lane_names[$index]} waits for ${step#after:}, which neither another lane nor a step beside it runs"
      exit 2
    fi
  done
done

# Take the sign-off lock. Every waiter stands in the queue under its place in the
# order, and only the first in the queue keeps the lock once it holds it, so that
# of the sign-offs that are ready, the earliest in the order runs next.
take_lock() {
  local rank=$1 label=$2 log=$3 told= holder
  echo "$label" > "$log_dir/queue/$rank"
  exec {lock_fd}>>"$log_dir/signoff.lock"
  while :; do
    if ! flock -n "$lock_fd"; then
      if [ -z "$told" ]; then
        holder=$(cat "$log_dir/signoff.holder" 2>/dev/null)
        say "$label waits for the sign-off lock${holder:+, held by $holder}" | tee -a "$log"
        told=1
      fi
      flock "$lock_fd"
    fi
    [ "$(ls "$log_dir/queue" | sort -n | head -1)" = "$rank" ] && break
    flock -u "$lock_fd"
    sleep 1
  done
  rm "$log_dir/queue/$rank"
  echo "$label" > "$log_dir/signoff.holder"
  echo "$label" >> "$log_dir/signoff_order.txt"
  say "$label took the sign-off lock" | tee -a "$log"
}

release_lock() {
  : > "$log_dir/signoff.holder"
  flock -u "$lock_fd"
  exec {lock_fd}>&-
}

# Wait until a step of another lane has ended, or that lane has
wait_for() {
  local target=$1 lane=$2 log=$3 owner
  owner=$(lane_of "$target")
  cut -f 4 "$log_dir/steps.txt" | grep -qx -- "$target" && return
  say "$lane: waits for $target in lane $owner" | tee -a "$log"
  until cut -f 4 "$log_dir/steps.txt" | grep -qx -- "$target" || [ -e "$log_dir/$owner.done" ]; do
    sleep 2
  done
  say "$lane: $target has ended" | tee -a "$log"
}

# A short sleep and a line in place of the step; a step named in --fail fails
stand_in() {
  local step=$1 rank=$2 log=$3 seconds=$dry
  [ -n "$rank" ] && seconds=$((dry * 4))
  sleep "$seconds"
  echo "stand-in for make $step, $seconds s" >> "$log"
  if printf '%s\n' $dry_fail | grep -qx -- "${step%% *}"; then
    echo "stand-in for make $step fails" >> "$log"
    return 1
  fi
}

# Run one step; a sign-off runs under the lock. Its result goes to steps.txt as
# STATUS, LANE, SECONDS, STEP and LOG, separated by tabs.
run_step() {
  local lane=$1 step=$2 log=$3 target=${2%% *} rank started status=0 seconds
  if [[ $step == after:* ]]; then
    wait_for "${step#after:}" "$lane" "$log"
    return 0
  fi
  rank=$(rank_of "$target")
  [ -n "$rank" ] && take_lock "$rank" "$lane: $target" "$log"
  say "$lane: make $step" | tee -a "$log"
  started=$(date +%s)
  if [ -n "$dry" ]; then
    stand_in "$step" "$rank" "$log" || status=$?
  else
    # shellcheck disable=SC2086
    $make_command --no-print-directory $step >> "$log" 2>&1 || status=$?
  fi
  [ -n "$rank" ] && release_lock
  seconds=$(( $(date +%s) - started ))
  if [ "$status" -eq 0 ]; then
    say "$lane: $step passed in $seconds s" | tee -a "$log"
    printf 'passed\t%s\t%s\t%s\t%s\n' "$lane" "$seconds" "$step" "$log" >> "$log_dir/steps.txt"
  else
    say "$lane: $step FAILED after $seconds s (exit $status), log $log" | tee -a "$log"
    printf 'failed\t%s\t%s\t%s\t%s\n' "$lane" "$seconds" "$step" "$log" >> "$log_dir/steps.txt"
  fi
  return "$status"
}

# Run the steps of a list one after another, each also after a failure. A step
# that ends in & runs beside the steps after it, with a log of its own.
run_lane() {
  local lane=$1 list=$2 log=$log_dir/$1.log step steps beside=()
  split_steps "$list"
  for step in "${steps[@]}"; do
    if [[ $step == *\& ]]; then
      run_step "$lane" "${step%&}" "$log_dir/$lane.${step%&}.log" &
      beside+=($!)
    else
      run_step "$lane" "$step" "$log"
    fi
  done
  [ ${#beside[@]} -gt 0 ] && wait "${beside[@]}"
  touch "$log_dir/$lane.done"
}

# Each lane runs in a process group of its own, which an interrupt stops whole
pids=()
trap 'for pid in "${pids[@]}"; do kill -TERM -- "-$pid" 2>/dev/null; done; exit 130' INT TERM

[ -n "$dry" ] && say "dry run: every step is a stand-in of $dry s, a sign-off of $((dry * 4)) s"

# Shared inputs first, so that no two lanes build them at once
[ -n "$setup" ] && say "setup: $setup, log $log_dir/setup.log"
run_lane setup "$setup"

# Lanes side by side
set -m
for index in "${!lane_names[@]}"; do
  say "lane ${lane_names[$index]}: log $log_dir/${lane_names[$index]}.log"
  { set +m; run_lane "${lane_names[$index]}" "${lane_lists[$index]}"; } &
  pids+=($!)
done
set +m
wait "${pids[@]}"

# Steps that read the results of several lanes, then the bad cases
[ -n "$last" ] && say "after the lanes: $last, log $log_dir/last.log"
run_lane last "$last"
say "bad cases: $(wc -w <<< "$bad") of them, log $log_dir/bad_cases.log"
run_lane bad_cases "$bad"

# Summary
passed=$(grep -c '^passed' "$log_dir/steps.txt")
failed=$(grep -c '^failed' "$log_dir/steps.txt")
bad_total=$(wc -w <<< "$bad")
rejected=$(grep -c $'^passed\tbad_cases\t' "$log_dir/steps.txt")
{
  echo "sign-off order: $(sed 's/^.*: signoff-run-//' "$log_dir/signoff_order.txt" | tr '\n' ' ')"
  awk -F '\t' '$1 == "failed" { printf "FAILED %s: %s after %d s, log %s\n", $2, $4, $3, $5 }' "$log_dir/steps.txt"
  echo "bad cases: $rejected of $bad_total rejected by their checks"
  echo "$passed steps passed, $failed failed, in $(( ($(date +%s) - start_time) / 60 )) min"
} > "$log_dir/summary.txt"
sed 's/^/signoff: /' "$log_dir/summary.txt"
[ "$failed" -eq 0 ]
